Leakage ECO
===========

Release 1.0 has no RVT cell: its routed netlist holds 27,685 LVT and 447 SLVT
cells. The ECO of release 1.1 swaps cells of that routed database to a slower
twin of the same footprint, slack permitting, and changes nothing else. Its
method, targets and guard bands are in the plan ("Leakage recovery"). ``make
eco`` runs it (``eco/vt_swap.tcl``) on ``build/pnr/12_final.odb`` with the
release SPEF and writes ``build/eco``, and ``make signoff`` runs sign-off on
both layouts, each with its own configuration.

Runs
----

The first ECO run offered every cell once, with a swap allowed half of a cell's
slack above the 25 ps guard, and repeated that until no batch kept a swap. It
took 21,537 cells to RVT and left 6,268 LVT and 281 SLVT. Its sign-off run
(``--only frozen,slack,clocks,electrical``) passed, with setup +35.7 ps at SS
and hold +8.1 ps at FF, so swaps were left on the table: the half-share rule
refuses a cell unless its slack above the guard is twice its twin's extra
delay.

The second run had four rounds. The first two let a swap use half and then
all of a cell's room above the guard, the third offers the SLVT cells that
could not go to RVT their LVT twin, and the fourth offers the rest to RVT once
more. It took 24,586 cells to RVT, and the whole sign-off run of its layout
passed and was recorded (sign-off run 12: setup +34.0 ps, hold +8.1 ps,
``leakage_power_mw`` 1.3016). Of the 3,162 cells it left, most had 20 to 70 ps
through some pin, and the tables' mean delay of an RVT twin (about 30% over
LVT at SS) overstates what a lightly loaded cell adds. The third run, the one
kept, adds three rounds that let a swap use three and six times a cell's room,
so that the timer and the take-backs decide:

=====  ======  ============  =================  ==========
round  share   SLVT offered  candidates tried   swaps kept
=====  ======  ============  =================  ==========
1      0.5     RVT           21,631             21,515
2      1.0     RVT           3,773              2,955
3      1.0     LVT           486                166
4      1.0     RVT           269                13
5      3.0     RVT           2,202              489
6      3.0     LVT           1,590              74
7      6.0     RVT           2,008              23
=====  ======  ============  =================  ==========

Batches of 2,000 took back 6,724 swaps in all: 6,645 for setup (3,788
combinational, 2,801 flops, 56 hold buffers), 73 for hold (64 flops, 8
combinational, 1 hold buffer) and 6 for slew. In 160 cases (156 of them setup)
no swap of the batch lay on the failing endpoint's worst path or its nets.
There the change came through a clock leaf, where a swapped flop's clock pin
(0.448 fF against 0.462 fF for SDFHx1) moves the leaf's delay for the path's
own flops, and the batch's cells on the nets of the path's cells went back.
The run takes 52 s and the ECO's GDS another 40 s.

================  =============  ===============  ======  ========  ========
class             swaps          LVT to RVT       SLVT     SLVT      cells
                                                  to RVT   to LVT    left
================  =============  ===============  ======  ========  ========
combinational     17,740         17,488           182     70        1,479
flops             4,926          4,926            0       0         1,090
hold buffers      2,569          2,566            2       1         15
clock tree        0              kept                               338
================  =============  ===============  ======  ========  ========

The layout now has 2,776 LVT, 192 SLVT and 25,164 RVT cells of 28,132.

Leakage
-------

