Own checks
==========

Sign-off measures timing, layout, power and the bench, but not every target of
the block. Our own short scripts cover the rest: scan shift through every chain,
unknown control outputs after reset, clock insertion and skew against the plan's
budget, the SLVT share, the register file region and the sign-off feed points.
The floorplan check (utilisation, outline, keep-outs, pin sides, macro
orientation, chains and routing layers) is one of them and runs in CI as before.

Each script prints one line per figure, a ``FAULT`` line for each miss and a
last line ``CHECK PASS name`` or ``CHECK FAIL name: reason``, and exits 1 on a
failure. A missing file, tool or report line, a line it cannot parse or a
time-out is a failure too. ``make checks`` runs them all and names those that
failed, and ``make check-scan``, ``check-reset``, ``check-clock``,
``check-slvt``, ``check-region``, ``check-feeds`` and ``check-floorplan`` run
one each. The targets are in ``scripts/checks.mk``, a fragment for the
Makefile. They never start a stage of the flow. The layout checks read a DEF
and a netlist that the flow's own write steps make of the newest stage database
in ``build/pnr``, and they fail where that stage lacks what they judge. The logs
are in ``build/checks``.

What each check reads
---------------------

=================  ====================================================  ==================================================
check              reads                                                 passes when
=================  ====================================================  ==================================================
floorplan          floorplan DEF, newest stage DEF, chain list,          as before, and now ends with the CHECK line
                   flow settings
scan               netlist of the newest stage, chain list               every chain's first bit leaves after exactly its
                                                                         length, inverted when the length is odd, and the
                                                                         next 64 bits follow it
reset              RTL and the synthesized netlist                       no control output is unknown at any of 1500
                                                                         ``clk`` or 600 ``hclk`` edges after reset, nor
                                                                         ``hrdata`` after any of 12 reads
clock              newest stage DEF, functional constraints              at SS, FF and TT, every register and macro clock
                                                                         pin of ``clk`` and ``hclk`` within 350 ps of
                                                                         insertion and 80 ps of skew
slvt               newest stage DEF                                      at most 25% of standard cells are SLVT
region             newest stage DEF, flow settings                       every ``u_cand_rf`` instance in one region under
                                                                         15% of the core, within 10 um of the SAD lanes
feeds              ``[power]`` sources of the sign-off                   a 50 um array per rail on M9, VSS half a pitch
                   configuration, newest stage DEF                       from VDD on both axes, each point on the nearest
                                                                         M9 strap of its net
=================  ====================================================  ==================================================

Method
------

- Scan shift runs the netlist in the four-state simulator in the shift mode
  (``scan_en`` and ``scan_mode`` at 1, both clock pins on one 100 MHz tester
  clock) from an all-unknown start. Each chain gets its own pseudo-random
  pattern, so a chain that reads another's input fails. ASAP7's SDFH has only
  QN, so every stage inverts. The netlist's write step drops the ``scan_out``
  ports, and the testbench reads the nets that the port buffers drive.
- The kit has Verilog models of its RVT cells only. The scripts copy them under
  ``build/checks`` with the names of the L and SL flavours, and use our own
  models of the clock gate and the SRAM from ``tb/models``.
- The reset check releases ``rst_n`` between clock edges and ``hresetn`` on an
  ``hclk`` edge, with fill beats and vectors offered from the first cycle and
  ``res_ready`` high, so results flow during the checked window. Each register
  is read in four rounds, the first starting in the first ``hclk`` cycle after
  reset. Outputs are sampled half a cycle before each rising edge.
- The clock check runs one timer for each corner, with that corner's libraries
  and the functional constraints, clocks propagated and wires estimated from
  placement (or a SPEF given as ``CHECK_SPEF``). Insertion is the latest rising
  arrival, with the constraints' 5% derates, at any register or macro clock
  pin. Skew is the spread of those arrivals over all pins of the clock. A clock
  whose pins are reached from its port through no buffer has no tree, and the
  check says so in place of judging its figures.
- The SLVT share counts standard cells. Macros, taps, endcaps, fill and decaps
  are left out. This is the count of the flow's stage summaries.
- "Beside the SAD lanes" is taken as at most 10 um between the region and the
  box that holds the middle 90% of the lane cells (``u_lane_bi``,
  ``u_lane_ea``, ``u_lane_la``) along each axis.
- The feed point array has a free origin. Along the straps each point must sit
  on the array exactly. Across them the point moves from its array position to
  the nearest M9 strap of its net, as the configuration says, and the check
  searches the origin in 10 nm steps for one that gives exactly the listed
  points over the core.

Figures on the current build
----------------------------

The build is the RTL at 9641a2b through detailed placement (``6_detail_place``,
the newest stage). We ran ``make -f Makefile -f scripts/checks.mk checks``,
which took 45 s on at most 4 threads.

