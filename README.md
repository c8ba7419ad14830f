# cheddar-occ

cheddar-occ is the occlusion classifier and vector refit engine of an 8K
television frame-rate converter. For every 8x8 block of half-resolution luma it
takes one motion vector, measures the earlier-anchored, later-anchored and
bilateral matching errors, labels the block normal, covered or uncovered, and
for a one-sided block re-scores up to eight neighbour vectors against the frame
beyond the visible one. It is one flat ASAP7 block with ten 256x64 SRAM
macros, each clocked through its own clock gate, an AHB-Lite register slave on
a 400 MHz fabric clock, full scan, and 32 clusters of spare cells for
metal-only changes. The layout is built for a 1.25 GHz grade and signed off
both at 1.25 GHz and at the mission's 1.12 GHz, on release 1.1's die and pins.

![Routed layout of release 4.0 (make runs/routed.png)](runs/routed.png)

## Targets and results

Release 4.0 is commit d6a84a2, the block's all-layer build after release 3.2. Its RTL holds
`STATUS.RESULT_STALL` (bit 9), which release 3.2 made in metal, and the
equivalence checker proves its synthesis equal to that of release 3.2's
changed sources. Its spare clusters follow the spare plan as corrected from
release 3.2's trial (plain clusters, and interface clusters with `hclk`
flops, three within 30 um of every `hclk` register), and its leakage recovery
keeps 160 ps on the classes that a patch may enter (plan, "Spare cells and
metal-only changes"). `make signoff` on a clean clone of d6a84a2 exited 0 in
37 min 24 s with SIGNOFF PASS at both grades, every project check passed,
and `make views` and `make check-views` passed (sign-off runs 47 and 48, run
record "Release 4.0"). The figures come from that run, which equals the
working build's runs 45 and 46 at commit 0aadda7, and where the row names a
make target, from the project's checks on the same layout.
Nothing is pending, so `signoff/pending` does not exist. Figures through the
SRAM rest on its typical-only view, so they are estimates, the power figures
most of all (see "Open").

| target | limit | 1.25 GHz | 1.12 GHz | from |
|---|---|---|---|---|
| core clock at SS, 5% OCV | 800 / 892.85 ps, slack >= 0 | +26.6 ps | +119.4 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +8.3 ps | +8.3 ps | sign-off `slack` |
| fabric clock, scan shift at 100 MHz | slack >= 0 | met | met | sign-off `slack` |
| throughput, sustained and slowest run | <= 80 / <= 90 cycles a block | 65.29 and 76.49 | same | bench |
| fully flagged stream, full width | <= 80 cycles a block | 80.000 | 80.000 | `make throughput` |
| register file entries 12, 16, 18 | bench and internal checks pass; stream <= 80 (<= 90 where 16 + 4E > 80) | 64.000, 80.000, 80.000 cycles a block | same | `make entries` |
| unflagged latency | <= 34 cycles | 32 | 32 | bench |
| total power, sustained workload | <= 48.0 mW (goal, 1.25 GHz) | 43.02 mW | 38.68 mW | sign-off `power`, `goals` |
| total power, two 8K block rows at 80.4 / 90 cycles a block | recorded | 40.38 mW, 2.63 nJ a block | 34.95 mW, 2.83 nJ a block | `make signoff-rows` |
| leakage at TT | <= 1.3215 mW (goal) | 1.3201 mW | same | sign-off `goals` |
| static IR drop per rail | <= 3%, SRAM at 1.68 / 1.5 mW | 1.45% VDD, 1.30% VSS (two rows 1.29%, 1.15%) | 1.30%, 1.17% (two rows 1.08%, 0.95%) | sign-off `ir` |
| clock insertion, skew | <= 350 ps, <= 80 ps | 281.0 ps, 42.9 ps at SS | same | `make check-clock` |
| SLVT share of cells | <= 25% | 2.2% | same | `make check-slvt` |
| die, pins | release 1.1's abstract | 300 pins, 445 shapes equal | same | `make check-abstract` |
| utilisation, outline | 53%, about 1.3:1 | 53.6%, 1.30:1 | same | `make check` |
| register file region | beside the SAD lanes, < 15% of core | 7.6%, 0.8 um from the lanes | same | `make check-region` |
| spare cells | a complete cluster within 30 um of every row site; three interface clusters within 30 um of every `hclk` register | 23 plain and 9 interface clusters, 867 cells (3.6%); 28.6 um; five or more | same | `make check-spares` |
| room for a patch | patch classes keep the smaller of their slack and 160 ps | 94.9% of 4,785 endpoints with 160 ps, 97.7% with 135 ps (94.4% and 97.7% before the recovery) | \- | `make patch-room` |
| leakage recovery | threshold-voltage swaps only | 0 cells added, removed or moved; 21,571 swapped to a twin of the same footprint; no wire changed | \- | sign-off `frozen` |
| fold of RESULT_STALL | the RTL's synthesis equal to release 3.2's changed copy's | equivalent; a bad decode is not | same | `make fold-proof`, `fold-proof-bad` |
| signal layers, DRC, LVS | M1 to M7, clean | met | met | sign-off `routing`, `drc`, `lvs` |
| coverage, mutants | >= 90%; 26 of 30, 14 of 20 | 100%; 29 of 30, 17 of 20 | same | sign-off `coverage`, `mutants` |
| scan chains, reset | every chain shifts, no unknown output | met | met | `make check-scan`, `make check-reset` |
| size | 46,600 cells | 24,174 logic cells | same | sign-off `size` |
| hand-off views | agree with the design | met | \- | `make check-views` |

Against release 3.2 the layout keeps 2.9 ps less setup at 1.25 GHz, on a path
from the fill port into the port's slice as before, and the sustained
workload draws 0.55 mW more, 0.27 mW of it in the clock tree, which carries
132 spare flops against 84, and 0.25 mW in the other logic, where the 160 ps
kept for a patch leaves more LVT cells (run record "Release 4.0"). The plan in `doc/` derives the sizes, margins, guard
bands, the spare cells' reach and the macro clock gates. The bench runs at
both periods, and its cycle counts do not depend on the period.

## Open

- The power figures are estimates. The kit's SRAM view charges 1.345 pJ on
  every clock edge, and the macro clock gates' saving is nearly all that
  charge on edges without an access, which a compiled memory would largely
  not draw. The two-row workload covers 960 blocks of one frame's first two
  bands, not a whole 8K frame.
- The chip's top-level owner has not yet accepted the abstract, which only our
  own trial has routed against. It equals release 1.1's.
- The fully flagged stream runs at exactly 80.000 cycles a block against the
  limit of 80, so one lost cycle a flagged block would miss it.
- Leakage at TT is 1.3201 mW against the goal of 1.3215 mW, 1.4 uW of room.
  The 160 ps kept for a patch costs 2.53 uW of cell leakage at TT
  against a recovery that keeps 125 ps (`make room-cost`).
- The scheduler keeps 160 ps on 65.0% of its 548 endpoints and the re-search
  on 97.2%, since the routed layout gave them no more (62.4% and 97.2% before
  the recovery). A patch there shows the slack of every path through its
  tapped nets with `make patch-reach`, as release 3.2's did. The register
  file's write, the SAD lanes, the fill port, clock-gate enables and macro
  inputs keep only the 25 ps guard, so a change there needs an all-layer
  build.
- The spare plan's reach rests on release 3.2's one trial and the kit's
  tables. A tap on an `FAx1` or `AOI211x1` output is barred, and a new path
  from a late tapped net to an early pin is bounded only by timing the
  patched layout (design review, R97 to R99).
- The metal-only change stage finds what changes by random simulation
  (131,072 patterns), and the formal proof of a changed layout and sign-off's
  `equiv` settle what it cannot see.
- The leakage recovery judges swaps in the layout tool's timing, held to
  sign-off's reading of the routed layout endpoint by endpoint. `make
  signoff` compares the endpoints in sign-off's timing after it too.
- Four mutants survive sign-off's draw, the same four as in releases 3.1 and
  3.2 (run record "Mutants").
- The bench brackets the RESULT_STALL clear's effect edge within its free
  interval (behind a set in flight, about 17 to 19 ns after the write)
  without fixing it, runs one seed in sign-off (seeds 1 to 5 were run by
  hand), and its internal clock-gate check covers register file entries 0 to
  11 only (run record "Bench gaps of release 4.0").
- The interface bounds PENDING's fall at 16 `hclk` and 16 `clk` cycles after
  a write, but the benches check PENDING only right behind a write and after
  a wait (up to 100 reads at the top, 80 `hclk` cycles in the crossing's
  unit bench), so the bound rests on its derivation.
- Sign-off does not time the switch of `scan_en` between shift and capture.
  The top times it with the models' arcs (integration notes, "Test").
- The requirements give a fully flagged block 16 cycles plus four an entry,
  88 at 18 entries. A block lists at most eight neighbours, so in this design
  it takes 80 cycles at 18 as at 16, and `make entries` checks 16 plus eight
  cycles a listed candidate.

## Building

The project needs `signoff` (the sign-off command, the only judge of
sign-off), OpenROAD, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts, and the tools that the README of `tools/` lists.

- `make -j4 ci` is what CI runs (`.ci/run`, 10 min 10 s on commit 49fb14c): sign-off's lock, design, bench,
  coverage and mutant checks at 1.12 GHz and its lock, design and bench
  checks at 1.25 GHz, the flow through detailed placement with the spare
  cells, the early sign-off, sign-off's `equiv` and `rtl` checks and the
  project's equivalence check on the placed netlist, the project's checks on
  the placed layout, the bench's internal checks, the stream throughput
  test, the crossing's unit bench, the two-row run at both periods on the RTL
  (`make bench-rows`), and the bench, its internal checks and the stream test
  at 12, 16 and 18 register file entries (`make entries`).
- `make` builds the routed layout, sign-off's timing of it, and its leakage
  recovery, the hand-off layout.
- `make signoff` does the same from a clean checkout, signs off the hand-off
  layout with `signoff/cheddar_occ_1250.toml` and `signoff/cheddar_occ.toml`
  side by side, gives sign-off's power and drop on the two-row run at both
  periods (`make signoff-rows`), and runs the project's checks, the
  recovery's endpoint comparisons in both timers, the room for a patch before
  and after the recovery (`make patch-room`) and its leakage cost (`make
  room-cost`), the fold proof and its bad input, and the abstract against
  release 1.1's. `SIGNOFF_ARGS=--record` writes the figures of the two
  default runs to `runs/signoff.csv`.
- `make views` writes the hand-off views into `build/views` (`clk` at
  800 ps), and `make check-views` checks them after a sign-off run.
- A metal-only change on release 4.0 is written as patches to a copy of its
  sources under `eco/`, synthesized with its script, and made with `make
  metal-eco CHANGE_NETLIST=...`, then checked with `make metal-eco-check`,
  `metal-eco-bad`, `metal-eco-proof` and `patch-reach`, and signed off with
  a configuration of its own (integration notes, "Later metal-only changes").
  No change is defined on release 4.0, so `make` and `make signoff` run none
  of these. A trial change on the working build, the stall clear
  decoded from bit 10, ran through the stage, its checks and its proof (run
  record "Release 4.0").
- `make bench` runs the bench in the four-state simulator; `make bench-bad`,
  `entries-bad`, `bench-rows-bad`, `cfg-unit-bad`, `checks-bad` and
  `check-spares-bad` see the project's own checks fail on bad inputs.

## Releases

| release | commit | content |
|---|---|---|
| 1.0 | a67740f | first hand-off at 1.12 GHz, LVT and SLVT cells (run record "Release 1.0") |
| 1.1 | 309d02b | leakage-recovery ECO on 1.0's layout (run records "Leakage ECO" and "Release 1.1") |
| 2.0 | 734adb8 | 1.25 GHz grade on 1.1's die and pins, also signed off at 1.12 GHz; fill port slice; leakage recovery as the last stage (run records "1.25 GHz grade" and "Release 2.0") |
| 2.1 base | e67d4c2 | release 2.0's function with 20 spare-cell clusters in the base layers (run record "Spare cells") |
| 2.1 | f53a347 | STATUS.MARK_ERROR write-one-to-clear, made in metal through the base's spares (run records "MARK_ERROR clear", "Metal-only change" and "Release 2.1") |
| 3.0 | 881501b | all-layer build: the MARK_ERROR clear in the RTL, a clock gate at each SRAM macro, the spare clusters whole, the recovery keeping the patch allowance (run records "Dynamic power" and "Release 3.0") |
| 3.1 | 34e7603 | release 3.0's layout with the two-row power workload, the bench and stream test at 12, 16 and 18 entries, the register file's indices sized from the count (run record "Release 3.1") |
| 3.2 | c9ee7b0 | STATUS.RESULT_STALL, made in metal through release 3.0's spares on its hand-off layout (run records "RESULT_STALL flag" and "Release 3.2") |

| 4.0 | d6a84a2 | all-layer build: RESULT_STALL in the RTL, the spare plan revised from release 3.2's trial, the recovery keeping 160 ps for a patch, the SAD lanes fenced beside the register file (run records "Bench gaps of release 4.0" and "Release 4.0") |

A release builds in a fresh clone with `git checkout` of its commit, then
`make signoff`, `make views` and `make check-views`, with the locked limits
beside the clone. Each release's run record says what its `make signoff`
builds and signs off, and each passed with nothing pending.
