Release 2.0
===========

Release 2.0 is commit 734adb8, the 1.25 GHz grade on release 1.1's die and
pins. ``make signoff`` on a clean clone of it, with the build folder empty,
rebuilt synthesis, every layout stage and the leakage recovery, and ran
sign-off with both configurations, sign-off's slack of the routed layout, the
project's checks on the hand-off layout, both endpoint comparisons, the
leakage comparison and the abstract comparison. It exited 0 in 56 min 47 s.
``make views`` (70 s) and ``make check-views`` (65 s) followed and passed.

.. code-block:: text

   SIGNOFF PASS cheddar_occ_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cheddar_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK PASS floorplan
   CHECK PASS scan_shift
   CHECK PASS reset_unknown
   CHECK PASS clock_tree
   CHECK PASS slvt_share
   CHECK PASS register_file_region
   CHECK PASS feed_points
   CHECK PASS compare_endpoints
   CHECK PASS leakage
   CHECK PASS compare_endpoints
   CHECK PASS abstract: 300 pins and 445 shapes as in the table
   CHECK PASS views

Both ``record`` checks found the figures of sign-off runs 17 and 18 in
``runs/signoff.csv``. The routed DEF (sha256 7d5652f97d76) and the hand-off
DEF (8acf78a82a15) are those that runs 17 and 18 passed, so every figure of
the run record "1.25 GHz grade" holds for the release: setup +31.7 ps at
800 ps and +124.5 ps at 892.85 ps, hold +8.3 ps, drop 2.18% on VDD and 1.97%
on VSS at 63.9 mW, ``leakage_power_mw`` 1.3093.

The second endpoint comparison reads sign-off's own timing of the two layouts
and is now part of the release run:

.. code-block:: text

   func setup at SS: 13358 endpoints, worst +48.07 ps before and +31.66 ps after
   func setup at SS: slack below the 25 ps guard summed 0.00 ps before, 0.00 ps after
   func hold at FF: slack below the 10 ps guard summed 48.08 ps before, 12.29 ps after
   shift hold at FF: slack below the 10 ps guard summed 27.29 ps before, 12.29 ps after

Not run in the release run: the stream throughput test and the early sign-off,
which CI runs (``.ci/run`` on a fresh clone of the same commit passed in
8 min 4 s), and the bench at other entry counts.