=========  ======  ===========================================================================
check      result  figures
=========  ======  ===========================================================================
floorplan  pass    core 157.73 x 121.50 um, 1.30:1, 52.9% at the floorplan, 55.7% placed
scan       pass    chains 0 to 6 on ``clk`` of 704 and 703 flops, chain 7 on ``hclk`` of 162,
                   each first bit out after exactly its length, 64 of 64 bits right
reset      pass    RTL and netlist: 0 unknowns at 1500 ``clk`` and 600 ``hclk`` edges,
                   ``hrdata`` known in 12 of 12 reads, 18 results taken in the window
clock      fail    no clock tree is built (4932 ``clk`` and 162 ``hclk`` pins fed from the
                   ports with no buffer)
slvt       pass    383 of 21,933 standard cells, 1.7%
region     fail    the DEF has no region; the ``u_cand_rf`` instances (608) span
                   29.4 x 29.4 um, 4.5% of the core, 31.4 um from the SAD lanes
feeds      pass    6 VDD and 6 VSS points, VDD origin (24.36, 25.00) um, largest shift to a
                   strap 7.00 um (VDD) and 8.00 um (VSS)
=========  ======  ===========================================================================

The clock and region failures stand until the flow's clock tree and register
file region reach a stage database. Until then we ran the clock check on a
tree of our own: the stock tree builder (BUFx4 and BUFx8, sink clustering) on a
copy of the placed DEF, never committed. It gave:

=====  ======  =============  ========
clock  corner  insertion, ps  skew, ps
=====  ======  =============  ========
clk    SS      557.6          110.8
clk    FF      355.6          78.2
clk    TT      428.9          89.5
hclk   SS      107.8          3.8
hclk   FF      61.0           4.0
hclk   TT      77.9           3.7
=====  ======  =============  ========

The latest ``clk`` pin in every corner was a window macro's clock pin
(``u_window_f1.u_even.u_macro/clk``). These figures are of that scratch tree,
not of the flow's, and only show that the check reads a real tree.

Bad inputs
----------

``make checks-bad`` builds each broken input from the current build with the
scripts in ``tests/cases/checks`` and requires its check to fail for the stated
reason. ``CLOCK_TREE_DEF`` names a DEF with a built tree for the clock case. We
ran it with the scratch tree above, and every check failed as it should:

=========  ===============================================  ================================================================
check      bad input                                        last line
=========  ===============================================  ================================================================
scan       flop 100 of chain 3 takes its scan input from    ``CHECK FAIL scan_shift: chain 3: the first bit came out after
           flop 98, skipping one                            702 shifts, not 703 (and 1 more)``
reset      ``u_ahb_regs.hresp`` flop of the synthesized     ``CHECK FAIL reset_unknown: netlist: hresp is unknown at 600
           netlist takes its own value back                 hclk edges after reset, first at edge 1``
clock      ``u_ahb_regs.hresp`` clock pin behind eight      ``hclk at SS: skew 156.5 ps``, against 3.8 ps without them;
           more BUFx2 buffers                               ``CHECK FAIL clock_tree`` (and 7 more)
slvt       LVT logic cells swapped to SLVT up to 30%        ``CHECK FAIL slvt_share: 30.0% of the standard cells are SLVT
                                                            (6580 of 21933)``
region     a region east of the lanes holding all           ``CHECK FAIL register_file_region: 1 register file instances lie
           608 instances but one, moved to (10, 10) um      outside region register_file, such as
                                                            u_cand_rf.g_entry[0].u_gate.u_icg at (10.00, 10.00)``
feeds      ``feed_off_grid.toml``: one VDD point 5 um       ``CHECK FAIL feed_points: VDD feed point (74.56, 80.0) is 5.00
           north of the array                               um off the array along the straps``
=========  ===============================================  ================================================================

The same region input with no instance left outside passes (2.3% of the core,
1.3 um from the lanes). A VDD point moved to another VDD strap at the right
height fails too, since that strap is not the nearest to its array position
(``VDD feed point (52.96, 75.0) is off the array``).

Not checked
-----------

- The clock tree and region of the flow itself, which no stage has yet.
- Clock figures on extracted wires: no stage writes a SPEF yet.
- Scan capture and the shift mode's timing. The scan check runs without delays.
- The reset check covers the control outputs and ``hrdata`` only. The
  synthesis log warns that some clock gate enables (``u_anchor.g_slot[0]``
  and 33 more) can stay unknown from power-up, which no output showed in the
  1500 cycles checked.
- The reset check runs the synthesized netlist, not the stitched one.

ECO checks
----------

