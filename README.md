# cheddar-occ

cheddar-occ is the occlusion classifier and vector refit engine of an 8K
television frame-rate converter. For every 8x8 block of half-resolution luma it
takes one motion vector, measures the earlier-anchored, later-anchored and
bilateral matching errors, labels the block normal, covered or uncovered, and
for a one-sided block re-scores up to eight neighbour vectors against the frame
beyond the visible one. It is one flat ASAP7 block with ten 256x64 SRAM
macros, an AHB-Lite register slave on a 400 MHz fabric clock, and full scan.
The layout is built for a 1.25 GHz grade and signed off both at 1.25 GHz and
at the mission's 1.12 GHz, on release 1.1's die and pins. Since release 2.1 its
base layers ca## Targets and results

Release 2.1 is commit f53a347. `make signoff` on a clean clone of it rebuilt
the base, whose hand-off DEF equalled the signed-off base's, made the change
in metal and gave SIGNOFF PASS with `signoff/cheddar_occ_1250_mark_clear.toml`
(1.25 GHz) and `signoff/cheddar_occ_mark_clear.toml` (1.12 GHz) on the changed
layout, and every project check passed (sign-off runs 27 and 28, run record
"Release 2.1"). The figures come from that run and, where the row names a make
target, from the project's checks on the same layout. Nothing is pending, so
`signoff/pending` does not exist. Figures through the SRAM rest on its
typical-only view, so they are estimates.

| target | limit | 1.25 GHz | 1.12 GHz | from |
|---|---|---|---|---|
| core clock at SS, 5% OCV | 800 / 892.85 ps, slack >= 0 | +23.9 ps | +116.8 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +8.2 ps | +8.2 ps | sign-off `slack` |
| fabric clock, scan shift at 100 MHz | slack >= 0 | met | met | sign-off `slack` |
| throughput, sustained and slowest run | <= 80 / <= 90 cycles a block | 65.29 and 76.49 | same | bench |
| fully flagged stream, full width | <= 80 cycles a block | 80.000 | 80.000 | `make throughput` |
| unflagged latency | <= 34 cycles | 32 | 32 | bench |
| static IR drop per rail | <= 3%, SRAM at 1.68 / 1.5 mW | 2.15% VDD, 1.91% VSS | 1.93%, 1.72% | sign-off `ir` |
| clock insertion, skew | <= 350 ps, <= 80 ps | 275.0 ps, 30.1 ps at SS | same | `make check-clock` |
| SLVT share of cells | <= 25% | 1.5% | same | `make check-slvt` |
| die, pins | release 1.1's abstract | 300 pins, 445 shapes equal | same | `make check-abstract` |
| utilisation, outline | 53%, about 1.3:1 | 53.6%, 1.30:1 | same | `make check` |
| register file region | beside the SAD lanes, < 15% of core | 7.6%, 0.9 um from the lanes | same | `make check-region` |
| spare cells | a complete cluster within 30 um of every row site | 20 clusters, 444 cells (1.8%), 29.3 um in the base | same | `make check-spares` |
| metal-only change | base layers, pins and outline of the base kept | 0 cells added, removed, resized or moved; 46 nets routed again | same | sign-off `frozen` |
| signal layers, DRC, LVS | M1 to M7, clean | met | met | sign-off `routing`, `drc`, `lvs` |
| coverage, mutants | >= 90%; 26 of 30, 14 of 20 | 100%; 93%, 85% | same | sign-off `coverage`, `mutants` |
| scan chains, reset | every chain shifts, no unknown output | met | met | `make check-scan`, `make check-reset` |
| size | 46,600 cells | 24,261 logic cells | same | sign-off `size` |
| leakage at TT, total power | <= 1.3215 mW, <= 64.30 mW | 1.3125 mW, 64.25 mW | 57.7 mW | sign-off `goals`, `power` |
| hand-off views | agree with the design | met | \- | `make check-views` |

The base, release 2.0's RTL with the spare cells and its leakage recovery, was
signed off on its own at commit e67d4c2 with both configurations of release
2.0 (hand-off DEF sha256 a99d011d331b, sign-off runs 21 and 22, run record
"Spare cells"). The plan in `doc/` derives the sizes, margins, guard bands and
the spare cells' reach. The bench runs at both periods, and its cycle counts
do not depend on the period.

## Open

- The chip's top-level owner has not yet accepted the abstract, which only our
  own trial has routed against. It equals release 1.1's.
- The fully flagged stream runs at exactly 80.000 cycles a block against the
  limit of 80, so one lost cycle a flagged block would miss it.
