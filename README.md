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

The window macros fill the north band in facing pairs (F0 to F3 from west to
east), the row-store pair sits in the south-east corner, and the clock enters
at the south-west corner.

## Targets and results

Figures come from the whole sign-off run recorded in `runs/signoff.csv` at
commit 2ab3bd3 (the layout of the RTL of commit eda97a5, bench of commit
897e7a8; run record "Frame ends and the fill order"), the bench, and the
project's own checks on the same build, unless the row says otherwise.
`make signoff` on a clean clone of commit 0b055f8 rebuilt the same layout and
gave the same figures, SIGNOFF PASS and every project check passing. Timing through the SRAM, power and IR drop rest on the
SRAM's typical-only view and the specification's 1.5 mW per macro, so they are
estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 892.85 ps, slack >= 0 | +79.3 ps (TT +168.4, FF +213.6) | sign-off `slack` |
| hold at FF (and TT, SS), 8 ps uncertainty | >= 0 | +6.5 ps (TT +13.5, SS +22.6) | sign-off `slack` |
| fabric clock, asynchronous | 2.5 ns | met (in the slack above) | sign-off `slack` |
| scan shift mode at 100 MHz | slack >= 0 | setup +4,417 ps at SS, hold +6.5 ps at FF | sign-off `slack` |
| throughput, sustained workload | <= 90 cycles a block | 65.29 (fully flagged streams 76.49) | bench `workload`, `covered`, `uncovered` |
| unflagged latency | <= 34 cycles | 32 | bench `latency` |
| clock insertion delay, every register and macro pin | <= 350 ps | 263.0 ps at SS, 158.0 ps at FF (`hclk` 60.6 ps) | `make check-clock` |
| clock skew, every register and macro pin | <= 80 ps | 29.4 ps at SS, 21.8 ps at FF (`hclk` 1.5 ps) | `make check-clock`; sign-off's own skew 18.8 ps |
| SLVT share of cells | <= 25% | 0.8% (198 of 23,458 cells) | `make check-slvt` |
| starting utilisation, outline | 53%, about 1.3:1 | 52.9% at the floorplan, 157.7 x 121.5 um core (1.30:1) | `make check` |
| register file region | one region beside the SAD lanes, < 15% of core | one fence of 32.0 x 21.6 um, 3.6% of the core, 1.2 um from the lanes | `make check-region` |
| static IR drop per rail, SRAM at 1.5 mW | <= 3% | 2.40% VDD, 1.73% VSS (16.8 mV), at 56.0 mW | sign-off `ir` |
| signal layers | M1 to M7, M8 and M9 power only | met | sign-off `routing`, `make check` |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| coverage of RTL lines and branches | >= 90% | 100% and 100% | sign-off `coverage` on the final bench (the recorded run, one bench commit earlier, had 99.75% of branches) |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 80% | sign-off `mutants` |
| scan chains | shift through every chain | 8 chains (7 on `clk`, 1 on `hclk`) shift exactly | `make check-scan` |
| reset | no control output unknown | none unknown, RTL and netlist | `make check-reset` |
| planned size | about 48,000 cells | 20,035 logic cells | sign-off `size`; see below |

## Status

Closed:

- Specification (the plan and the interface specification), the design
  review table and the integration notes, in `doc/`.
- The RTL and its reference model and self-checking bench. RTL freeze was
  declared at commit 9641a2b. The second review of the plan changed the fill
  order and the blocks' wait for columns in commit eda97a5 (design review,
  R11), so a frame's results no longer wait for the next frame's fill. Later
  RTL changes need a reason from a report, a review or a failing test.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power
  grid, scan, placement, clock tree, routing, ECO stage, GDS and hand-off views,
  driven by make.
- Sign-off: the whole `signoff run` gave SIGNOFF PASS on the layout of RTL
  eda97a5, with every check passing in the `func` and `shift` modes at SS, TT
  and FF, and every project check passes on that layout. Nothing is pending,
  so `signoff/pending` does not exist.
- The five cases of the second review (design review, R10 to R14) each have a
  directed bench case, seen to fail on a copy of the design with the matching
  fault.

Open and noticed:

- The design has 20,035 logic cells against the planned 48,000. The entry
  count of the candidate register file moves it by about 200 cells an entry, so
  its accepted range cannot close the gap, and no logic is added to reach a
  size. The first synthesis's count by unit is in its run record.
- Each register file entry holds the 30 bits that the function uses, not the
  64 bits that the requirements state (plan, "Candidate register file").
- Seven mutants survive the bench; the mutant record in `runs/` gives our
  reading of why no port-level test reaches them.
- A frame store may pause between frames only while the core's `FRAME_SIZE`
  matches the frames that the sources send; the core can't detect a mismatch
  (design review, R15, a rule for the sources).
- The bench's check that the full-rate alternating frame depends on LL fails
  at bench seeds 12 and 16; sign-off and make run seed 1, and the frame that
  reaches the stale-candidate case does not depend on the seed.
- The flat block has no hierarchy, so flat timing across levels does not apply.

## Using it

The project needs these installed tools: `signoff` (the sign-off command, the
only judge of sign-off), OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts, and the synthesis, layout, simulation and equivalence
tools that the README of `tools/` lists with their versions and steps.

- Test command (what CI runs): `make -j2 ci`. It runs sign-off's lock, design,
  bench, coverage and mutant checks, the flow through detailed placement with
  its checks, the project's floorplan, region, SLVT, scan and reset checks,
  `signoff run --early` on the placed DEF, and the equivalence check of the
  placed netlist against the RTL.
- `make signoff` rebuilds everything from a clean checkout to the GDS and runs
  the whole sign-off and the project's own checks. `make views` builds the
  hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC).
- `make bench` runs every bench run in the four-state simulator,
  `make bench-verilator` in Verilator.

`build/` is a link to a folder outside the checkout on the development
machine and an ordinary folder elsewhere. Run records are in `runs/`, the table
of runs is the runs page there.
