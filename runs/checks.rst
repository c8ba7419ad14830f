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