The leakage ECO swaps cells of the routed release to a slower flavour of the same
footprint (LVT or SLVT to RVT, SLVT to LVT), flops included, and moves, adds or
removes nothing. Three targets in ``scripts/eco.mk`` set a layout against the
release. ``RELEASE_DIR`` and ``ECO_DIR`` (``build/pnr`` and ``build/eco``) name
the two layouts, and ``RELEASE_ODB``, ``RELEASE_SPEF``, ``ECO_ODB`` and so on
name single files, so any two layouts can be compared. The guard bands are in
``eco/settings.tcl``. The lists and logs go to ``build/eco_checks``, and the
verdicts to ``build/checks`` as for the other checks.

=====================  ==============================================  ==============================================
target                 reads                                           passes when
=====================  ==============================================  ==============================================
``compare-endpoints``  database and SPEF of each layout, the ``func``  at every endpoint, the ECO's setup slack at SS
                       and ``shift`` constraints, the guard bands      and hold slack at FF are each at least the
                                                                       lower of the release slack and the guard (25 ps
                                                                       and 10 ps), in both modes, and the slack below
                                                                       the guard, summed over the endpoints, does not
                                                                       grow
``leakage``            database of each layout, the ``func``           every cell has a Liberty cell and the cells'
                       constraints                                     leakage sums to more than zero, at TT and SS;
                                                                       prints a table a layout and corner and the
                                                                       ratio after over before
``vt-picture``         DEF of each layout in ``VT_LAYOUTS``            draws ``runs/vt_release.png`` and
                                                                       ``runs/vt_eco.png``, one colour a flavour
=====================  ==============================================  ==============================================

- Each timer session reads the LVT, SLVT and RVT libraries of one corner, flops
  included, then the database, its SPEF and the mode's constraints as sign-off
  reads them: clocks propagated, the tree marked as built before the
  constraints, so that the port delays count from the mean clock arrival, and
  ``scan_en`` and ``scan_mode`` held as the mode states. The flow's own
  ``read_constraints`` frees ``scan_en`` and is not used here.
- Every endpoint of the timer is listed, output ports and macro pins included.
  An endpoint with no constrained path keeps ``INF``. The comparison fails on
  an endpoint missing from either side, a line it cannot parse, or a list whose
  count differs from the timer's. Slack within 0.05 ps of its
  target passes, since the lists carry the timer's rounding.
- The eight sessions (two layouts, two modes, two corners) are independent, so
  ``make -j`` runs them side by side. A layout's sessions run again only when
  the name or content of its database or SPEF changes.
- Leakage comes from the timer's power analysis with the corner's Liberty. The
  ASAP7 cells describe leakage by input state, which the timer weights with its
  default state probabilities under the ``func`` constraints. The clock tree is
  what the clock check walks from ``clk`` and ``hclk`` (buffers, inverters and
  clock gates), hold buffers are the instances named ``hold`` and a number, and
  flops are the other sequential cells. Taps, endcaps and fill have no Liberty
  cell in the kit and are only counted. The SRAM has one typical view, so its
  128.9 uW a macro is the same at every corner and is an estimate.
- The picture draws every row exactly two pixels high (7.4 pixels a micron) and
  is kept as an 8-bit PNG of about 41 kB.

Release against a copy of itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We copied the release database and its SPEF to ``build/copy`` (as
``12_final.odb`` and ``12_final.spef``) and ran ``make -j2 compare-endpoints
ECO_DIR=build/copy``. From empty lists the eight sessions took 16 s at two
threads each. It passed:

.. code-block:: text

   guards: setup 25 ps at SS, hold 10 ps at FF, tolerance 0.05 ps
   func setup at SS: 12893 endpoints, worst +33.97 ps before and +33.97 ps after, 0 fell
   func setup at SS: slack below the 25 ps guard summed 0.00 ps before, 0.00 ps after
     u_fill.inner_columns[3]$_SDFFE_PP0P_/D: +33.97 ps against +25.00 ps (release +33.97 ps)
   func hold at FF: 12893 endpoints, worst +8.18 ps before and +8.18 ps after, 0 fell
   func hold at FF: slack below the 10 ps guard summed 6.14 ps before, 6.14 ps after
     u_ahb_regs.t_side[9]$_SDFFE_PP1P_/D: +8.18 ps against +8.18 ps (release +8.18 ps)
   shift setup at SS: 12892 endpoints, worst +3857.26 ps before and +3857.26 ps after, 0 fell
   shift setup at SS: slack below the 25 ps guard summed 0.00 ps before, 0.00 ps after
   shift hold at FF: 12892 endpoints, worst +8.65 ps before and +8.65 ps after, 0 fell
   shift hold at FF: slack below the 10 ps guard summed 4.32 ps before, 4.32 ps after
     u_cand_rf.g_entry[9].value[39]$_DFF_P_/SI: +8.65 ps against +8.65 ps (release +8.65 ps)
   CHECK PASS compare_endpoints

