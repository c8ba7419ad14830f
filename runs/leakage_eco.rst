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

The second run, the one kept, has four rounds. The first two let a swap use
half and then all of a cell's room above the guard, the third offers the SLVT
cells that could not go to RVT their LVT twin, and the fourth offers the rest to
RVT once more:

=====  ======  ============  =================  ==========
round  share   SLVT offered  candidates tried   swaps kept
=====  ======  ============  =================  ==========
1      0.5     RVT           21,631             21,515
2      1.0     RVT           3,773              2,955
3      1.0     LVT           486                166
4      1.0     RVT           269                13
=====  ======  ============  =================  ==========

Batches of 2,000 took back 1,510 swaps in all: 1,441 for setup (1,046
combinational, 363 flops, 32 hold buffers), 66 for hold (57 flops, 8
combinational, 1 hold buffer) and 3 for slew. In 115 cases (111 of them
setup) no swap of the batch lay on the failing endpoint's worst path or its
nets. There the change
came through a clock leaf, where a swapped flop's clock pin (0.448 fF against
0.462 fF for SDFHx1) moves the leaf's delay for the path's own flops, and the
batch's cells on the nets of the path's cells went back. The run takes 20 s and
the ECO's GDS another 40 s.

================  =============  ===============  ======  ========  ========
class             swaps          LVT to RVT       SLVT     SLVT      cells
                                                  to RVT   to LVT    left
================  =============  ===============  ======  ========  ========
combinational     17,526         17,282           182     62        1,685
flops             4,554          4,554            0       0         1,462
hold buffers      2,569          2,566            2       1         15
clock tree        0              kept                               338
================  =============  ===============  ======  ========  ========

The layout now has 3,346 LVT, 200 SLVT and 24,586 RVT cells of 28,132.

Leakage
-------

``make leakage`` sums each cell's leakage from the corner's Liberty in the
timer (the macros' typical view gives 1,289 uW at both corners, an estimate):

=====================  ==========  ==========  ==========  ==========
cells, uW              TT before   TT after    SS before   SS after
=====================  ==========  ==========  ==========  ==========
LVT                    35.497      7.067       346.083     69.947
SLVT                   4.182       1.833       25.622      11.215
RVT                    0           2.980       0           40.771
all cells              39.679      11.880      371.705     121.933
after over before                  0.299                   0.328
=====================  ==========  ==========  ==========  ==========

By class at TT the flops fell from 16.83 to 5.52 uW and the other logic from
18.98 to 4.41 uW. The 338 clock tree cells keep their 1.72 uW (17.99 uW at SS),
now 14% of what is left.

Sign-off of the ECO's layout gives ``leakage_power_mw`` 1.3016 against the goal
of 1.3106 (the macros' 1.289 mW and half of the cells' 0.0432 mW), so the cells
leak 0.0126 mW at TT, 29% of release 1.0's. Total power fell from 56.73 to
56.38 mW: internal power by 0.27 mW, switching by 0.05 mW and leakage by
0.03 mW.

Endpoints
---------

``make compare-endpoints`` times both layouts with each one's extracted
parasitics, one corner a session, in both modes:

==================  =========  =============  ============  ======  ===========  =====================
mode, check         endpoints  worst before   worst after   fell    largest      slack below the guard,
                                                                    fall         before / after
==================  =========  =============  ============  ======  ===========  =====================
func setup at SS    12,893     +33.97 ps      +25.53 ps     12,292  217.11 ps    0 / 0 ps
func hold at FF     12,893     +8.18 ps       +8.64 ps      756     1.68 ps      6.14 / 2.00 ps
shift setup at SS   12,892     +3,857.3 ps    +3,831.7 ps   12,294  217.11 ps    0 / 0 ps
shift hold at FF    12,892     +8.65 ps       +8.64 ps      756     1.68 ps      4.32 / 2.00 ps
==================  =========  =============  ============  ======  ===========  =====================

Every endpoint keeps its target, and the slack below the guard fell, since
the slower cells lift hold at the flops whose release hold was under 10 ps.
The worst setup endpoints now sit just above the guard
(``u_cand_rf.g_entry[13].value[23]`` at +25.53 ps, +93.37 ps in the release).

Sign-off's own timing of the ECO's layout reads the same endpoints
differently, since its extraction differs from the layout tool's (R38 in the
design review). Endpoint by endpoint, sign-off reads setup at SS 4.3 ps
better on the median, from 5.2 ps worse (an SRAM data pin) to 34.1 ps better,
and hold at FF 0.5 ps worse on the median, 10.1 ps worse at most (another SRAM
data pin). Its worst figures, +34.0 ps of setup and +8.1 ps of hold, lie above
both guard targets.

Where the swaps did not go
--------------------------

Of the 3,162 cells that could still take a slower twin, 1,685 are
combinational and 1,462 flops, nearly all with 20 to 70 ps of slack through
some pin, less than their twin's extra delay above the guard. 661 of the flops
are in the register file, whose entries are written by the paths that the
64-bit format made the longest (run record "Register file"), and they form the
LVT block in the middle of the picture. Of the flops left, 876 are held by
their own data input, 481 by the scan enable, 68 by the paths they launch from
the clock pin and 37 by their output. The scan enable counts because the ECO
times it free with the layout flow's 400 ps budget, so that its arcs in the
timing models keep their margin. The clock tree's 338 cells were never offered.

.. image:: vt_release.png

.. image:: vt_eco.png

Sign-off
--------

The ECO's configuration (``signoff/cheddar_occ_eco.toml``) includes the same
locked limits and block settings as release 1.0, a ``[frozen]`` table against
the release's routed DEF with ``logic``, ``placement``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` kept and every wire and via from
M1 to M9 unchanged, and goals on leakage and total power. Its whole run on the
development build passed and was recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       23 of 23 items passed, 308 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 397 s
   PASS  ir           2 of 2 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1515 s
   SIGNOFF PASS cheddar_occ-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks passed on the ECO's layout (``make checks-eco``): clock
insertion 277.1 ps and skew 34.9 ps at SS, as in the release (``hclk`` 79.9 ps
against 80.1 ps, since the RVT flops' clock pins load the leaves a little
less), SLVT 0.7%, every chain shifting, and the floorplan, region and feed
points unchanged.

Views
-----

``make views`` now builds the views of the ECO's layout, whose Liberty models
carry its leakage. Their first check failed twice. The check's timer read only
the LVT and SLVT libraries, so the RVT cells linked as black boxes and hid their
paths (50.9 ps against sign-off's 34.0 ps); it now reads every flavour and fails
on a black box. With every library, the views' SPEF from the layout tool's
extraction gave 26.5 ps, 7.5 ps beyond the check's 5 ps. The layout tool's
extraction carries 38.45 pF of wire capacitance on this layout, sign-off's
35.06 pF with the same rules, so the views' SPEF now comes from OpenROAD's
extraction, and the check passed at 38.9 ps against 34.0 ps. The remaining 4.9
ps lie in the port path from ``res_ready``, whose budget the standalone
constraints carry as a number counted from the layout tool's mean clock
arrival.

``make scan-capture`` on the ECO's layout gives the scan enable 181.0 ps of
setup and 156.7 ps of hold on ``clk`` at SS (149.0 and 165.7 ps in the
release), since many of its buffers are now RVT; the integration notes give
both.

Not covered: the ECO's endpoint targets rest on the layout tool's timing and
extraction, and sign-off's per-endpoint figures were compared with them on the
ECO's layout only. The SRAM's leakage and timing rest on its typical view.
