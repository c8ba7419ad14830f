First placement
===============

The flow took the whole netlist through detailed placement with scan inserted
and stitched. Timing here is with ideal clocks and wires estimated from the
placement, at SS with 5% derates, 10% on the SRAM and 27 ps of setup
uncertainty, and hold at FF with 8 ps. The SRAM has only a typical view, so
every figure through it is an estimate.

Outline
-------

The core is sized from the synthesized area, macros included, at 53% and
1.3:1. For the RTL at commit a667d40:

- cells 3,114.5 um2 and macros 7,022.4 um2, so the core needs 19,125 um2,
- which gives a core of 157.73 x 121.50 um (1.30:1, 52.9% at the floorplan)
  and a die of 162.05 x 125.82 um with 2.16 um margins.

The window band is 133.76 um of macros, so its four channels are 5.99 um wide
(whole sites). The plan expected 7.3 um at 163 um. The row-store channel is
7.2 um. The band sits on the M4 pitch at the top of the core, the even macros
mirrored so that each pair faces its channel, F0 to F3 from west to east. The
row store pair is in the south-east corner, ``u_low`` west and ``u_high`` east.

Runs
----

==============================  =================  =================
stage (RTL 90218d7 / a667d40)   WNS SS, ps         hold FF, ps
==============================  =================  =================
floorplan                       +119.1 / +85.7     -10.9 / -10.9
scan swap                       +104.9 / +73.5     -10.2 / -10.2
global placement                +58.5 / +52.2      -9.7 / -9.0
scan stitch                     +51.1 / +41.8      -5.2 / -5.5
detailed placement              +102.5 / +98.1     -5.6 / -6.0
==============================  =================  =================

TNS at SS is 0 at every stage. Global routing of the placed design leaves no
overflow (2 tracks over on 2 gcell edges after global placement of the first
RTL). The placed design has 21,923 cells (taps aside) and 56% utilisation,
and 1.8% of the cells are SLVT. The slack after global placement is lower
because its timing comes before repair and legalization.

The placed worst slack is +98 ps, well inside the first placement's target of
-45 ps (5% of the clock period, left for repair and the clock tree), so no
setting was changed for timing.

Worst paths
-----------

=====  =====  ======  ============================================================
slack  delay  cells   path
=====  =====  ======  ============================================================
98.1   744    31      ``u_lane_la.error[0]`` to ``u_sched.filled[0]``
99.0   743    16      ``u_lane_la.stage_difference[25]`` to ``u_lane_la.row_sum[9]``
100.5  741    18      ``u_lane_ea.stage_difference[25]`` to ``u_lane_ea.row_sum[9]``
107.2  726    19      ``u_research.lane_f0[1]`` to ``u_lane_la.stage_difference[47]``
117.0  720    27      ``u_lane_la.error[0]`` to ``u_sched.slot_vector[0][10]``
=====  =====  ======  ============================================================

Paths through the macros have room: the worst from a macro output ends with
515 ps of slack, the worst into a macro (``u_fill.write[0]`` to ``ce_in`` of
``u_window_f0.u_even``) with 238 ps, and the register file read into the
address generators with 254 ps. The hold misses are the SRAM's 50 ps of hold
on ``wd_in`` from ``u_row_store.write_record``, which the clock tree stage
pads.

What the RTL should change
--------------------------

These meet now. They are the paths that the clock tree's skew and extracted
wires will reach first.

- ``u_lane_la.error`` to ``u_sched.filled`` and ``u_sched.slot_vector``
  (31 cells): the classifier's 17-bit sums and compares (e_la + T_SIDE against
  e_ea, and the mirror) and the label feed the scheduler's slot state in the
  same cycle. Register the label in ``occ_classify`` before ``occ_sched``
  reads it. The latency count has 2 of its 34 cycles to spare.
- ``stage_difference`` to ``row_sum`` in each SAD lane (16 to 18 adder cells):
  the eight absolute differences go through the whole adder tree in one cycle.
  Cut the tree after the first level of pair sums (four 9-bit sums), or add up
  the row in two halves of four.
- ``u_research.lane_f0`` to ``u_lane_la.stage_difference`` (19 cells): stage B
  steers its row into the idle lane and the lane takes the differences in the
  same cycle. Register the steered row at the lane input.

Checks
------

- The flow's own checks (every endpoint constrained or bounded, macros legal,
  every supply pin on a connected grid) and the floorplan check pass.
- ``signoff run --early`` on the placed DEF gives SIGNOFF PARTIAL (lock,
  placement taps, sdc, constrained, exceptions all pass).
- The placed netlist, scan stitched, is equivalent to the RTL (equivalence checker exit 0,
  with ``scan_en`` held at 0 and the scan outputs removed).
- ``make ci`` from a clean build takes about five minutes on 8 threads (see
  the table of runs).

Not checked here: the clock tree, routing, extraction, the fast corner's hold
after the tree, and the crossings check. The last fails on the reset bypass
(see the table of runs).

.. image:: placed.png