``make leakage`` sums each cell's leakage from the corner's Liberty in the
timer (the macros' typical view gives 1,289 uW at both corners, an estimate):

=====================  ==========  ==========  ==========  ==========
cells, uW              TT before   TT after    SS before   SS after
=====================  ==========  ==========  ==========  ==========
LVT                    35.497      5.911       346.083     58.719
SLVT                   4.182       1.735       25.622      10.640
RVT                    0           3.101       0           42.429
all cells              39.679      10.747      371.705     111.788
after over before                  0.271                   0.301
=====================  ==========  ==========  ==========  ==========

By class at TT the flops fell from 16.83 to 4.60 uW and the other logic from
18.98 to 4.20 uW. The 338 clock tree cells keep their 1.72 uW (17.99 uW at SS),
now 16% of what is left.

Sign-off of the ECO's layout in the release run gives ``leakage_power_mw``
1.3005 against the goal of 1.3106 (the macros' 1.289 mW and half of the cells'
0.0432 mW), so the cells leak 0.0115 mW at TT, 27% of release 1.0's. Total
power fell from 56.73 to 56.36 mW: internal power by 0.29 mW, switching by
0.05 mW and leakage by 0.03 mW.

Endpoints
---------

``make compare-endpoints`` times both layouts with each one's extracted
parasitics, one corner a session, in both modes:

==================  =========  =============  ============  ======  ===========  =====================
mode, check         endpoints  worst before   worst after   fell    largest      slack below the guard,
                                                                    fall         before / after
==================  =========  =============  ============  ======  ===========  =====================
func setup at SS    12,893     +33.97 ps      +25.06 ps     12,529  217.46 ps    0 / 0 ps
func hold at FF     12,893     +8.18 ps       +9.37 ps      487     1.68 ps      6.14 / 0.63 ps
shift setup at SS   12,892     +3,857.3 ps    +3,831.9 ps   12,529  217.46 ps    0 / 0 ps
shift hold at FF    12,892     +8.65 ps       +9.37 ps      487     1.68 ps      4.32 / 0.63 ps
==================  =========  =============  ============  ======  ===========  =====================

Every endpoint keeps its target, and the slack below the guard fell, since
the slower cells lift hold at the flops whose release hold was under 10 ps.
The worst setup endpoints now sit just above the guard.

Sign-off's own timing reads the same endpoints differently, since its
extraction differs from the layout tool's (R38 in the design review). On the
four-round layout, sign-off read setup at SS 4.3 ps better than the ECO's own
timing on the median, from 5.2 ps worse (an SRAM data pin) to 34.1 ps better,
and hold at FF 0.5 ps worse on the median, 10.1 ps worse at most (another SRAM
data pin). ``make compare-endpoints-signoff`` therefore holds the same targets
against sign-off's own figures of both layouts, read from the two whole runs of
the release (run record "Release 1.1"), and every endpoint meets its target
there too: worst setup +32.11 ps, worst hold +8.41 ps, and the slack below the
hold guard summed from 10.18 ps down to 2.53 ps.

Where the swaps did not go
--------------------------

Of the 2,584 cells that could still take a slower twin, 1,479 are
combinational and 1,090 flops, nearly all with 20 to 70 ps of slack through
some pin, less than their twin's extra delay above the guard. 603 of the flops
are in the register file, whose entries are written by the paths that the
64-bit format made the longest (run record "Register file"), and they form the
LVT block in the middle of the second picture below. Of the flops left, 774 are held by
their own data input, 220 by the scan enable, 63 by the paths they launch from
the clock pin and 33 by their output. The scan enable counts because the ECO
times it free with the layout flow's 400 ps budget, so that its arcs in the
timing models keep their margin. The clock tree's 338 cells were never offered.

``make vt-picture`` draws each layout by flavour from its DEF: LVT blue, SLVT
orange, RVT green, fill and taps grey, and the macros outlined. Release 1.0
comes first, release 1.1 below it.

.. image:: vt_release.png
   :alt: release 1.0 placement by threshold voltage

.. image:: vt_eco.png
   :alt: release 1.1 placement by threshold voltage

Sign-off
--------

The ECO's configuration (``signoff/cheddar_occ_eco.toml``) includes the same
locked limits and block settings as release 1.0, a ``[frozen]`` table against
the release's routed DEF with ``logic``, ``placement``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` kept and every wire and via from
M1 to M9 unchanged, and goals on leakage and total power. The four-round
layout's whole run passed and was recorded in ``runs/signoff.csv`` (sign-off
run 12), and the seven-round layout's passed in the release run (run record
"Release 1.1"):

.. code-block:: text

   PASS  frozen       23 of 23 items passed, 293 s
   PASS  slack        36 of 36 items passed, 243 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1470 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cheddar_occ-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks passed on the ECO's layout (``make checks-eco``): clock
insertion 277.1 ps and skew 35.0 ps at SS, against 277.1 and 34.9 ps in the
release (``hclk`` 79.9 ps
against 80.1 ps, since the RVT flops' clock pins load the leaves a little
less), SLVT 0.7%, every chain shifting, and the floorplan, region and feed
points unchanged.

Views
-----

``make views`` now builds the views of the ECO's layout, whose Liberty models
carry its leakage. On the four-round layout their first check failed twice.
The check's timer read only the LVT and SLVT libraries, so the RVT cells linked
as black boxes and hid their paths (50.9 ps against sign-off's 34.0 ps); it now
reads every flavour and fails on a black box. With every library, the views'
SPEF from the layout tool's extraction gave 26.5 ps, 7.5 ps beyond the check's
5 ps. The layout tool's extraction carries 38.45 pF of wire capacitance on this
layout, sign-off's 35.06 pF with the same rules, so the views' SPEF now comes
from OpenROAD's extraction, and the check passed at 38.9 ps against 34.0 ps;
the 4.9 ps lay in the port path from ``res_ready``, whose budget the
standalone constraints carry as a number counted from the layout tool's mean
clock arrival. The model writer also leaves out leakage, so ``flow/views.tcl``
now adds the block's own to each model, and the check fails on a model without
it. On the seven-round layout of the release the check passed at 34.7 ps
against sign-off's 32.1 ps, with 1,299.7 uW of leakage in the TT model.

``make scan-capture`` on the ECO's layout gives the scan enable 184.9 ps of
setup and 156.9 ps of hold on ``clk`` at SS (149.0 and 165.7 ps in the
release), since many of its buffers are now RVT; the integration notes give
both.

``make compare-endpoints-signoff`` reads the two sign-off runs that ``make
signoff`` has just made. For release 1.1 it ran on its own after the release
run, and the release run now includes it. Not covered: the SRAM's leakage and
timing rest on its typical view.