The log lists the five endpoints nearest their targets under each mode and
check, and only the first is kept here (none for shift setup). The worst figures differ from
sign-off's on the same release:

===========================  ================  ============
figure                       these sessions    sign-off
===========================  ================  ============
``func`` setup at SS         +33.97 ps         +35.9 ps
``func`` hold at FF          +8.18 ps          +7.0 ps
``shift`` setup at SS        +3,857.3 ps       +3,861 ps
``shift`` hold at FF         +8.65 ps          +8.1 ps
===========================  ================  ============

The views check found +34.0 ps at SS on this database too (run record
"Release 1.0"), so the gap lies between the project's timing sessions and
sign-off's. It comes from the parasitics: the layout tool's extraction, which
these sessions read, carries 38.45 pF of wire capacitance on this layout, and
sign-off's extraction with the same rules 35.06 pF (design review, R38). Note
that sign-off sees 1.2 ps less hold in ``func`` than these sessions. Both layouts are
read the same way, so the comparison holds each endpoint against its own
release figure, and sign-off's run on the ECO stays the judge of its slack.

Bad input: one cell of the worst path made RVT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j2 compare-endpoints-bad`` builds the bad layout with
``tests/cases/eco/rvt_on_worst_path.tcl``. On the release timed in ``func`` at
SS it takes the worst setup path, tries each logic cell of it as its RVT twin,
keeps the swap that costs the endpoint most, and writes the database. The
layout keeps the release SPEF, since no wire changes. The script swapped
``_39768_`` (``OR3x2_ASAP7_75t_SL`` to ``OR3x2_ASAP7_75t_R``), which took
``u_fill.inner_columns[3]`` from +33.97 ps to +6.99 ps. The target requires the
comparison to fail with a ``func`` setup fault, and it did, in 14 s (the lists
of nearest endpoints are cut short here):

.. code-block:: text

   guards: setup 25 ps at SS, hold 10 ps at FF, tolerance 0.05 ps
   func setup at SS: 12893 endpoints, worst +33.97 ps before and +6.99 ps after, 4 fell, largest fall 28.35 ps at u_fill.inner_columns[1]$_SDFFE_PP0P_/D
   func setup at SS: slack below the 25 ps guard summed 0.00 ps before, 28.07 ps after
     u_fill.inner_columns[3]$_SDFFE_PP0P_/D: +6.99 ps against +25.00 ps (release +33.97 ps)
     u_fill.inner_columns[4]$_SDFFE_PP0P_/D: +14.93 ps against +25.00 ps (release +41.90 ps)
     u_fill.inner_columns[2]$_SDFFE_PP0P_/D: +30.51 ps against +25.00 ps (release +58.55 ps)
   func hold at FF: 12893 endpoints, worst +8.18 ps before and +8.18 ps after, 3 fell, largest fall 0.15 ps at u_fill.inner_columns[0]$_SDFFE_PP0P_/D
   func hold at FF: slack below the 10 ps guard summed 6.14 ps before, 6.14 ps after
   shift setup at SS: 12892 endpoints, worst +3857.26 ps before and +3857.26 ps after, 4 fell, largest fall 28.35 ps at u_fill.inner_columns[1]$_SDFFE_PP0P_/D
   shift hold at FF: 12892 endpoints, worst +8.65 ps before and +8.65 ps after, 3 fell, largest fall 0.15 ps at u_fill.inner_columns[0]$_SDFFE_PP0P_/D
   FAULT func setup at SS: u_fill.inner_columns[3]$_SDFFE_PP0P_/D has +6.99 ps against a target of +25.00 ps (release +33.97 ps)
   FAULT func setup at SS: u_fill.inner_columns[4]$_SDFFE_PP0P_/D has +14.93 ps against a target of +25.00 ps (release +41.90 ps)
   FAULT func setup at SS: slack below the guard grew from 0.00 ps to 28.07 ps
   CHECK FAIL compare_endpoints: func setup at SS: u_fill.inner_columns[3]$_SDFFE_PP0P_/D has +6.99 ps against a target of +25.00 ps (release +33.97 ps) (and 2 more)
   bad input compare_endpoints: failed as it should

Note that the slower cell also cost three hold endpoints up to 0.15 ps, through
the slew it drives. They stayed above the guard, so they pass. By hand we also
renamed one endpoint in a copy of a list, which failed as missing from both
sides, and put a word in place of a slack, which failed as unparsed.

``make -j2 leakage-bad`` swaps one ``INVx1_ASAP7_75t_L`` (``_24288_``) to the
kit's SRAM-flavour inverter, which has a layout and no Liberty cell
(``tests/cases/eco/unlinked_cell.tcl``). It failed as it should, in 8 s:
``CHECK FAIL leakage: ECO at TT: _24288_ (INVx1_ASAP7_75t_SRAM) has no Liberty
cell (and 1 more)``.

