# cheddar-occ

cheddar-occ is the occlusion classifier and vector refit engine of an 8K
television frame-rate converter. For every 8x8 block of half-resolution luma it
takes one motion vector, measures the earlier-anchored, later-anchored and
bilateral matching errors, labels the block normal, covered or uncovered, and
for a one-sided block re-scores up to eight neighbour vectors against the frame
beyond the visible one. It is one flat ASAP7 block with ten 256x64 SRAM
macros, an AHB-Lite register slave on a 400 MHz fabric clock, and full scan.
The layout is built for a 1.25 GHz grade and signed off both at 1.25 GHz and
at the mission's 1.12 GHz, on release 1.1's die and pins.

![routed layout](runs/routed.png)

## Targets and results

Release 2.0 is commit 734adb8. `make signoff` on a clean clone of it gave
SIGNOFF PASS with `signoff/cheddar_occ_1250.toml` (1.25 GHz) and with
`signoff/cheddar_occ.toml` (1.12 GHz) on the same hand-off layout, and every
project check passed (sign-off runs 19 and 20, run record "Release 2.0"). The
figures come from that run and, where the row names a make target, from the
project's checks on the same layout (run record "1.25 GHz grade"). Nothing is
pending, so `signoff/pending` does not exist. The hand-off layout is the
routed layout after its leakage recovery. Figures through the SRAM rest on its typical-only
view, so they are estimates.

| target | limit | 1.25 GHz | 1.12 GHz | from |
|---|---|---|---|---|
| core clock at SS, 5% OCV | 800 / 892.85 ps, slack >= 0 | +31.7 ps | +124.5 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +8.3 ps | +8.3 ps | sign-off `slack` |
| fabric clock, scan shift at 100 MHz | slack >= 0 | met | met | sign-off `slack` |
| throughput, sustained and slowest run | <= 80 / <= 90 cycles a block | 65.29 and 76.49 | same | bench |
| fully flagged stream, full width | <= 80 cycles a block | 80.000 | 80.000 | `make throughput` |
| unflagged latency | <= 34 cycles | 32 | 32 | bench |
| static IR drop per rail | <= 3%, SRAM at 1.68 / 1.5 mW | 2.18% VDD, 1.97% VSS | 1.96%, 1.77% | sign-off `ir` |
| clock insertion, skew | <= 350 ps, <= 80 ps | 271.2 ps, 32.4 ps at SS | same | `make check-clock` |
| SLVT share of cells | <= 25% | 1.4% | same | `make check-slvt` |
| die, pins | release 1.1's abstract | 300 pins, 445 shapes equal | same | `make check-abstract` |
| utilisation, outline | 53%, about 1.3:1 | 53.6%, 1.30:1 | same | `make check` |
| register file region | beside the SAD lanes, < 15% of core | 7.6%, 1.3 um from the lanes | same | `make check-region` |
| signal layers, DRC, LVS | M1 to M7, clean | met | met | sign-off `routing`, `drc`, `lvs` |
| coverage, mutants | >= 90%; 26 of 30, 14 of 20 | 100%; 93%, 85% | same | sign-off `coverage`, `mutants` |
| scan chains, reset | every chain shifts, no unknown output | met | met | `make check-scan`, `make check-reset` |
| size | 46,600 cells | 24,065 logic cells | same | sign-off `size` |
| leakage recovery | each endpoint keeps min(slack, guard) | met in both timers | \- | `make compare-endpoints`, `make compare-endpoints-signoff` |
| cell leakage, against before the recovery | half or less | 0.34 at TT, 0.39 at SS | \- | `make leakage` |
| leakage at TT, total power | <= 1.3215 mW, <= 64.30 mW | 1.3093 mW, 63.9 mW | 57.4 mW | sign-off `goals`, `power` |
| hand-off views | agree with the design | met | \- | `make check-views` |

The plan in `doc/` derives the sizes, margins and guard bands. The bench runs
at both periods, and its cycle counts do not depend on the period.

## Open

- The chip's top-level owner has not yet accepted the abstract, which only our
  own trial has routed against. It equals release 1.1's.
- The fully flagged stream runs at exactly 80.000 cycles a block against the
  limit of 80, so one lost cycle a flagged block would miss it.
- The leakage recovery judges swaps in the layout tool's timing, whose
  extraction differs from sign-off's. The release run compares the endpoints
  in sign-off's timing too.
- Five mutants survive sign-off's draw, four of them caught by the bench's
  internal checks (run record "Mutants").
- Sign-off does not time the switch of `scan_en` between shift and capture.
  The top times it with the models' arcs, which every input but `scan_mode`
  and `htrans[0]` has (integration notes, "Test").
- The bench runs only at 16 register file entries.

## Building

The project needs `signoff` (the sign-off command, the only judge of
sign-off), OpenROAD, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts, and the tools that the README of `tools/` lists.

- `make -j4 ci` is what CI runs: sign-off's function checks at both periods,
  the flow through detailed placement, the early sign-off, the equivalence
  check, the stream throughput test and the crossing's unit bench.
- `make` builds the routed layout and its leakage recovery, and `make signoff`
  rebuilds them from a clean checkout, signs the hand-off layout off with both
  configurations, and runs the project's checks, the recovery's comparisons in
  both timers and the abstract against release 1.1's.
- `make views` writes the hand-off views into `build/views` (`clk` at 800 ps),
  and `make check-views` checks them after a sign-off run.
- `make bench` runs the bench in the four-state simulator.
- `make metal-eco` makes a change of function on the hand-off layout in the
  metal alone, through spare cells, from the changed RTL's synthesis into
  `build/change/layout`; `make metal-eco-check`, `metal-eco-bad` and
  `metal-eco-proof` check it (run record "Metal-only change").
- The MARK_ERROR clear of the next release is a pair of patches in
  `eco/mark_clear/` on a copy of release 2.0's RTL, bench and unit bench in
  `build/change/src` (`make change-sources`). `make ci-change`, part of
  `make ci`, runs sign-off's function checks on the copy at both periods, the
  equivalence of its synthesized netlist and its unit bench, and
  `make change-bench-internal` its internal checks (run record "MARK_ERROR
  clear").

## Releases

| release | commit | content |
|---|---|---|
| 1.0 | a67740f | first hand-off at 1.12 GHz, LVT and SLVT cells (run record "Release 1.0") |
| 1.1 | 309d02b | leakage-recovery ECO on 1.0's layout (run records "Leakage ECO" and "Release 1.1") |
| 2.0 | 734adb8 | 1.25 GHz grade on 1.1's die and pins, also signed off at 1.12 GHz; fill port slice; leakage recovery as the last stage (run records "1.25 GHz grade" and "Release 2.0") |

A release builds in a fresh clone with `git checkout a67740f`, `309d02b` or
`734adb8`, then `make signoff`, `make views` and `make check-views`. In release
1.1, `make signoff` builds both layouts and signs off each with its own
configuration (`signoff/cheddar_occ.toml`, `signoff/cheddar_occ_eco.toml`); in
2.0 it signs off one hand-off layout with both grades' configurations. Each
release passed with nothing pending. Later commits change only documents and
run records.
