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
at the south-west corner. Release 1.1 keeps that layout and moves most of its
cells to RVT (green below; LVT blue, SLVT orange):

![placement by threshold voltage, release 1.1](runs/vt_eco.png)

## Release 1.1

Release 1.1 is commit 309d02b, tagged `release-1.1`: release 1.0's routed
layout after a leakage-recovery ECO that swapped 25,227 cells to a slower twin
of the same footprint (RVT for LVT or SLVT, LVT for SLVT), with no cell moved,
added or removed, no wire changed and the clock tree's 338 cells kept. Each
endpoint keeps the smaller of its 1.0 slack and a guard band (25 ps of setup at
SS, 10 ps of hold at FF) in both modes (plan, "Leakage recovery"; run record
"Leakage ECO"). The RTL, constraints and layout scripts of 1.0 are unchanged,
so `make` still rebuilds the 1.0 database exactly, and `make eco` applies the
ECO to it (`eco/`).

`make signoff` on a clean clone of commit 309d02b rebuilt both layouts and gave
SIGNOFF PASS for each configuration, `signoff/cheddar_occ.toml` on the 1.0
layout and `signoff/cheddar_occ_eco.toml` on the ECO's, with every project
check passing on both, and `make views` and `make check-views` passed (run
record "Release 1.1"). Nothing is pending, so `signoff/pending` does not exist.
The later commits change only documents, run records, the comparison of
sign-off's own endpoint figures and one prerequisite of `make views`. The figures below come from that run.

| figure | release 1.0 | release 1.1 | from |
|---|---|---|---|
| cells LVT / SLVT / RVT | 27,685 / 447 / 0 | 2,776 / 192 / 25,164 | `make leakage` |
| cell leakage at TT | 39.68 uW | 10.75 uW (0.27 of 1.0) | `make leakage` |
| cell leakage at SS 100 C | 371.7 uW | 111.8 uW (0.30 of 1.0) | `make leakage` |
| `leakage_power_mw` at TT, goal <= 1.3106 | 1.3322 | 1.3005 | sign-off `power`, `goals` |
| total power on the workload, goal <= 56.73 mW | 56.73 mW | 56.36 mW | sign-off `power`, `goals` |
| setup at SS / hold at FF, func | +35.9 / +7.0 ps | +32.1 / +8.4 ps | sign-off `slack` |
| setup / hold, shift | +3,861 / +8.1 ps | +3,838 / +8.4 ps | sign-off `slack` |
| endpoints below their target, both modes | \- | none, in the layout tool's timing and in sign-off's | `make compare-endpoints`, `make compare-endpoints-signoff` |
| slack below the guard summed, func hold, sign-off's timing | 10.18 ps | 2.53 ps | `make compare-endpoints-signoff` |
| static drop VDD / VSS | 2.43% / 2.50% | 2.41% / 2.47% (17.3 mV) | sign-off `ir` |
| clock insertion / skew at SS | 277.1 / 34.9 ps | 277.1 / 35.0 ps | `make check-clock` |
| SLVT share | 1.6% | 0.7% | `make check-slvt` |
| frozen against 1.0 | \- | no change in logic, placement, pins, pin order, outline, clock tree or M1 to M9 | sign-off `frozen` |
| leakage in the Liberty models at TT / SS | none | 1,299.7 / 1,400.8 uW | `make check-views` |

The cells' leakage is the kit's Liberty figure. The SRAM macros' 1,289 uW
rests on their typical-only view and can't change in an ECO.

## Release 1.0

Release 1.0 is commit a67740f. `make signoff` on a clean clone of it rebuilt
every stage to the GDS and gave SIGNOFF PASS with every project check passing,
and `make views` and `make check-views` built and passed the hand-off views
(run record "Release 1.0"). Nothing is pending, so `signoff/pending` does not
exist.

## Targets and results