Leakage of the release
~~~~~~~~~~~~~~~~~~~~~~

``make -j2 leakage ECO_DIR=build/copy`` took 8 s and passed, with a ratio of
1.000 at both corners. The release's cells, in uW:

================  =========  =======  ==========  ======  =========  =======  ==========  ======
class             TT                                      SS
----------------  --------------------------------------  --------------------------------------
\                 LVT cells  uW       SLVT cells  uW      LVT cells  uW       SLVT cells  uW
================  =========  =======  ==========  ======  =========  =======  ==========  ======
flops             6,016      16.828   0           0.000   6,016      162.029  0           0.000
clock tree        338        1.722    0           0.000   338        17.989   0           0.000
hold buffers      2,580      2.132    3           0.021   2,580      20.576   3           0.135
other logic       18,751     14.815   444         4.160   18,751     145.489  444         25.487
standard cells    27,685     35.497   447         4.182   27,685     346.083  447         25.622
================  =========  =======  ==========  ======  =========  =======  ==========  ======

The cells leak 39.68 uW at TT and 371.71 uW at SS (100 C), with no RVT cell
yet, and the ten macros 1,289 uW at either corner. The 447 SLVT cells are 1.6%
of the cells but 10.5% of the leakage at TT and 6.9% at SS. The flops carry 42%
and 44%. There are 274,024 taps, endcaps and fill cells, without leakage.

``make vt-picture VT_LAYOUTS=release`` drew ``runs/vt_release.png`` in 5 s,
with the SLVT cells scattered over the core.

Left out
~~~~~~~~

- The ECO's own layout: ``build/eco`` does not exist yet, so
  ``compare-endpoints``, ``leakage`` and ``vt-picture`` with their default
  folders fail until it does.
- Timing at TT, which sign-off checks with far more margin than SS and FF.
- Whether a swapped cell is legal in its place. The check compares timing and
  leakage only, and sign-off's DRC and LVS cover the layout.
- The bad layout's script reads the RVT LEF after the database, since
  ``read_db`` replaces the cell libraries read before it. The RVT Liberty cells
  are then marked ``dont_use``, so ``replace_cell`` warns at each swap, and
  makes it.

Abstract against release 1.1
----------------------------

A faster grade of the block must take the place of release 1.1 in the chip, so
its abstract must keep release 1.1's die and pins: the same names, directions,
uses, layers and rectangles, with ``clk`` at the south-west corner.
``flow/abstract_pins.txt`` lists them. ``make abstract-table`` wrote it with
``scripts/abstract_pins.py`` from the abstract that ``make views`` built on a
clean clone of commit 309d02b (sha256 370e8a71b277). The table gives the
macro's size (165.996 x 128.79 um) and one line for each port rectangle of
each pin:

====================  ========  ==========
pins                  layers    rectangles
====================  ========  ==========
148 signal pins       M4        148
150 signal pins       M5        150
``VDD``, power        M8, M9    20, 52
``VSS``, ground       M8, M9    21, 54
====================  ========  ==========

``make check-abstract`` compares the abstract that ``LEF`` names with the
table (``build/views/cheddar_occ.lef`` unless given, built first by the views'
rules if it is missing) and writes ``build/checks/abstract.log``. It fails on a
different size, a pin missing or added, a different direction, use or layer,
and on every rectangle that is not in both, counted copy by copy. Coordinates
are compared as numbers, so ``128.79`` and ``128.790`` agree. It also fails on
a missing file, a second macro, a macro without pins and any statement of a PIN
or PORT that the table has no place for. We tried a ``SHAPE``, a ``MASK``, a
``VIA``, a port ``CLASS``, a missing ``DIRECTION``, a misnamed ``END`` and a
bad number on edited copies by hand, and each failed with its line. The
macro's ``CLASS`` and the clock pin are printed, so the log shows what was
compared.

Release 1.1 against its own table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-abstract LEF=<release 1.1 views>/cheddar_occ.lef`` passed in
0.9 s:

.. code-block:: text

   table of release 1.1's LEF abstract, commit 309d02b
   macro cheddar_occ, class BLOCK, size 165.996 x 128.79 um
   clock pin clk: INPUT SIGNAL M5 5.952 0 5.976 0.084 in the LEF
   CHECK PASS abstract: 300 pins and 445 shapes as in the table

With a ``LEF`` that does not exist and has no rule, make stopped before the
comparison (``No rule to make target``).

Bad inputs
~~~~~~~~~~

``make check-abstract-bad`` writes each bad input from the good abstract with
``tests/cases/abstract/broken_abstract.py`` into ``build/checks/bad/abstract``
and passes only if the comparison fails on that fault and no other. On release
1.1's abstract it passed in 2.9 s, and each input failed with these lines:

