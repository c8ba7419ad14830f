Release 3.0
===========

Release 3.0 is the block's next all-layer build on release 2.1's die and
pins: the MARK_ERROR clear folded into the RTL, the model and the bench, a
clock gate at each SRAM macro, the spare clusters placed whole again, and a
leakage recovery that keeps the spare plan's patch allowance.

The fold
--------

Release 2.1's RTL and bench patches went into ``rtl/``, ``model/``, ``tb/``
and the crossing's unit bench in commit 281dae7, so that ``tb/`` is release
2.1's changed bench. ``make fold-proof`` synthesizes release 2.1's changed sources
(f53a347 with its patch) and the folded RTL of 281dae7 with the release's
script and settings, and the project's equivalence checker proves the two
equal, register by register, with the ten macros compared at their pins
(EQUIVALENT, exit 0). It paired 6,309 registers and compared 77 outputs and 750 macro pins, in
40 s. ``make fold-proof-bad`` flips bit 9 of the clear's decode of
``hwdata`` in a copy of the folded RTL, and the proof fails where it should
(18 s):

.. code-block:: text

   bad input fold: not equivalent at u_cfg_cdc.clear_request, as it should be

The proof covers the fold alone. The macro clock gates came after it (commit
8d72297); the bench, whose cycle counts and checks are unchanged, runs on the
gated RTL and on its netlists, and sign-off's ``equiv`` and ``rtl`` checks
hold the layout to that RTL. CI runs both checks on the placed layout.

The release run
---------------

Release 3.0 is commit 881501b. ``make signoff`` on a clean clone of it, with
the build folder empty and the lock beside the clone, rebuilt synthesis,
every layout stage with the spare stage, the macro gates and the ``scan_en``
branch, and the leakage recovery, signed off the hand-off layout with both
configurations side by side, timed the routed layout before the recovery
with sign-off, and ran the project's checks, the recovery's endpoint
comparisons in both timers, its leakage and the abstract comparison. It exited
0 in 37 min 26 s. ``make views`` (42 s) and ``make check-views`` (38 s)
followed and passed.

.. code-block:: text

   SIGNOFF PASS cheddar_occ_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cheddar_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks passed: floorplan scan reset clock slvt region feeds spares
   CHECK PASS leakage
   CHECK PASS compare_endpoints          (layout tool's timing)
   CHECK PASS compare_endpoints          (sign-off's timing)
   CHECK PASS abstract: 300 pins and 445 shapes as in the table
   CHECK PASS views

Both ``record`` checks found the figures of sign-off runs 31 and 32 in
``runs/signoff.csv`` (17 of 17 items), and the lock check passed. The routed
DEF (sha256 8df6fcc35bd5) and the hand-off DEF (b357ad90f7d5) are those of
runs 31 and 32, so the figures of the run record "Dynamic power" hold for the
release:

=====================================  ===================  ===================
figure                                 1.25 GHz             1.12 GHz
=====================================  ===================  ===================
setup at SS / hold at FF               +30.4 / +7.4 ps      +123.2 / +7.4 ps
drop VDD / VSS                         1.75% / 1.45%        1.57% / 1.30%
total power (goal 48.0 mW at 800 ps)   42.47 mW             38.18 mW
leakage at TT (goal 1.3215 mW)         1.3173 mW            1.3173 mW
clk insertion / skew at SS             269.5 / 25.7 ps      same layout
frozen against the routed layout       0 cells added, removed or moved, 23,385 swapped, no net rerouted
coverage, mutants                      100%; 29 of 30, 17 of 20 (both)
=====================================  ===================  ===================

The worst setup endpoint at SS is the fill port into its slice
(``u_fill_slice.data[188]``, +30.4 ps), a guard class of the spare plan. In
sign-off's timing the recovery took the worst functional setup from +48.2 to
+30.4 ps and left hold at +7.4 ps. ``make leakage`` gives the cells 25.281 uW
at TT against 63.036 uW before the recovery. ``make check-spares`` counts 20
complete clusters and 444 spare cells, the farthest row site 29.32 um from a
complete cluster. The views' own setup at SS from the standalone constraints
is 31.6 ps against sign-off's 30.4 ps.

Not run in the release run: the fold proof (above), the stream throughput
test, the early sign-off and sign-off's ``equiv`` and ``rtl`` on the placed
layout, which CI runs (``.ci/run`` on a fresh clone of 881501b, with an empty
HOME and only the system's PATH, passed in 6 min 47 s), ``make patch-room``
and ``make power-by-cause``, which ran on the working build of the same
layout (run record "Dynamic power"), and the bench at other entry counts.