This table is release 1.0's. Release 1.1 differs only in the figures that its
table above gives, and meets every target here too. Figures come from sign-off
run 11, the clean-clone run of release 1.0 at
commit a67740f (the layout of the RTL of commit b5e76aa with the bench of
commit 9a2bc12), which matched run 10 recorded in `runs/signoff.csv`, and from
the project's own checks on the same build, unless the row says otherwise. Timing
through the SRAM, power and IR drop rest on the SRAM's typical-only view and
the specification's 1.5 mW per macro, so they are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 892.85 ps, slack >= 0 | +35.9 ps (TT +130.2, FF +181.6) | sign-off `slack` |
| hold at FF (and TT, SS), 8 ps uncertainty | >= 0 | +7.0 ps (TT +12.7, SS +22.3) | sign-off `slack` |
| fabric clock, asynchronous | 2.5 ns | met (in the slack above) | sign-off `slack` |
| scan shift mode at 100 MHz, tester budgets on the scan ports | slack >= 0 | setup +3,861 ps at SS, hold +8.1 ps at FF | sign-off `slack` |
| throughput, sustained workload | <= 90 cycles a block | 65.29 (fully flagged streams 76.49) | bench `workload`, `covered`, `uncovered` |
| unflagged latency | <= 34 cycles | 32 | bench `latency` |
| clock insertion delay, every register and macro pin | <= 350 ps | 277.1 ps at SS, 166.2 ps at FF (`hclk` 80.1 ps) | `make check-clock` |
| clock skew, every register and macro pin | <= 80 ps | 34.9 ps at SS, 26.8 ps at FF (`hclk` 3.0 ps) | `make check-clock`; sign-off's own skew 23.0 ps |
| SLVT share of cells | <= 25% | 1.6% (447 of 28,132 cells) | `make check-slvt` |
| starting utilisation, outline | 53%, about 1.3:1 | 52.9% at the floorplan, 161.7 x 124.5 um core (1.30:1) | `make check` |
| register file region | one region beside the SAD lanes, < 15% of core | one fence of 47.8 x 31.9 um, 7.6% of the core, 8.0 um from the lanes | `make check-region` |
| register file | 16 entries of 64 bits, 4 read and 2 write ports, in flops | 16 x 64 = 1,024 storage flops kept by synthesis | `make synth`, run records |
| static IR drop per rail, SRAM at 1.5 mW | <= 3% | 2.43% VDD, 2.50% VSS (17.5 mV), at 56.7 mW | sign-off `ir` |
| signal layers | M1 to M7, M8 and M9 power only | met | sign-off `routing`, `make check` |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| coverage of RTL lines and branches | >= 90% | 100% and 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93% and 85% | sign-off `mutants` |
| scan chains | shift through every chain | 8 chains (7 on `clk`, 1 on `hclk`) shift exactly | `make check-scan` |
| reset | no control output unknown | none unknown, RTL and netlist | `make check-reset` |
| planned size | 23,300 logic cells (requirements: about 48,000), locked `cells` 46,600 | 23,269 logic cells | sign-off `size`; by unit below |
| hand-off views | views agree with the design | every port in every view, pins on their edges, a top routes to all 298 pins, port budgets met by the models | `make check-views` |

Logic cells by unit, from the synthesis that keeps every module (`make
units`, 25,645 cells, 10% more than the flat netlist's 23,278), against the
plan's estimate:

| unit | plan | measured |
|---|---|---|
| candidate register file | 4,900 | 3,695 |
| anchor store | 6,000 | 7,625 |
| three SAD lanes | 3,300 | 2,003 |
| window pairs: alignment shifters and read registers | 2,600 | 4,313 |
| address generators and read origins | 2,000 | 932 |
| scheduler, re-search, classifier, fill, row store, AHB-Lite, crossing, wrappers | 3,500 | 7,077 |
| hold buffers, repair and clock tree (layout) | 5,000 | 4,854 |

The design is 23,269 logic cells against the requirements' estimate of 48,000
(28,132 cells after layout). The entry count moves it by about 200 cells an
entry, so its accepted range cannot close the gap, and no logic is added to
reach a size. The plan is corrected to 23,300 logic cells (plan, "Size").

## Status

Closed:

- Specification (the plan and the interface specification), the design
  review table with three reviews (R1 to R33) and the integration notes, in
  `doc/`.
- The RTL and its reference model and self-checking bench. RTL freeze was
  declared at commit 9641a2b. Later RTL changes came from reviews: the fill
  order (R11, commit eda97a5), and the 64-bit register file entries with the
  trust rule that reads the row store's labels and errors (R19 and R20,
  commits 7a5b578 and b5e76aa).
- Constraints for the `func` and `shift` modes (tester budgets on the scan
  ports in `shift`), synthesis, floorplan, power grid, scan, placement, clock
  tree, routing, ECO stage, GDS and hand-off views, driven by make.
- Sign-off: SIGNOFF PASS in the `func` and `shift` modes at SS, TT and FF,
  with every project check passing. Nothing is pending, so `signoff/pending`
  does not exist.
- Planned size: corrected to 23,300 logic cells in the plan. The locked limits
  plan 46,600 cells, twice that, and hold the die to 21,150 to 21,600 um2
  (21,379 um2 in release 1.0).
- Hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
  at each corner and one standalone SDC per mode, built by `make views` and
  checked by `make check-views`; the integration notes in `doc/` give the pins,
  clocks, budgets, chains and supplies. Since release 1.1 they are the views of
  the ECO's layout, and their SPEF comes from OpenROAD's extraction with
  sign-off's rules (design review, R38).
- Leakage ECO of release 1.1: cell leakage at 0.27 of 1.0's at TT and 0.30 at
  SS, every endpoint at or above its target, SIGNOFF PASS of its own
  configuration with the frozen table, and every project check passing on its
  layout.

Open and noticed:

- Five mutants survive sign-off's draw. Four of them are caught by the
  bench's internal checks (`make bench-internal`, run in CI), which the
  sign-off bench may not include because it may not reach inside the design.
  The fifth (the status sender's armed term) no run can show. The mutant
  record in `runs/` gives each.
- The trust rule goes beyond the requirement's "the lowest wins" when
  `TRUST.ENABLE` is set; its reset value keeps the requirement's rule (plan,
  "Trusted candidates").
- A frame store may pause between frames only while the core's `FRAME_SIZE`
  matches the frames that the sources send; the core can't detect a mismatch
  (design review, R15, a rule for the sources).
- The abstract was routed against only in our own trial with the layout tool
  and OpenROAD; acceptance by the chip's top-level owner with its own tools is
  still to come.
- Timing, power and IR drop through the SRAM rest on its typical-only view.
- Both modes hold `scan_en` by case analysis, so sign-off never times its
  switch between shift and capture. The Liberty models carry its setup and
  hold arcs on both clocks, for the top to time it with, and the integration
  notes give its figures on the routed database. `scan_mode`, held in both
  modes, and `htrans[0]`, which no cell reads, have no arcs.
- The bench runs at the RTL's entry count of 16; at 12 and 14 the RTL was only
  linted.
- The flat block has no hierarchy, so flat timing across levels does not apply.
- The ECO chooses its swaps in the layout tool's timing, whose extraction gives
  about 10% more wire capacitance than sign-off's (design review, R38). Every
  endpoint meets its target in sign-off's own figures too (`make
  compare-endpoints-signoff` on the release run), but that comparison reads two
  whole sign-off runs and is not part of `make signoff`.
- 1,090 flops and 1,479 combinational cells stay LVT or SLVT with 20 to 70 ps
  of slack, 603 of the flops in the register file; 220 of the flops are held
  by the scan enable's path, which the ECO times at the layout flow's 400 ps
  budget. The 338 clock tree cells stay LVT by rule and now give 16% of the
  cells' leakage.
- The ECO moved many of the scan enable's buffers to RVT, so it asks 184.9 ps
  of setup before the capture edge on `clk` at SS (149.0 ps in 1.0); the
  integration notes give both.

## Using it

The project needs these installed tools: `signoff` (the sign-off command, the
only judge of sign-off), OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts, and the synthesis, layout, simulation and equivalence
tools that the README of `tools/` lists with their versions and steps.

- Test command (what CI runs): `make -j2 ci`. It runs sign-off's lock, design,
  bench, coverage and mutant checks, the bench's internal checks, the flow through detailed placement with
  its checks, the project's floorplan, region, SLVT, scan and reset checks,
  `signoff run --early` on the placed DEF, and the equivalence check of the
  placed netlist against the RTL.
- `make signoff` rebuilds everything from a clean checkout to the GDS of
  release 1.0 and the ECO of release 1.1, runs the whole sign-off on each
  (`signoff/cheddar_occ.toml` and `signoff/cheddar_occ_eco.toml`) and the
  project's own checks on each layout, then `make compare-endpoints` and
  `make leakage` between them. `make compare-endpoints-signoff` then holds the
  same endpoint targets in sign-off's own timing of the two runs. `make eco`
  builds only the ECO's layout into `build/eco`, and `make vt-picture` draws
  both layouts by threshold voltage.
- `make views` builds the hand-off views of release 1.1 (GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF at each corner, one SDC per mode) into
  `build/views`, and `make check-views` checks them after a sign-off run.
- Release 1.0 is tagged `release-1.0`: a clean checkout of it with `make
  signoff`, `make views` and `make check-views` builds and checks its own
  views. In later commits its layout is still `build/pnr`, signed off by
  `signoff/cheddar_occ.toml`.
- `make bench` runs every bench run in the four-state simulator,
  `make bench-verilator` in Verilator.

`build/` is a link to a folder outside the checkout on the development
machine and an ordinary folder elsewhere. Run records are in `runs/`, the table
of runs is the runs page there.
