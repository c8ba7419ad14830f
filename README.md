# cheddar-occ

cheddar-occ is the occlusion classifier and vector refit engine of an 8K
television frame-rate converter. For every 8x8 block of half-resolution luma it
takes one motion vector, measures the earlier-anchored, later-anchored and
bilateral matching errors, labels the block normal, covered or uncovered, and
for a one-sided block re-scores up to eight neighbour vectors against the frame
beyond the visible one. It is one flat ASAP7 block with ten 256x64 SRAM
macros, each clocked through its own clock gate, an AHB-Lite register slave on
a 400 MHz fabric clock, full scan, and 20 clusters of spare cells for
metal-only changes. The layout is built for a 1.25 GHz grade and signed off
both at 1.25 GHz and at the mission's 1.12 GHz, on release 1.1's die and pins.

![Routed layout of releases 3.0 to 3.2 (make runs/routed.png)](runs/routed.png)

Release 3.2's change in metal, its 66 nets alone over the layout (`make runs/result_stall.png`):
the result port's flag in cluster 11 (right of centre) and the register
interface's clusters 00 and 07 (lower left), joined through cluster 05.

![Nets of the RESULT_STALL change (make runs/result_stall.png)](runs/result_stall.png)

## Targets and results

Release 3.2 is commit c9ee7b0. It adds `STATUS.RESULT_STALL` (bit 9), a
sticky flag of a result offered and not taken, cleared by a write of bit 9
or a core reset, made in the metal and via layers alone through release 3.0's
spare cells (run record "RESULT_STALL flag"). Its base is release 3.0's
hand-off layout (DEF sha256 b357ad90f7d5), rebuilt from release 3.1's
committed files, and no cell is added, removed, moved, resized or swapped. The
RTL change and its tests are patches in `eco/result_stall/` to a copy of
release 3.1's sources, which stay in `rtl/` as signed off. `make signoff` on a
clean clone of c9ee7b0 rebuilt the base to release 3.0's hand-off DEF, made
the change, gave SIGNOFF PASS on the changed layout with
`signoff/cheddar_occ_1250_result_stall.toml` (1.25 GHz) and
`signoff/cheddar_occ_result_stall.toml` (1.12 GHz), ran the two-row power at
both periods, and every project check and the change's own checks and proof
passed (sign-off runs 41 and 42, run record "Release 3.2"). The figures come
from that run and, where the row names a make target, from the project's
checks on the same layout, which equals the working build's (sign-off runs 39
and 40, run record "RESULT_STALL flag").
Nothing is pending, so `signoff/pending` does not exist. Figures through the
SRAM rest on its typical-only view, so they are estimates, the power figures
most of all (see "Open").

