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

Figures come from the whole sign-off run recorded in `runs/signoff.csv`
(run 5 of the first sign-off record in `runs/`, on the layout of commit 755ace5 and the RTL of commit 9641a2b, recorded at commit 2b870f0; `make signoff` on a clean clone of commit d74bbfa rebuilt the same layout and gave the same figures and SIGNOFF PASS), the bench, and the project's own checks on the same build, unless the
row says otherwise. Timing through the SRAM, power and IR drop rest on the
SRAM's typical-only view and the specification's 1.5 mW per macro, so they are
estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 892.85 ps, slack >= 0 | +78.6 ps (TT +165.0, FF +211.4) | sign-off `slack` |
| hold at FF (and TT, SS), 8 ps uncertainty | >= 0 | +7.0 ps (TT +13.6, SS +25.1) | sign-off `slack` |
| fabric clock, asynchronous | 2.5 ns | met (in the slack above) | sign-off `slack` |
| scan shift mode at 100 MHz | slack >= 0 | setup +4,391 ps at SS, hold +7.0 ps at FF | sign-off `slack` |
| throughput, sustained workload | <= 90 cycles a block | 65.44 (fully flagged streams 76.58) | bench `workload`, `covered`, `uncovered` |
| unflagged latency | <= 34 cycles | 32 | bench `latency` |
| clock insertion delay, every register and macro pin | <= 350 ps | 273.8 ps at SS, 161.3 ps at FF (`hclk` 65.8 ps) | `make check-clock` |
| clock skew, every register and macro pin | <= 80 ps | 32.3 ps at SS, 22.2 ps at FF (`hclk` 3.7 ps) | `make check-clock`; sign-off's own skew 19.6 ps |
| SLVT share of cells | <= 25% | 0.6% (144 of 24,179 cells) | `make check-slvt` |
| starting utilisation, outline | 53%, about 1.3:1 | 52.9% at the floorplan, 157.7 x 121.5 um core (1.30:1) | `make check` |
| register file region | one region beside the SAD lanes, < 15% of core | one fence of 31.8 x 21.6 um, 3.6% of the core, 5.0 um from the lanes | `make check-region` |
| static IR drop per rail, SRAM at 1.5 mW | <= 3% | 2.36% VDD, 1.74% VSS (16.5 mV), at 56.0 mW | sign-off `ir` |
| signal layers | M1 to M7, M8 and M9 power only | met | sign-off `routing`, `make check` |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| coverage of RTL lines and branches | >= 90% | 100% and 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 80% | sign-off `mutants` |
| scan chains | shift through every chain | 8 chains (7 on `clk`, 1 on `hclk`) shift exactly | `make check-scan` |
| reset | no control output unknown | none unknown, RTL and netlist | `make check-reset` |
| planned size | about 48,000 cells | 20,340 logic cells | sign-off `size`; see below |

## Status

Closed:

- Specification (the plan and the interface specification), the design
  review table and the integration notes, in `doc/`.
- The RTL and its reference model and self-checking bench. RTL freeze is at
  commit 9641a2b: later RTL changes need a reason from a report, a review or a
  failing test.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power
  grid, scan, placement, clock tree, routing, ECO stage, GDS and hand-off views,
  driven by make.
- Sign-off: the whole `signoff run` gave SIGNOFF PASS (run 5), with every check passing in the `func` and `shift` modes at SS, TT and FF, and every project check passes on that layout. Nothing is pending, so `signoff/pending` does not exist.

Open and noticed:

- The design has 20,340 logic cells against the planned 48,000. The entry
  count of the candidate register file moves it by about 200 cells an entry, so
  its accepted range cannot close the gap, and no logic is added to reach a
  size. The first synthesis's count by unit is in its run record.
- Each register file entry holds the 30 bits that the function uses, not the
  64 bits that the requirements state (plan, "Candidate register file").
- Seven mutants survive the bench; the mutant record in `runs/` gives our
  reading of why no port-level test reaches them.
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
