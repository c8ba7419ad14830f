# cheddar-occ

cheddar-occ is the occlusion classifier and vector refit engine of an 8K
television frame-rate converter. For every 8x8 block of half-resolution luma it
takes one motion vector, measures the earlier-anchored, later-anchored and
bilateral matching errors, labels the block normal, covered or uncovered, and
for a one-sided block re-scores up to eight neighbour vectors against the frame
beyond the visible one. It is one flat ASAP7 block at 1.12 GHz with ten
256x64 SRAM macros, an AHB-Lite register slave on a 400 MHz fabric clock, and
full scan.

![routed layout](runs/routed.png)

## Targets and results

The signed-off design is release 1.1, release 1.0's routed layout after a
leakage-recovery ECO that moved 25,227 cells to a slower threshold voltage of
the same footprint. The figures come from `make signoff` on a clean clone of
its commit, which gave SIGNOFF PASS on both layouts (sign-off runs 13 and 14,
run record "Release 1.1"). Figures through the SRAM rest on its typical-only
view and 1.5 mW per macro, so they are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV | 892.85 ps, slack >= 0 | +32.1 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +8.4 ps | sign-off `slack` |
| fabric clock | 2.5 ns, slack >= 0 | met | sign-off `slack` |
| scan shift at 100 MHz | slack >= 0 | +3,838 ps setup, +8.4 ps hold | sign-off `slack` |
| throughput | <= 90 cycles a block | 65.29 (flagged streams 76.49) | bench |
| unflagged latency | <= 34 cycles | 32 | bench |
| clock insertion, skew | <= 350 ps, <= 80 ps | 277.1 ps, 35.0 ps at SS | `make check-clock` |
| SLVT share of cells | <= 25% | 0.7% | `make check-slvt` |
| utilisation, outline | 53%, about 1.3:1 | 52.9%, 1.30:1 | `make check` |
| register file | 16 x 64 bits in flops | 1,024 storage flops | `make synth` |
| register file region | beside the SAD lanes, < 15% of core | 7.6%, 8.0 um from the lanes | `make check-region` |
| static IR drop per rail | <= 3% | 2.41% VDD, 2.47% VSS | sign-off `ir` |
| signal layers, DRC, LVS | M1 to M7, clean | met | sign-off `routing`, `drc`, `lvs` |
| line and branch coverage | >= 90% | 100%, 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 85% | sign-off `mutants` |
| scan chains, reset | every chain shifts, no unknown output | met | `make check-scan`, `make check-reset` |
| size | 23,300 logic cells planned | 23,269 | sign-off `size` |
| cell leakage against release 1.0 | half or less at TT and SS | 0.27 at TT, 0.30 at SS | `make leakage` |
| leakage at TT, total power | <= 1.3106 mW, <= 56.73 mW | 1.3005 mW, 56.36 mW | sign-off `goals` |
| ECO endpoints | lower of 1.0's slack and the guard | met in the router's timing and in sign-off's | `make compare-endpoints`, `make compare-endpoints-signoff` |
| hand-off views | agree with the design | met | `make check-views` |

The plan in `doc/` derives the sizes, margins and guard bands, and the run
records in `runs/` give release 1.0's figures beside these.

## Open

- Release 2.0, a 1.25 GHz grade that takes release 1.1's place on the chip, is
  in progress on main. The functional constraints time `clk` at 800 ps and the
  grade has its own configuration (`signoff/cheddar_occ_1250.toml`), but its
  layout is not built or signed off yet. The last commit whose layout went
  through the 1.12 GHz sign-off is 309d02b (release 1.1).
- The chip's top-level owner has not yet accepted the abstract, which only our
  own trial has routed against.
- Five mutants survive sign-off's draw, four of them caught by the bench's
  internal checks (run record "Mutants").
- Sign-off does not time the switch of `scan_en` between shift and capture.
  The top times it with the models' arcs, which every input but `scan_mode`
  and `htrans[0]` has (integration notes, "Timing models and constraints" and
  "Test").
- The bench runs only at 16 register file entries.

## Building

The project needs `signoff` (the sign-off command, the only judge of
sign-off), OpenROAD, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts, and the tools that the README of `tools/` lists.

- `make -j2 ci` is what CI runs, through detailed placement, the early
  sign-off and the equivalence check.
- `make signoff` rebuilds every layout from a clean checkout, the ECO
  included, runs the whole sign-off and the project's checks on each, and
  compares the ECO's endpoints and leakage with the layout before it, in the
  router's timing and in sign-off's own (`make compare-endpoints-signoff`, now
  part of the release run).
- `make views` writes the hand-off views into `build/views`, and `make
  check-views` checks them after a sign-off run.
- `make bench` runs the bench in the four-state simulator.

## Releases

| release | commit | content |
|---|---|---|
| 1.0 | a67740f | first hand-off, LVT and SLVT cells (run record "Release 1.0") |
| 1.1 | 309d02b | leakage-recovery ECO on 1.0's layout (run records "Leakage ECO" and "Release 1.1") |

A release builds in a fresh clone with `git checkout a67740f` or `git checkout
309d02b`, then `make signoff`, `make views` and `make check-views`. In release
1.1, `make signoff` builds both layouts and signs off each with its own
configuration (`signoff/cheddar_occ.toml`, `signoff/cheddar_occ_eco.toml`).
Both releases passed with nothing pending.