| target | limit | 1.25 GHz | 1.12 GHz | from |
|---|---|---|---|---|
| core clock at SS, 5% OCV | 800 / 892.85 ps, slack >= 0 | +29.5 ps | +122.3 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +7.8 ps | +7.8 ps | sign-off `slack` |
| fabric clock, scan shift at 100 MHz | slack >= 0 | met | met | sign-off `slack` |
| throughput, sustained and slowest run | <= 80 / <= 90 cycles a block | 65.29 and 76.49 | same | bench |
| fully flagged stream, full width | <= 80 cycles a block | 80.000 | 80.000 | `make change-throughput` |
| register file entries 12, 16, 18 | bench passes; stream <= 80 (<= 90 where 16 + 4E > 80) | 64.000, 80.000, 80.000 cycles a block | same | `make entries` (release 3.1's RTL and bench) |
| unflagged latency | <= 34 cycles | 32 | 32 | bench |
| total power, sustained workload | <= 48.0 mW (goal, 1.25 GHz) | 42.47 mW | 38.18 mW | sign-off `power`, `goals` |
| total power, two 8K block rows at 80.4 / 90 cycles a block | recorded | 39.87 mW, 2.59 nJ a block | 34.51 mW, 2.80 nJ a block | `make signoff-rows` |
| leakage at TT | <= 1.3215 mW (goal) | 1.3173 mW | same | sign-off `goals` |
| static IR drop per rail | <= 3%, SRAM at 1.68 / 1.5 mW | 1.75% VDD, 1.45% VSS (two rows 1.54%, 1.27%) | 1.57%, 1.30% (two rows 1.27%, 1.06%) | sign-off `ir` |
| clock insertion, skew | <= 350 ps, <= 80 ps | 269.5 ps, 25.2 ps at SS | same | `make check-clock` |
| SLVT share of cells | <= 25% | 2.8% | same | `make check-slvt` |
| die, pins | release 1.1's abstract | 300 pins, 445 shapes equal | same | `make check-abstract` |
| utilisation, outline | 53%, about 1.3:1 | 53.6%, 1.30:1 | same | `make check` |
| register file region | beside the SAD lanes, < 15% of core | 7.6%, 2.3 um from the lanes | same | `make check-region` |
| spare cells | a complete cluster within 30 um of every row site | 20 clusters, 444 cells (1.8%), 29.3 um in the base; after the change 37 used, 14 clusters whole, 69.6 um (reported) | same | `make check-spares` |
| leakage recovery (release 3.0) | threshold-voltage swaps only | 0 cells added, removed or moved; 23,385 swapped to a twin of the same footprint; no wire changed | \- | sign-off `frozen` of the base |
| metal-only change | base layers, pins and outline kept | 0 cells added, removed, resized or moved; 73 nets rerouted; 37 spares in 6 clusters | same | sign-off `frozen`, `equiv`, `rtl` |
| patch's touched paths | slack >= 0 | setup 91.0 ps at SS (94.8 before), hold 14.2 ps at FF | \- | `make patch-reach` |
| signal layers, DRC, LVS | M1 to M7, clean | met | met | sign-off `routing`, `drc`, `lvs` |
| coverage, mutants | >= 90%; 26 of 30, 14 of 20 | 100%; 29 of 30, 17 of 20 | same | sign-off `coverage`, `mutants` |
| scan chains, reset | every chain shifts, no unknown output | met | met | `make check-scan`, `make check-reset` |
| size | 46,600 cells | 24,174 logic cells (changed copy's synthesis) | same | sign-off `size` |
| hand-off views | agree with the design | met | \- | `make check-views` |

The change costs the layout 0.9 ps of setup, on a path into the fill port
that it does not touch but whose budget counts from a mean clock arrival that
moved by that much. The sustained workload's power stays release 3.0's
42.47 mW at 1.25 GHz, which had cut release 2.1's 64.25 mW, 21.36 mW of it at
the macros' clock pins. At the product's traffic, two block rows of an 8K
frame with a vector every 80.4 cycles at 1.25 GHz and every 90 at 1.12 GHz,
the block draws 39.87 and 34.51 mW, and the row store's high macro is
accessed in 0.86% and 0.77% of cycles (plan, "Dynamic power"). The plan in
`doc/` derives the sizes, margins, guard bands, the spare cells' reach and the
macro clock gates. The bench runs at both periods, and its cycle counts do not depend on
the period.

## Open

- The power figures are estimates. The kit's SRAM view charges 1.345 pJ on
  every clock edge, and nearly all of the 21.78 mW saved is that charge on
  edges without an access, which a compiled memory would largely not draw;
  the rest of the logic saved 0.43 mW. The two-row workload covers 960 blocks
  of one frame's first two bands, not a whole 8K frame.
- The chip's top-level owner has not yet accepted the abstract, which only our
  own trial has routed against. It equals release 1.1's.
- The fully flagged stream runs at exactly 80.000 cycles a block against the
  limit of 80, so one lost cycle a flagged block would miss it.
- The leakage recovery keeps 125 ps for a patch on 98.3% of the endpoints of
  the classes that the spare plan lets a patch enter (98.2% before it); the
  other 80 lie in the scheduler, the re-search and the anchor. The register
  file's write, the SAD lanes, the fill port, clock-gate enables and macro
  inputs keep only the 25 ps guard, so a change there needs an all-layer build
  (plan, "Spare cells and metal-only changes"). The 125 ps is short of the
  reach's 135 ps and its 25 ps guard (design review, R86), so a patch on this
  base must show the slack of every path through its tapped nets, as `make
  patch-reach` does for release 3.2's (91.0 ps at worst). The next all-layer
  build keeps 160 ps.
- After release 3.2's change six clusters are partly used, the farthest row
  site lies 69.6 um from a whole cluster and the farthest `hclk` register
  71.9 um from a whole cluster with `hclk` flops, so a further change near the
  register interface reaches the partly used clusters' free cells or needs an
  all-layer build.
- The metal-only change stage finds what changes by random simulation. At
  release 2.1's 8,192 patterns it missed the new bit of `hrdata[9]`; it now
  draws 131,072 and names the endpoints that read a new register with equal
  patterns, and the formal proof of the changed layout (`make
  metal-eco-proof`) and sign-off's `equiv` settle them.
- The bench barely reaches the early end of the RESULT_STALL clear's free
  interval, and tests a clear just before `hresetn` and a clear followed by a
  write of THRESH only for MARK_ERROR (run record "RESULT_STALL flag").
- The leakage recovery judges swaps in the layout tool's timing, whose
  extraction differs from sign-off's. `make signoff` compares the endpoints in
  sign-off's timing too.
- Four mutants survive sign-off's draw, the same four as in release 3.1 and
  none in the change's lines, three of them caught by the bench's internal
  checks (run record "Mutants").
- Sign-off does not time the switch of `scan_en` between shift and capture.
  The top times it with the models' arcs, which every input but `scan_mode`
  and `htrans[0]` has (integration notes, "Test"). The layout flow budgets
  `scan_en` from the mean `clk` arrival, which leaves the `hclk` registers'
  enable pins about 95 ps; they take it through a branch of their own.
- At 12 register file entries no bench run reaches a gather that waits for
  the result of the block two before it, which the runs at 16 and 18 entries
  do, so that wait is not checked at 12. The bench's internal checks run only
  at 16 entries.
- The requirements give a fully flagged block 16 cycles plus four an entry,
  88 at 18 entries. A block lists at most eight neighbours, so in this design
  it takes 80 cycles at 18 as at 16, and `make entries` checks 16 plus eight
  cycles a listed candidate.

## Building

The project needs `signoff` (the sign-off command, the only judge of
sign-off), OpenROAD, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts, and the tools that the README of `tools/` lists.

- `make -j4 ci` is what CI runs (`.ci/run`): sign-off's lock, design and bench
  checks at both grades on release 3.1's RTL, and its lock, design, bench,
  coverage and mutant checks at 1.12 GHz and bench at 1.25 GHz on the changed
  copy, whose synthesis the equivalence checker proves equal to its RTL and
  whose crossing's unit bench runs too, the flow through detailed placement
  with the spare cells, the early sign-off,
  sign-off's `equiv` and `rtl` checks and the project's equivalence check on
  the placed netlist, the project's checks on the placed layout, the bench's
  internal checks, the stream throughput test, the crossing's unit bench, the
  two-row run `rows` at both periods on the RTL (`make bench-rows`), and the
  bench and the stream throughput test at 12, 16 and 18 register file entries
  (`make entries`).
- `make` builds the routed layout, its leakage recovery (release 3.0's
  hand-off layout) and the metal-only change on it, the hand-off layout.
- `make signoff` does the same from a clean checkout, checks the base's
  hand-off DEF against release 3.0's (`eco/base_handoff.sha256`), signs off
  the changed layout with both configurations side by side
  (`signoff/cheddar_occ_1250_result_stall.toml` and
  `signoff/cheddar_occ_result_stall.toml`), gives sign-off's power and drop on
  the two-row run at both periods (`make signoff-rows`, variable `power_run`),
  times every run and touched net of the patch (`make patch-reach`), and runs
  the project's checks on the changed layout, the change's own check, its bad
  input and its formal proof, and the abstract against release 1.1's. `make
  power-workloads` tables both workloads by cause. `make signoff-base` signs
  off the base as release 3.1 did. `SIGNOFF_ARGS=--record` writes the figures
  of the two default runs to `runs/signoff.csv`.
- `make views` writes the hand-off views into `build/views` (`clk` at
  800 ps), and `make check-views` checks them after a sign-off run.
- `make fold-proof` proves the synthesis of the folded RTL equal to that of
  release 2.1's changed sources, and `make fold-proof-bad` sees it fail on a
  broken copy. `make power-by-cause POWER_BEFORE=RUN` splits two sign-off
  runs' power by cause, and `make patch-room PATCH_LAYOUT=build/eco` gives
  each endpoint class's room for a patch.
- A metal-only change on release 3.0 is written as patches to a copy of its
  sources, synthesized with its script, and made with
  `make metal-eco CHANGE_NETLIST=...`, then checked with `make metal-eco-check`,
  `metal-eco-bad` and `metal-eco-proof` (integration notes, "Later metal-only
  changes"). Release 3.2's is in `eco/result_stall/` (`make change-bench`,
  `change-bench-internal`, `change-cfg-unit`, `change-throughput` and
  `change-equivalence` run on its copy).
- `make bench` runs the bench in the four-state simulator, `make entries-bad`
  and `make bench-rows-bad` see the entry-count and two-row tests fail on bad
  inputs.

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

A release builds in a fresh clone with `git checkout` of its commit, then
`make signoff`, `make views` and `make check-views`. In release 1.1,
`make signoff` builds both layouts and signs off each with its own
configuration (`signoff/cheddar_occ.toml`, `signoff/cheddar_occ_eco.toml`); in
2.0, 2.1's base, 3.0 and 3.1 it signs off one hand-off layout with both
grades' configurations, and in 3.1 also the two-row workload's power at both
periods; in 2.1 and 3.2 it builds the base and the change and signs off the
changed layout with both, and in 3.2 also its two-row power at both
periods. Each release passed with nothing pending. Release 2.1's
layout was rebuilt from f53a347 for release 3.0's power comparison, with the
hand-off DEFs of its sign-off runs (run record "Dynamic power"). The commits
after release 3.2 change only documents and run records.