=============================================  ==================================================================
input                                          FAULT line
=============================================  ==================================================================
``fill_valid`` one M5 track (0.048 um) east    ``pin fill_valid moved 0.048 um east on M5: 104.4 128.706 104.424
                                               128.79 in the LEF, 104.352 128.706 104.376 128.79 in the table``
one site wider, 166.05 x 128.79 um             ``size 166.05 x 128.79 um in the LEF but 165.996 x 128.79 um in the
                                               table``
``res_valid`` on M5 in place of M4             ``pin res_valid is on M5 in the LEF but on M4 in the table``
``scan_out[7]`` left out                       ``pin scan_out[7] is in the table but not in the LEF``
no abstract                                    ``LEF abstract build/checks/bad/abstract/missing.lef is missing``
=============================================  ==================================================================

Each log ends with ``CHECK FAIL abstract:`` and the same text. Run on an
abstract that already lacked ``scan_out[7]``, the target failed at the first
input, since the comparison found two faults there.

Supply pins
~~~~~~~~~~~

- The supply pins are the grid's M8 and M9 straps. Their rectangles in the
  abstract are exactly the M8 straps and M9 pins of release 1.1's power stage
  database, so no later stage changes them.
- Each M8 strap ends at the outer edge of the last M7 or M9 strap of its net
  that crosses it (``VDD`` from 4.592 to 161.736 um, both ends on M7 straps).
  The shapes therefore follow from the core outline and the widths, pitches and
  offsets of the grid.
- We ran the grid's commands again on release 1.1's floorplan database. As it
  was, it gave the release's M7, M8 and M9 straps and M9 pins exactly. With the
  row store pair 40 um further west, the window macros 3 um lower and the row
  pieces under their new halos removed, it gave them exactly too. The macros'
  places do not move the supply pins.
- The floorplan sizes the core from the synthesized cell area, so a grade keeps
  these supply pins only with release 1.1's die.
- The abstract lists every M9 strap twice, once among the layout tool's pin
  shapes (``158.16``) and once among the straps that the views add
  (``158.160``). The views add every routing layer above M7 but the top one,
  and the kit's technology has a routing layer ``Pad`` above M9, so M9 is
  added as well as M8. The table keeps both copies, so an abstract that lists
  each strap once would fail on 53 rectangles.

Not checked
~~~~~~~~~~~

- The grade's own abstract, which has not been built yet.
- The obstruction, which the views' check holds to the pins, and the
  ``FOREIGN`` statement of the abstract. Its ``CLASS`` is printed and not
  compared.

Stream throughput
-----------------

The grade's limit of 80 cycles a block rests on the plan's count for a fully
flagged block: 16 fill beats and 64 re-search reads on the F0 or F3 window
(plan, "Block pipeline"). The bench's flagged runs use frames 20 blocks wide,
where a quarter of each band has fewer than eight candidates, so none of them
measures a long stream of blocks with full lists. The testbench in
``tests/cases/throughput`` does. It sends one whole frame of 480 x 270 blocks
at the reset register set (T_MATCH 1,024, T_SIDE 512, trust rule off), with
``fill_valid`` and ``res_ready`` held high and the next vector always offered.
It reuses the bench's frame plan, its fill stream and the reference model:

- F1 is flat, and F2 is flat within each block at one of two levels. The two
  blocks of each column pair take opposite levels in a random order, so
  covered and uncovered blocks are mixed, 64,560 of each. Each block draws
  vectors until the model gives it the label that its level allows.
- Band 0 is normal. With the trust rule off a flagged block always takes a
  candidate, so every final vector is a copy of one that a normal block kept.
  A frame flagged from block (0, 0) on would carry that block's vector
  everywhere, and every list would tie.
- F0 and F3 carry random grain, so candidates score apart. Each of the eight
  neighbours wins measured blocks (L 2,227, since it is scored last and loses
  ties, up to U 43,985).
- Every result word is compared with the model's.

Only intervals between two blocks with eight candidates count: bands 1 to 269,
columns 3 to 477, 474 intervals a band. Band 0 (three candidates at most, and
the pipeline filling) and the columns at each band's ends are left out. The
figure is the larger of the mean interval between accepted vectors and the
mean interval between taken results. The test also reads stage B's state every
cycle and splits the same spans into reads issued, cycles held for a fill beat
into the window being read, waits for the left neighbour's entry, and cycles
with no block in stage B.

``make throughput`` (``tools/throughput.mk``) runs it at 800 ps and at
892.85 ps on two threads, and passes when each run ends with ``BENCH PASS`` and
gives the figure. From an empty build folder it took 38 s (21.3 s and
16.1 s a run).

===========================================  ======================  ======================
seed 1                                       800 ps                  892.85 ps
===========================================  ======================  ======================
results checked against the model            129,600                 129,600
results, 127,506 measured intervals          10,200,480 cycles,      the same
                                             80.000 each