- The leakage recovery judges swaps in the layout tool's timing, whose
  extraction differs from sign-off's. `make signoff-base` compares the
  endpoints in sign-off's timing too.
- Half of the functional endpoints keep less than the 125 ps that a patch of
  the spare plan may add, since the leakage recovery spends slack down to its
  guard, so a later change may find no room on a tight path (plan, "Spare cells
  and metal-only changes").
- Release 2.1's change used 24 spares in four clusters, and after it the
  farthest row site lies 59.4 um from a whole cluster (30 um in the base).
- Five mutants survive sign-off's draw, four of them caught by the bench's
  internal checks (run record "Mutants").
- Sign-off does not time the switch of `scan_en` between shift and capture.
  The top times it with the models' arcs, which every input but `scan_mode`
  and `htrans[0]` has (integration notes, "Test").
- The bench runs only at 16 register file entries.

 top times it with the models' arcs, which every input but `scan_mode`
  and `htrans[0]` has (integration notes, "Test").
- The bench runs only at 16 register file entries.

## Building

The project needs `signoff` (the sign-off command, the only judge of
sign-off), OpenROAD, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts, and the tools that the README of `tools/` lists.

- `make -j4 ci` is what CI runs: sign-off's bench at both periods on the base
  and on the changed copy, coverage and mutants on the changed copy, the flow
  through detailed placement with the spare cells, the early sign-off, the
  equivalence checks of the base's placed netlist and of the changed copy's
  synthesis, the stream throughput test and the crossing's unit bench on both.
- `make` builds the base's routed layout, its leakage recovery and the
  metal-only change on it.
- `make signoff` does the same from a clean checkout, holds the base's
  hand-off DEF to the signed-off base's hash (`eco/base_handoff.sha256`), signs
  off the changed layout with both configurations, and runs the project's
  checks on it, the change's own comparison with the new netlist and the
  abstract against release 1.1's. `make signoff-base` signs off the base as
  release 2.0 was signed off, with the recovery's comparisons in both timers.
- `make views` writes the hand-off views of the changed layout into
  `build/views` (`clk` at 800 ps), and `make check-views` checks them after a
  sign-off run.
- The MARK_ERROR clear is a pair of patches in `eco/mark_clear/` on a copy of
  the base's RTL, bench and unit bench in `build/change/src`
  (`make change-sources`), as a change after an all-layer build must be.
  `make change-synth` synthesizes the copy, `make metal-eco` maps the change
  onto the spares, and `make metal-eco-check`, `metal-eco-bad` and
  `metal-eco-proof` check it (run records "MARK_ERROR clear" and "Metal-only
  change").
- `make bench` runs the base's bench in the four-state simulator and
  `make change-bench` the changed copy's.

## Releases

| release | commit | content |
|---|---|---|
| 1.0 | a67740f | first hand-off at 1.12 GHz, LVT and SLVT cells (run record "Release 1.0") |
| 1.1 | 309d02b | leakage-recovery ECO on 1.0's layout (run records "Leakage ECO" and "Release 1.1") |
| 2.0 | 734adb8 | 1.25 GHz grade on 1.1's die and pins, also signed off at 1.12 GHz; fill port slice; leakage recovery as the last stage (run records "1.25 GHz grade" and "Release 2.0") |
| 2.1 base | e67d4c2 | release 2.0's function with 20 spare-cell clusters in the base layers (run record "Spare cells") |
| 2.1 | f53a347 | STATUS.MARK_ERROR write-one-to-clear, made in metal through the base's spares (run records "MARK_ERROR clear", "Metal-only change" and "Release 2.1") |

A release builds in a fresh clone with `git checkout` of its commit, then
`make signoff`, `make views` and `make check-views`. In release 1.1,
`make signoff` builds both layouts and signs off each with its own
configuration (`signoff/cheddar_occ.toml`, `signoff/cheddar_occ_eco.toml`); in
2.0 and in 2.1's base it signs off one hand-off layout with both grades'
configurations; in 2.1 it builds the base and the change and signs off the
changed layout with both. Each release passed with nothing pending.

The commits after release 2.0 and before 2.1's work (734adb8 to b678229)
changed documents, run records, `.gitignore`, the crossing's unit bench
(`tests/cases/ahb`) and its make target (`tools/cfg_unit.mk`, `tools/sim.mk`
and the Makefile's `ci`), none of which the layout or sign-off reads. The
commits after release 2.1 change only documents and run records.
