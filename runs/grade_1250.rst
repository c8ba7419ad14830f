1.25 GHz grade
==============

The grade times ``clk`` at 800 ps on the same floorplan, die and pins as
release 1.1. These runs took it from release 1.0's netlist timed at 800 ps to a
signed-off layout, in the order that they decided something. Flow figures are
the layout tool's, setup at SS and hold at FF with the shift enable free unless
a line says otherwise; sign-off figures are sign-off's own.

Release 1.0 timed at 800 ps
---------------------------

``flow/endpoint_classes.tcl`` timed release 1.0's placed and tree-repaired
database at 800 ps, functional reading, and sorted the setup endpoints by
class:

==========  ==========  ============  =========================================================
class       below 0 ps  below 130 ps  worst
==========  ==========  ============  =========================================================
port        11          269           -75.4 ps, ``fill_valid`` to ``u_fill.inner_columns[3]``
rf_write    62          909           -28.5 ps, ``u_research.pend_block[5]`` to an entry
rf_read     0           0             +616.7 ps
macro_read  0           0             +415.8 ps
sad         34          198           -35.4 ps, ``u_research.lane_f0[0]`` to ``stage_difference``
control     25          359           -29.7 ps, ``u_research.stage[8][0]`` to ``score``
==========  ==========  ============  =========================================================

Every port endpoint below zero was ``fill_valid``. Its path had 238 ps from
the input's arrival (730.7 ps, a mean clock arrival of 240.7 ps and the 490 ps
budget) to the required time, and spent 74 ps in the input and hold buffers and
237 ps in eleven gates of the fill unit's column accounting.

First layout, RTL unchanged
---------------------------

Synthesis at 800 ps (23,175 cells, 3.4% SLVT) and the flow with the die and
pins read from release 1.1's abstract table (52.9% at the floorplan) gave
+13.3 ps at global route and +16.7 ps / +4.8 ps routed, with no overflow and
no routing violation, 7.0% SLVT. Sign-off's slack of that routed layout was
+33.95 ps setup and +7.68 ps hold, the worst setup endpoint ``fill_valid``
(+34.0 ps), then ``u_lane_bi.stage_difference[43]`` (+36.8 ps).

The leakage recovery on it broke 12 endpoints in ``make compare-endpoints``,
worst ``u_lane_ea.stage_difference[17]`` at +12.34 ps against its 25 ps
target. The recovery had timed it at +25.8 ps with the shift enable free.
Held low, as sign-off's functional mode holds it, the same path read 13 ps
slower, all in one cell:

.. code-block:: text

   shift enable free    77.4  487.0 ^ _31152_/Y (OA332x1_ASAP7_75t_R)    slack 25.8
   shift enable held 0  90.4  500.1 ^ _31152_/Y (OA332x1_ASAP7_75t_R)    slack 12.3

The constant changes which state-dependent arc the timer takes through the
cell. The recovery now holds every endpoint's target in both readings.

First sign-off of the grade
---------------------------

Sign-off of the recovered layout passed 28 checks with the grade's
configuration and failed two:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.3067 % (at most 3), 23.1 mV at clock_macro_4 (101.304, 126.36)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cheddar_occ_1250

The drop elsewhere stayed under 12.5 mV. The worst points were the top rows of
the channels between the window macros, and worst in the F2 channel, where one
VSS strap on M5 at x = 105.0 um fed the whole 7 um channel and the rails at
its west side ran 5 um on M1 and M2, 18 nm wide. The M5 straps now stand every
2.7 um, two pairs to each channel. M5 is not in the abstract, whose supply
pins are on M8 and M9, so the abstract did not change.

``make compare-endpoints-signoff`` also failed: ``u_fill.even_data[61]`` at
+24.62 ps against 25 ps, and one scan input's hold at +9.86 ps against its
release +9.95 ps. The 1.12 GHz configuration passed every check but
``record``, whose row was release 1.0's.

Grid and recovery
-----------------

With the denser M5 the routed layout gave +21.2 ps / +9.2 ps in the flow. The
recovery then broke ``make compare-endpoints`` on the fill port alone (nine
endpoints, worst ``u_fill.outer_columns[3]`` at +20.46 ps against its
release +21.22 ps). The port delays count from the register whose arrival is
nearest the mean, chosen when the constraints are read. The recovery read them
before the extracted wires, and kept that register while its flop swaps moved
the mean, so the fill port read up to 3 ps more slack than a fresh session of
one corner. The recovery now reads the constraints again on the wires and
before every check, and takes back the batch's flops when a port's path moves
with the mean. Endpoints below their guard may lose nothing (0.001 ps), and
the guard is held 1.5 ps higher. The flow now repairs setup to 30 ps before
routing and 28 ps routed.