vectors, the same intervals                  10,189,182 cycles,      the same
                                             79.911 each
bands 1 to 269 whole, ends included          79.830                  79.830
first vector to last result                  10,338,789 cycles       10,338,792 cycles
stage B a block: issue, fill beat, left      64, 16, 0, 0            64, 16, 0, 0
neighbour, no block
``stream_cycles_per_block``                  80.000                  80.000
===========================================  ======================  ======================

The stream runs at exactly 80 cycles a block, the limit itself. Stage B never
waits: every block takes its 64 reads and 16 cycles held by the F0 or F3 beats
of the column that slot reuse lets in while it runs, with no wait for the left
neighbour and no cycle between two blocks. One lost cycle a block would fail
the test. Seeds 2 to 6 at 800 ps gave 80.000 as well. The cycle counts do not
depend on the period. Only the start moves, because the register set crosses
from ``hclk`` before the first vector is taken: 25 cycles after the core reset
at 800 ps and 22 at 892.85 ps. The frame then takes 3 cycles more from its
first vector at 892.85 ps and ends on the same cycle after the reset. At 800 ps
the whole frame takes 8.271 ms from its first vector, against 8.333 ms for one
of 120 frames a second.

Bad inputs
~~~~~~~~~~

``make throughput-bad`` runs the test twice at 800 ps and passes only if each
run fails on its own fault and nothing else. It passed in 43 s:

- ``+limit=79`` failed on the figure alone, with every result right.
- ``+model_entries=14``, a model that lists seven candidates where the design
  lists eight, failed on 124,275 results, with the figure at 80.000. The first
  differs where the design's winner is LLL, which the model leaves out.

.. code-block:: text

   stream runs at 80.000 cycles a block, over the limit of 79.0
   block (10, 1): got 1e00b024 (vx 36 vy 11 label 2 winner 7), expected 1affb037 (vx 55 vy -5 label 2 winner 6)

Not checked
~~~~~~~~~~~

- The trust rule on, other thresholds and other frame sizes. The stage B
  schedule does not depend on the records (plan, "Trusted candidates").
- A frame turn. The run ends with the frame's last result.
- The netlist. The stage B split reads the RTL's own signals.
- CI runs the test (``make ci``). With the fill port's register slice it
  gave 80.000 cycles a block again at both periods (49 s).

Crossing unit bench
-------------------

The unit bench of the register slave and the ``clk``/``hclk`` crossing drives
``occ_ahb_regs``, ``occ_cfg_cdc`` and the core reset synchronizer alone. An
AHB-Lite master sends random traffic with wait states from another slave, IDLE
and BUSY transfers, errored sizes and addresses, and reads right behind writes,
while either domain is reset at random moments, some resets shorter than a
cycle. Both clocks jitter by a few ps and ``hclk`` drifts against ``clk``, so
their edges meet at every phase. The bench runs once with the synchronizers as
written and once with a model of them that may take a change near an edge a
cycle late. It checks:

- every read against a model of the register table (reset values, listed
  fields, unlisted bits at 0), the zero-wait OKAY or the two-cycle ERROR
  response, and that an errored write changes nothing;
- PENDING right behind a write and after a quiet period, and that PENDING at 0
  means the core holds the registers' set;
- that the core takes only whole sets that the registers held, each stable for
  a ``clk`` period before its capture, and holds the registers' set once the
  handshakes are over;
- STATUS within 16 ``hclk`` cycles of the core, ``cfg_valid_c`` within 40
  ``clk`` cycles of ``rst_n`` rising, and a set in the core within 100 ``hclk``
  cycles of ``hresetn`` rising;
- that every acknowledge, in either direction, follows a capture of the word
  loaded for its request. A receiver's disarm that the sender's own reset
  caused and that arrived after the sender's idle count would fail here.

The bench had been stale since the TRUST register was added, and no target ran
it. It still took 0xC for an unmapped address and compared only the lower 50
bits of the set word. On the current RTL with seed 1 it failed 109 of 331,730
checks at 892.85 ps and 109 of 336,637 at 800 ps, every one of them "ERROR
response expected for addr c size 2". It now covers TRUST (LIMIT 0x1FFF and ENABLE 0 after reset,
writes with every unlisted bit set, errored sizes, PENDING and the read right
behind a write) and the whole 64-bit word, and takes the clock period as a
parameter. The acknowledge check and the time to a set after ``hresetn`` are
new.

``make cfg-unit`` (``tools/cfg_unit.mk``) runs it at 800 ps and 892.85 ps with
both synchronizer models and seeds 1 to 5, one run at a time, and passes when
every run passes every check and gives its figures. The 20 runs took 11 s from
an empty build folder, about 0.5 s and 340,000 checks a run, and all passed.

