Release 2.1
===========

Release 2.1 is commit f53a347: release 2.0's function with spare-cell clusters
in the base layers, and STATUS.MARK_ERROR made write-one-to-clear in the metal
through them. ``make signoff`` on a clean clone of it, with the build folder
empty, rebuilt synthesis, every layout stage with the spare stage and the
leakage recovery of the base, held the base's hand-off DEF to the signed-off
base's hash, applied the change's patches to a copy of the sources,
synthesized it, made the change in metal, signed off the changed layout with
both configurations side by side, and ran the project's checks on it, the
change's own comparison and its bad input, and the abstract comparison. It
exited 0 in 46 min 42 s. ``make views`` (69 s) and ``make check-views``
(81 s) followed and passed.

.. code-block:: text

   build/eco/12_final.def: OK
   SIGNOFF PASS cheddar_occ_1250_mark_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cheddar_occ_mark_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks passed: floorplan scan reset clock slvt region feeds spares
   CHECK PASS metal_change
   CHECK FAIL metal_change: 1 endpoints differ and 0 are missing, such as reg:u_sched.status_word[7]
   bad input dropped_connection: failed as it should
   CHECK PASS abstract: 300 pins and 445 shapes as in the table
   CHECK PASS views

Both ``record`` checks found the figures of sign-off runs 25 and 26 in
``runs/signoff.csv``. The base's routed DEF (sha256 6d06613f9929) and hand-off
DEF (a99d011d331b) are those of sign-off runs 21 and 22, and the changed
layout's DEF (25209592ee67) is that of runs 23 to 26, so the figures of the
run records "Spare cells" and "Metal-only change" hold for the release:

=====================================  ===================  ===================
figure                                 1.25 GHz             1.12 GHz
=====================================  ===================  ===================
setup at SS / hold at FF               +23.9 / +8.2 ps      +116.8 / +8.2 ps
drop VDD / VSS                         2.15% / 1.91%        1.93% / 1.72%
total power, leakage at TT             64.25, 1.3125 mW     57.71, 1.3125 mW
frozen against the base                0 cells added, removed, resized or moved; 46 nets rerouted
equiv, rtl                             pass, against the changed copy's synthesis and RTL
coverage, mutants                      100%; 93%, 85%       100%; 93%, 85%
=====================================  ===================  ===================

The views' own setup at SS from the standalone constraints is 25.2 ps against
sign-off's 23.9 ps.

Not run in the release run: the base's own sign-off (``make signoff-base``,
runs 21 and 22 on the same base), the recovery's endpoint comparisons, the
stream throughput test and the early sign-off, which CI runs (``.ci/run`` on
a fresh clone of e617641, whose build files are those of the release, passed
in 13 min 2 s), and the bench at other entry counts. The first clean clone,
of commit d76de08, stopped after 12 minutes, once the base had been rebuilt to
the signed-off hash: the changed layout's copy of the floorplan came before
the base's copy, which only ``make checks-eco`` had made in the working build.
Commit f53a347 orders the two.
