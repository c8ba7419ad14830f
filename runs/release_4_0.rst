Release 4.0
===========

Release 4.0 is the block's all-layer build after release 3.2. The RTL,
model and bench hold ``STATUS.RESULT_STALL``, which release 3.2 made in
metal. The spare clusters follow the spare plan as corrected from release
3.2's trial and reviewed (design review, R95 to R107), and the leakage
recovery keeps 160 ps on the endpoint classes that a patch may enter. The die,
the pins and the limits are unchanged.

Release run
-----------

``make signoff`` on a fresh clone of commit d6a84a2, with an empty build
folder and the lock beside it, exited 0 in 37 min 24 s, with CI running on
the same machine for its first 9 minutes. It rebuilt the same databases as
the working build: synthesis 042b6c0f3eab, routed DEF 4fe244103008 and
hand-off DEF d4077c66266c. Sign-off runs 47 and 48:

.. code-block:: text

   SIGNOFF PASS cheddar_occ_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cheddar_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` found both runs within 2% of runs 45 and 46, whose figures they
equal (setup +26.6 and +119.4 ps, hold +8.3 ps, 43.02 and 38.68 mW, leakage
1.3201 mW). In the same target every project check, both endpoint
comparisons, the patch room before and after the recovery and at 125 ps,
the room cost (25.068 against 27.598 uW at TT), the fold proof and its bad
input, the abstract, and the two-row power and drop at both periods passed
(960 results checked, 0 errors, on the final netlist at both periods).
``make views`` and ``make check-views`` on the same clone passed, and the
integration notes' tables come from its views. ``.ci/run`` on a fresh clone
of d6a84a2 passed in 9 min 20 s beside the release run.

Fold
----

Release 3.2's ``eco/result_stall/rtl.patch`` and ``bench.patch`` were applied
to ``rtl/``, ``model/``, ``tb/`` and the crossing's unit bench without offset
or fuzz (commit bb3d6c2), and the copy flow, its two sign-off configurations,
the placement list and the base hash left the build. The synthesis of the
folded RTL is the same netlist as release 3.2's changed copy, byte for byte
(042b6c0f3eab, 24,174 logic cells). ``make fold-proof`` synthesizes release
3.2's patched sources from commit c9ee7b0 and the working tree's RTL and
proves them equal register by register:

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0): ... register by register ...
   [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
   bad input fold: not equivalent at u_cfg_cdc.stall_clear_request, as it should be

The bad input decodes the stall clear from bit 10 of ``hwdata``. The crossing's
qualified registers in ``signoff/cheddar_occ_block.toml`` now name
``u_cfg_cdc.stall_clear_hold``, which release 3.2's configurations named by
its spare.

Spare clusters
--------------

The spare stage now places two kinds of cluster (plan, "Cluster"): a plain
cluster of 24 cells in four rows, with an inverter for each flop and two
``OAI22x1``, and an interface cluster of 35 cells in six rows, with four
``hclk`` flops and the gates that release 3.2's register interface side ran
short of. After the plain clusters cover the rows, interface clusters are
added where the most ``hclk`` registers still lack three within 30 um. In the
first layout of the folded RTL three sufficed. Once the SAD lanes were fenced
(below) the ``hclk`` registers spread over 52 by 19 um and the stage placed
nine (``make check-spares`` on the hand-off layout):

.. code-block:: text

   clusters: 32, complete 32, interface clusters (with dff_hclk flops) 9
   spare cells: 867
   utilisation 57.53% with spares, 56.97% without (114.1 um2 of spare cells)
   largest distance from a row site to a complete cluster: 28.57 um at (68.93, 2.29) (limit 30.0 um)
   complete clusters with two flops of each clock next to each other in a chain: 32 of 32
   largest distance from a register on hclk to a cluster with dff_hclk flops: 23.27 um, ...
   fewest complete interface clusters within 30.0 um of a register on hclk: 5, ... (plan 3)
   fewest complete clusters within 30.0 um of a register of the crossing on clk: 3, ... (plan 2)
   CHECK PASS spare_coverage

``make check-spares-bad`` sees the check fail on a plain cluster without a
gate, on a reach of 10 um for the rows and for the crossing, on the first
interface cluster without an ``hclk`` flop, and on chains that part cluster
05's flops. A trial that also gave the crossing's ``clk`` registers three
interface clusters took nine on the first layout and was not kept; they have
two complete clusters of either kind instead.

SAD lanes
---------

Sign-off run 43 of the first layout passed every sign-off check but
``record``, whose ``excepted_endpoints`` rose from 2,332 to 2,350 with the
flag's registers. Its project checks failed twice. ``make check-region``
found the register file's region 10.8 um from the SAD lanes (limit 10 um,
release 3.0 2.3 um): global placement of the folded netlist had left the
lanes west of the region, with nothing but their nets to hold them. The
floorplan now fences the lanes against the region's west edge, 6.53 by
32.13 um at half density, and the gap is 0.8 um (design review, R108). Setup
at global route went from +20.9 to +16.6 ps and the routed repair ended at
+26.3 ps, as before.

Sign-off's reading in the recovery
----------------------------------

The other failure was sign-off's endpoint comparison of the recovery:

.. code-block:: text

   FAULT func setup at SS: u_fill_slice.data[57]$_DFFE_PP_/D has +22.66 ps against a target of +25.00 ps (release +63.95 ps)
   FAULT func hold at FF: u_anchor.g_slot[2].pair_rows[2][81]$_DFFE_PP_/SI has +8.51 ps against a target of +8.63 ps (release +8.63 ps)

Sign-off read that fill port path 4.1 ps below the layout tool before the
recovery and 5.0 ps after it, and that scan input's hold 3.2 ps below, where
the recovery held its guards 1.5 ps high in its own timing. A single margin
of 6.5 ps, the largest difference seen, left the cells 32.986 uW at TT
against 27.598 uW, beyond the leakage goal's room. The flow now runs
sign-off's timing of the routed layout ahead of the recovery, and each
endpoint's guard is held higher by the amount that sign-off reads it below
the layout tool, plus the 1.5 ps (design review, R109). Both comparisons
pass:

.. code-block:: text

   CHECK PASS compare_endpoints          (the layout tool's timing)
   CHECK PASS compare_endpoints          (sign-off's timing)

A sign-off run of the fenced layout was stopped once its ``parasitics``
failed and its netlist checks could not read the netlist: the buffer of
``scan_en`` for the ``hclk`` registers had the same name as its net. It is
now ``shift_enable_hclk_buffer`` (design review, R110), which changed no
cell, place or wire.

Room for a patch
----------------

``make patch-room`` on the routed layout and after the recovery, in the
layout tool's timing at SS, and on a trial of the same recovery at 125 ps
(``make room-cost``):

===========================  =========  =======================  =======================  =======================
class                        endpoints  routed, 160 / 135 ps     recovery at 160 ps       trial at 125 ps
===========================  =========  =======================  =======================  =======================
register interface           137        100% / 100%              100% / 100%              100% / 100%
crossing                     182        100% / 100%              100% / 100%              90.1% / 100%
reset synchronizer           3          100% / 100%              100% / 100%              100% / 100%
window fill                  166        100% / 100%              100% / 100%              29.5% / 84.9%
scheduler                    548        62.4% / 81.2%            65.0% / 81.4%            49.3% / 75.4%
vector and result ports      34         100% / 100%              100% / 100%              97.1% / 100%
re-search                    471        97.2% / 98.3%            97.2% / 98.3%            77.5% / 95.3%
register file read           172        99.4% / 100%             99.4% / 100%             44.2% / 86.0%
address generators           68         100% / 100%              100% / 100%              98.5% / 100%
windows                      1,000      99.6% / 100%             99.9% / 100%             85.2% / 95.9%
anchor                       1,728      97.7% / 99.9%            98.0% / 99.9%            51.7% / 88.7%
row store                    276        98.9% / 100%             98.9% / 100%             86.2% / 89.9%
all patch classes            4,785      94.4% / 97.7%            94.9% / 97.7%            65.8% / 90.2%
guard classes                2,303      48.8% / 61.6%            32.6% / 36.2%            32.2% / 34.2%
===========================  =========  =======================  =======================  =======================


The recovery keeps the patch classes' room as the routed layout gave it
(94.9% with 160 ps after it, 94.4% before), where the same recovery at
release 3.0's 125 ps leaves 65.8%. The scheduler keeps 160 ps on only 65.0%
of its endpoints because the routed layout gave it no more; release 3.0's
table (plan, "Reach and distance") counted 125 ps and its layout gave the
scheduler 86.7% at that level. The room costs 2.53 uW of cell leakage at TT
(27.598 against 25.068 uW, ``make room-cost``) and 22.8 uW at SS; the trial
kept 22,872 RVT cells against 21,308. The guard classes keep only their
25 ps, as before.

Sign-off
--------

Sign-off runs 45 and 46 of the working build at commit 0aadda7 (recorded in
runs/signoff.csv):

.. code-block:: text

   SIGNOFF PASS cheddar_occ_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cheddar_occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. Against
release 3.2 (sign-off runs 41 and 42):

===============================  ============  ============  ============  ============
figure                           3.2, 1.25     4.0, 1.25     3.2, 1.12     4.0, 1.12
===============================  ============  ============  ============  ============
setup at SS                      +29.5 ps      +26.6 ps      +122.3 ps     +119.4 ps
hold at FF                       +7.8 ps       +8.3 ps       +7.8 ps       +8.3 ps
power, sustained workload        42.47 mW      43.02 mW      38.18 mW      38.68 mW
power, two rows                  39.87 mW      40.38 mW      34.51 mW      34.95 mW
leakage at TT                    1.3173 mW     1.3201 mW     same          same
static drop VDD / VSS            1.75 / 1.45%  1.45 / 1.30%  1.57 / 1.30%  1.30 / 1.17%
spare cells and clusters         444 in 20     867 in 32     same          same
patch classes with 160 ps        \-            94.9%         \-            \-
mutants caught                   29/30, 17/20  29/30, 17/20  same          same
===============================  ============  ============  ============  ============

Release 3.2's change left 14 of its 20 clusters whole. The worst setup path at 1.25 GHz is, as in
release 3.2, a fill port input into the port's slice (``fill_data[57]``
here). The sustained workload draws 0.55 mW more: 0.27 mW in the clock tree,
which carries 132 spare flops against 84 and has 281.0 ps of insertion at SS
against 269.5 ps, and 0.25 mW in the other logic, of which the recovery
swapped 21,571 cells against 23,385 in release 3.0. The static drop fell from
1.75% to 1.45% on VDD with slightly more power, which we have not traced.
Leakage is 1.4 uW below the goal.

Sign-off's ``frozen`` found 0 cells added, removed or moved by the recovery,
21,571 swapped to a twin of the same footprint, and no wire changed.
``make signoff`` then passed every project check on the hand-off layout
(floorplan, scan shift, reset, clock tree, SLVT 2.2%, region, feed points,
spares), the endpoint comparisons in both timers, the leakage comparison,
the patch room before and after the recovery, the room cost, the fold proof
and its bad input, and the abstract (300 pins and 445 shapes as in release
1.1's table). The two-row power and drop passed at both periods, and sign-off's gate-level
runs of the final netlist checked every result
(``build/signoff/rows_*/activity/run.log``):

.. code-block:: text

   rows_1250: PASS power, PASS ir   40.38 mW, drop 1.29% / 1.15%
     rows: offers every 80.40 cycles, taken at most 0 cycles late, at most 0 vectors waiting
     960 results checked, 0 errors
   rows_1120: PASS power, PASS ir   34.95 mW, drop 1.08% / 0.95%
     rows: offers every 90.00 cycles, taken at most 0 cycles late, at most 0 vectors waiting
     960 results checked, 0 errors

Metal-only change on release 4.0
--------------------------------

No change is defined on release 4.0, so ``make`` and ``make signoff`` run no
metal-only change. To see that the stage serves the new clusters, the fold
proof's bad input (the stall clear decoded from bit 10) was taken as a trial
change on the working build's hand-off layout: ``make metal-eco
CHANGE_NETLIST=...`` with that copy's synthesis. The stage first stopped on a
patch that only moves a base pin and needs no new cell (its placement of the
patch inputs had no centre to start from), which ``eco/metal/spares.py`` now
takes from the candidates themselves. The patch then moved one pin of the
decode's gate onto ``hwdata[10]`` through one spare ``BUFx4f`` (cluster 06),
created one net and rerouted four; the layout tool read setup +26.3 ps and
hold +8.7 ps after it, ``make metal-eco-check`` passed on 131,072 patterns,
``make metal-eco-bad`` failed as it should, and ``make metal-eco-proof``
proved the changed layout equal to the trial's synthesis. The trial was not
signed off and is not kept.