Even so, the fill port stayed the worst class at +20 to +23 ps, under the
guard, and it moves with every flop swap.

Fill port slice
---------------

The fill port's register slice (plan, "Fill port") puts ``fill_valid`` and
``fill_data`` into flops behind one multiplexer. Synthesis gives 24,065 logic
cells (23,166 without it) and 53.6% at the floorplan. The locked bench passes
at both periods with its rates unchanged (65.29 and 76.49 cycles a block,
unflagged latency 32 cycles), and the stream throughput test gives 80.000.

=====================  ===============  ===============  ===============
class, setup at SS     placed           routed           before the slice, routed
=====================  ===============  ===============  ===============
port                   +87.9 ps         +64.1 ps         +33.2 ps
rf_write               +37.5 ps         +40.9 ps         +44.5 ps
sad                    +33.9 ps         +34.2 ps         +30.9 ps
control                +46.5 ps         +70.9 ps         +59.6 ps
=====================  ===============  ===============  ===============

The routed layout gave +31.4 ps / +7.7 ps in the flow, 5.4% SLVT, and
sign-off's slack of it +48.1 ps setup and +6.2 ps hold, 64.30 mW and
``leakage_power_mw`` 1.3540. The recovery swapped it to 4,997 LVT, 412 SLVT
and 24,186 RVT cells, and ``make compare-endpoints`` and ``make leakage``
passed:

.. code-block:: text

   func setup at SS: slack below the 25 ps guard summed 0.00 ps before, 0.00 ps after
   func hold at FF: slack below the 10 ps guard summed 67.40 ps before, 6.19 ps after
   CHECK PASS compare_endpoints
   TT            53.449 uW      18.376 uW         0.344     1289.000 uW     1289.000 uW
   SS           456.469 uW     175.736 uW         0.385     1289.000 uW     1289.000 uW
   CHECK PASS leakage

Cell leakage by ``make leakage`` (the kit's Liberty figures, macros aside),
beside the earlier releases:

=======================================  ============  =============
layout                                   TT            SS, 100 C
=======================================  ============  =============
release 1.0                              39.68 uW      371.7 uW
release 1.1, after its ECO               10.75 uW      111.8 uW
grade, routed, before the recovery       53.45 uW      456.5 uW
grade, hand-off, after the recovery      18.38 uW      175.7 uW
=======================================  ============  =============

The grade leaks 1.7 times release 1.1's cells at TT, from its 4,997 LVT and
412 SLVT cells (release 1.1: 2,776 and 192) and 264 more flops, but less than
half of release 1.0's at TT and SS.

The recovery's goals in the grade's configuration follow from sign-off's
figures of the routed layout: ``leakage_power_mw`` at most 1.289 mW of macros
plus half of the cells' 0.0650 mW, 1.3215, and ``power_mw`` at most 64.30.

Sign-off of the grade
---------------------

Sign-off runs 17 and 18, on the layout of commit 5991bd1 (the RTL of 8db3708
with the slice), both with ``--record``:

.. code-block:: text

   SIGNOFF PASS cheddar_occ_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=63.915 period_ns=0.8 setup_slack_ns=0.03166 hold_slack_ns=0.008331
   SIGNOFF PASS cheddar_occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=57.407 period_ns=0.89285 setup_slack_ns=0.12451 hold_slack_ns=0.008331

==============================  ==========================  ======================
figure                          1.25 GHz configuration      1.12 GHz configuration
==============================  ==========================  ======================
setup at SS / hold at FF        +31.7 / +8.3 ps             +124.5 / +8.3 ps
static drop VDD / VSS           2.18% / 1.97%               1.96% / 1.77%
power on the workload           63.9 mW                     57.4 mW
``leakage_power_mw`` at TT      1.3093 (goal 1.3215)        1.3093
frozen against routed layout    23 of 23, 24,457 resized    \-
mutants, all / control          93.3% / 85.0%               93.3% / 85.0%
==============================  ==========================  ======================

``make compare-endpoints-signoff`` on sign-off's timing of the routed layout
(slack and power run) and of the hand-off layout passed, with no setup
endpoint below its target and hold below the guard summed 48.08 ps before
and 12.29 ps after. The project's checks passed on the hand-off layout
(insertion 271.2 ps and skew 32.4 ps at SS, SLVT 1.4%, every chain shifts,
region 7.6% of the core), ``make views`` and ``make check-views`` passed
(setup from the views' SDC 31.2 ps against sign-off's 31.7 ps), and ``make
check-abstract`` found 300 pins and 445 shapes as in release 1.1's table.

Not run: a flat timing of the block in a chip. The crossing's unit bench,
stale since the TRUST register was added, was brought up to the register map
afterwards and passes at both periods (run record "Checks", ``make
cfg-unit``).
