Release 3.2
===========

Release 3.2 is commit c9ee7b0: release 3.0's hand-off layout with
``STATUS.RESULT_STALL`` made in the metal and via layers through its spares
(run record "RESULT_STALL flag"). Release 3.1's RTL, bench and scripts stay
as they were, so ``make`` builds the base first, and the change is a pair of
patches on a copy of the sources, the change's synthesis and the metal-only
change stage on the base's hand-off database.

Release run
-----------

``make signoff`` on a fresh clone of commit c9ee7b0, with an empty build
folder and the lock beside it, exited 0 in 42 min 51 s, with CI running on
the same machine for its first 11 minutes. It rebuilt the base from committed
files to the same databases as the working build: synthesis eb1b47ed36c2, the
routed DEF 8df6fcc35bd5 and the hand-off DEF b357ad90f7d5, which the target's
hash check passed as release 3.0's. The changed copy's synthesis
(042b6c0f3eab, 24,174 logic cells) and the metal-only change gave the same
register map and the same changed DEF (0789626357b0) as sign-off runs 39 and
40. Sign-off runs 41 and 42:

.. code-block:: text

   SIGNOFF PASS cheddar_occ_1250_result_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cheddar_occ_result_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================  ==================  ==================
figure                         1.25 GHz, run 41    1.12 GHz, run 42
=============================  ==================  ==================
setup at SS                    +29.5 ps            +122.3 ps
hold at FF                     +7.8 ps             +7.8 ps
power, sustained workload      42.47 mW            38.18 mW
leakage at TT                  1.3173 mW           1.3173 mW
static drop VDD / VSS          1.75% / 1.45%       1.57% / 1.30%
nets rerouted (``frozen``)     73                  73
mutants caught                 29 of 30, 17 of 20  29 of 30, 17 of 20
=============================  ==================  ==================

``record`` found both runs within 2% of runs 39 and 40 in runs/signoff.csv,
and ``goals`` passed the grade's leakage and power goals. After them, in the
same target: sign-off's power and drop on the two-row run at both periods
(``power`` and ``ir`` passed), the patch's reach (worst setup through a touched
net 91.0 ps after the change, 94.8 ps before; hold 14.2 and 12.6 ps), every
project check on the changed layout, the change's signature check and its
bad input (``hrdata[9]`` differs with the first connection left out), the
formal proof (equivalent, register by register) and the abstract (300 pins
and 445 shapes as in release 1.1's table). ``make views`` and ``make
check-views`` on the same clone passed. In the views the least ``hclk``
period at SS rises from release 3.0's 522.9 to 735.0 ps, against the clock's
2.5 ns (integration notes, clocks table). The worst path between ``hclk``
registers now starts at ``stall_clear_request`` and passes the new OR term of
the start of a set (an inverter and a NAND in cluster 00, a NOR in cluster 07)
before the 64 enables of the held set, 1,756.7 ps of slack at SS in sign-off's
extraction.

Two rows on the final netlist
-----------------------------

Sign-off's power check runs the bench's two-row run on the final netlist of
the changed layout, and its activity log holds that run's own result lines.
At 800 ps (``build/signoff/rows_1250_result_stall/activity/run.log``):

.. code-block:: text

   run rows, seed 1, clk period 0.80000 ns
   rows: 40.1% of blocks flagged, 5.95 neighbours inside the frame per flagged block
   rows: offers every 80.40 cycles, taken at most 0 cycles late, at most 0 vectors waiting
   960 results checked, 0 errors
   BENCH PASS

At 892.85 ps (``build/signoff/rows_1120_result_stall/activity/run.log``):

.. code-block:: text

   rows: offers every 90.00 cycles, taken at most 0 cycles late, at most 0 vectors waiting
   960 results checked, 0 errors
   BENCH PASS

Both runs check every result against the model on the gate-level netlist.
By cause (``make power-workloads``, the release run):

==================================  ============  ============  ============  ============
figure                              sustained,    two rows,     sustained,    two rows,
                                    800 ps        800 ps        892.85 ps     892.85 ps
==================================  ============  ============  ============  ============
total, mW                           42.47         39.87         38.18         34.51
energy a block, nJ                  2.337         2.593         2.343         2.798
row store high macro, % cycles      0.00          0.86          0.00          0.77
static drop VDD / VSS, %            1.75 / 1.45   1.54 / 1.27   1.57 / 1.30   1.27 / 1.06
==================================  ============  ============  ============  ============

The change adds 0.01 mW to the two-row figures of release 3.1 (39.86 and
34.50 mW), the switching of its 66 nets, and nothing to two decimals on the
sustained workload.

CI
--

``.ci/run`` on a fresh clone of commit c9ee7b0 passed in 11 min 24 s beside
the release run (run table, "CI").

Building release 3.2
--------------------

In a fresh clone, ``git checkout c9ee7b0``, with the lock beside the clone:

- ``make`` builds the routed layout and its leakage recovery (release 3.0's
  hand-off layout) and the metal-only change on it, the hand-off layout.
- ``make signoff`` does the same from a clean checkout, checks the base's
  hand-off DEF against release 3.0's (``eco/base_handoff.sha256``), signs
  off the changed layout with ``signoff/cheddar_occ_1250_result_stall.toml``
  and ``signoff/cheddar_occ_result_stall.toml`` side by side, gives
  sign-off's power and drop on the two-row run at both periods, times every
  run and touched net of the patch (``make patch-reach``), and runs the
  project's checks on the changed layout, the change's own check, its bad
  input and its formal proof, and the abstract against release 1.1's. ``make
  signoff-base`` signs off the base as release 3.1 did.
- ``make views`` and ``make check-views`` write and check the views of the
  changed layout.
- ``make -j4 ci`` is its CI: sign-off's lock, design and bench checks at both
  grades on release 3.1's RTL, and its lock, design, bench, coverage and
  mutant checks on the changed copy, whose synthesis the equivalence checker
  proves equal to its RTL, with the rest of the flow and checks that the
  README of release 3.2 lists.
- The change's RTL and tests are ``eco/result_stall/rtl.patch`` and
  ``bench.patch`` on a copy of release 3.1's sources (``make change-bench``,
  ``change-bench-internal``, ``change-cfg-unit``, ``change-throughput`` and
  ``change-equivalence`` run on the copy).