The table gives the worst of 23 runs a column, seeds 1 to 20 of 150 rounds and
seeds 101 to 103 of 1,500 rounds. The five seeds of ``make cfg-unit`` gave the
same figures within 0.02 ns and 0.01 cycles.

============================================  ========  ===========  =========  ===========  =====
figure                                        800 ps    800 ps,      892.85 ps  892.85 ps,   limit
                                                        late model              late model
============================================  ========  ===========  =========  ===========  =====
write to the core's held word (ns)            17.44     20.14        22.38      22.56
core status to STATUS (``hclk`` cycles)       8.37      10.08        10.15      10.94        16
``rst_n`` rising to ``cfg_valid_c`` (``clk``  20.0      22.9         22.7       23.0         40
cycles)
``hresetn`` rising to a set in the core       12.0      12.9         13.0       13.1         100
(``hclk`` cycles)
last disarm after ``hresetn``, before the     2         3            3          3            8
first request (``hclk`` cycles)
last disarm after a core reset, before the    11        11           10         10           24
first request (``clk`` cycles)
============================================  ========  ===========  =========  ===========  =====

The plan (section "Configuration and status") gives about 23 ns from a write
to the core's held word and 11.1 ``hclk`` cycles from the core's status to
STATUS, from this bench at 1.12 GHz.
At 892.85 ps we measure a little less, 22.56 ns and 10.94 cycles. At 800 ps the
figures are lower, 20.14 ns and 10.08 cycles, because the ``clk`` side of each
handshake is shorter and its flags then reach an earlier ``hclk`` edge.

Idle counts at 800 ps
~~~~~~~~~~~~~~~~~~~~~

Every acknowledge followed a capture in every run, at 800 ps as at 892.85 ps
(75,323 sets and 119,177 status words in the ten runs of ``make cfg-unit`` at
800 ps). A sender saw its receiver's last disarm at most 3 ``hclk`` cycles
after ``hresetn`` and 11 ``clk`` cycles after a core reset, well inside the
idle counts of 8 and 24.

To see the margin, the bench can shorten either count. ``+cfg_idle=N`` and
``+status_idle=N`` load the sender's idle counter in its first cycle after a
reset, with the RTL unchanged. We ran seeds 1 to 10 with both synchronizer
models at each period.

================================  =====================  ======================
idle count                        800 ps, runs failed    892.85 ps, runs failed
================================  =====================  ======================
``hclk`` sender 7 (one short)     0 of 20                0 of 20
``hclk`` sender 3                 0 of 20                0 of 20
``hclk`` sender 2                 0 of 20                8 of 20
``hclk`` sender 1                 9 of 20                20 of 20
``clk`` sender 23 (one short)     0 of 20                0 of 20
``clk`` sender 12, 10 and 9       0 of 20 each           0 of 20 each
``clk`` sender 8                  17 of 20               0 of 20
``clk`` sender 7                  20 of 20               17 of 20
================================  =====================  ======================

A count one short passes everywhere, as the plan's derivation (section
"1.25 GHz grade") expects, so it can't serve as a bad input. The shortest counts that passed every run at
800 ps were 2 ``hclk`` and 9 ``clk`` cycles (5 ns and 7.2 ns). These rest on a
synchronizer that is late by one cycle at most, so the plan's derived needs of
10.7 ns and 12.4 ns remain the bound.

Bad inputs
~~~~~~~~~~

CI runs ``make cfg-unit`` (``make ci``). ``make cfg-unit-bad`` runs three bad inputs at 800 ps with seed 1 and passes
only if each fails with at least one error of its own kind and every error
within its scope. It passed in 5 s:

- ``+default_trust_limit=1ffe`` expects a wrong TRUST.LIMIT default. It failed
  5,243 checks, every one on TRUST or LIMIT.
- ``+cfg_idle=1 +rounds=600`` with the late model failed 5 checks, every one
  an acknowledge of a set without a capture.
- ``+status_idle=7`` failed 7 checks, every one an acknowledge of a status word
  without a capture.

.. code-block:: text

   bad input trust_default: failed as it should in 0.3 s, 5243 errors, 5157 of them: registers hold LIMIT 1fff not 1ffe
   bad input set_idle_1: failed as it should in 2.8 s, 5 errors, 5 of them: set request acknowledged without a capture (late disarm)
   bad input status_idle_7: failed as it should in 0.7 s, 7 errors, 7 of them: status request acknowledged without a capture (late disarm)

Not checked
~~~~~~~~~~~

- How the core applies a set (from the next frame start, ``max(WIDTH, 8)``).
  The top-level bench covers that.
- A synchronizer that resolves later than one cycle, and the netlist.
- The acknowledge check and the bad inputs read the crossing's own request,
  armed and counter signals, so the bench must follow a change of their names.
