Release 1.1
===========

Release 1.1 is commit 309d02b: release 1.0's RTL, constraints and layout
scripts, and the leakage ECO of seven rounds on its routed database (run record
"Leakage ECO"). It was cloned afresh, beside the locked limits, into a new
folder, and built there with an empty ``build/``:

.. code-block:: text

   make signoff THREADS=8     # 1.0 to the GDS, the ECO and its GDS, both sign-offs, every project check
   make views
   make check-views

All three exited 0, in 61 min 40 s, 77 s and 69 s. The routed DEF of release
1.0 came out equal to the one that sign-off runs 9 to 11 passed (sha256
2407a0091b2e), and the ECO's equal to the development build's (sha256
332b0303c1ca). Both sign-off runs' ``record`` checks found their figures within
2% of ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cheddar_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks passed: floorplan scan reset clock slvt region feeds

   PASS  frozen       23 of 23 items passed, 293 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cheddar_occ-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks passed: floorplan scan reset clock slvt region feeds
   CHECK PASS leakage
   CHECK PASS compare_endpoints

==============================  ================================  ================================
figure                          release 1.0 layout                release 1.1 layout
==============================  ================================  ================================
setup, func                     +35.9 ps at SS (TT +130.2,        +32.1 ps at SS (TT +129.5,
                                FF +181.6)                        FF +182.1)
hold, func                      +7.0 ps at FF (TT +12.7,          +8.4 ps at FF (TT +15.0,
                                SS +22.3)                         SS +23.7)
setup and hold, shift           +3,861 ps, +8.1 ps                +3,838 ps, +8.4 ps
``leakage_power_mw`` at TT      1.3322                            1.3005 (goal at most 1.3106)
total power                     56.73 mW                          56.36 mW (goal at most 56.73)
static drop                     2.43% VDD, 2.50% VSS              2.41% VDD, 2.47% VSS (17.3 mV)
frozen against 1.0              \-                                0 changes in logic, placement,
                                                                  pins, pin order, outline, clock
                                                                  tree and M1 to M9; 25,227 cells
                                                                  resized, none added, removed or
                                                                  moved
routing, DRC, LVS               clean                             clean, with the RVT cells
coverage, mutants               100/100%, 93% and 85%             the same
clock insertion / skew at SS    277.1 / 34.9 ps                   277.1 / 35.0 ps
SLVT share                      1.6%                              0.7%
==============================  ================================  ================================

Sign-off counts 25,227 cells resized, against the ECO's 25,235 swaps, since
eight SLVT cells went to LVT in round 3 and on to RVT in round 4 or 5.

``make leakage`` in the same run gave the cells 39.679 uW before and 10.747 uW
after at TT (0.271), and 371.705 uW and 111.788 uW at SS (0.301).
``make compare-endpoints`` passed with every endpoint at or above its target in
both modes (worst setup +25.06 ps, hold +9.37 ps in the layout tool's timing).

Endpoints in sign-off's timing
------------------------------

The ECO's targets come from the layout tool's timing, whose extraction differs
from sign-off's (design review, R38). ``make compare-endpoints-signoff`` holds
the same targets against sign-off's own slack of every endpoint, read from the
two whole runs above:

==================  =========  ===========  ===========  ======  ============================
mode, check         endpoints  worst 1.0    worst 1.1    fell    slack below the guard,
                                                                 1.0 / 1.1
==================  =========  ===========  ===========  ======  ============================
func setup at SS    12,830     +35.91 ps    +32.11 ps    12,511  0 / 0 ps
func hold at FF     12,805     +7.01 ps     +8.41 ps     491     10.18 / 2.53 ps
shift setup at SS   12,829     +3,861.2 ps  +3,838.2 ps  12,511  0 / 0 ps
shift hold at FF    12,818     +8.10 ps     +8.41 ps     491     7.10 / 2.53 ps
==================  =========  ===========  ===========  ======  ============================

It passed. The closest endpoint, ``u_cand_rf.g_entry[12].value[16]`` at its
scan input, keeps +9.05 ps of hold against its 1.0 slack of +9.10 ps, inside
the comparison's 0.05 ps of rounding; the largest fall of hold anywhere is
1.72 ps, at an endpoint that had more than the guard.

Views
-----

``make views`` wrote the views of the ECO's layout, and ``make check-views``
passed on them:

.. code-block:: text

   leakage in the models: 1400.8 uW at SS, 1299.7 uW at TT, 1295.4 uW at FF
   route trial: 298 nets on a top of 183.28 x 146.07 um, 298 routed pin to pin, 0 into the obstruction, 0 violations from the router
   setup at SS by the models: 207 port bits, least margin 40.2 ps at fill_valid (clk)
   hold at FF by the models: 207 port bits, least margin 13.5 ps at hwdata[25] (hclk)
   setup at SS from the func SDC, netlist and SPEF: 34.7 ps at u_lane_ea.row_sum[9]$_DFFE_PP_, sign-off 32.1 ps
   CHECK PASS views

``make check-views-bad`` ran on the development build of the same layout
(routed DEF sha256 332b0303c1ca) against this run's sign-off report, and each
of its six broken inputs failed for its own reason. Its first try there also
failed every input on the date of ``cheddar_occ.in.sdc``, which ``make views``
had not written again after the ECO's DEF changed; that file now depends on the
DEF (commit after the release, outside ``make signoff``).

Not covered by this run: the bench's internal checks (``make bench-internal``,
which CI runs), a bench at entry counts 12 and 14, and routing of the abstract
with any tool but the layout tool and OpenROAD.
