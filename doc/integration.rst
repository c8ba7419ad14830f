Integration notes
=================

These notes are for the chip's top level. The ports, registers and their
behaviour are in the interface specification. The block is one flat partition
with ten SRAM macros and its own grid up to M9. Signals use M1 to M7, and M8
and M9 carry only the supplies.

The tables of pins, clocks, scan chains and supplies are generated from the
views by ``make integration-tables``, and each names the layout that it came
from. They are written again after every rebuild of the layout. The other
figures that depend on the layout name the run that gave them.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the hand-off layout
of release 4.0, its routed layout after the leakage recovery. Its cells are
mostly RVT, the spares LVT. The model writer gives no
leakage, so each Liberty model carries the block's own as
``cell_leakage_power``, summed over every cell and macro at its corner:
1,316.6 uW at TT, 1,538.6 uW at SS and 1,305.1 uW at FF, of which the SRAMs'
typical view gives 1,289 uW at every corner. Each timing view comes from a session of its own in which only
its corner is loaded, so that no view takes a figure of another corner. The
parasitics come from OpenROAD's extraction with sign-off's rules, one SPEF
that serves every corner. The views are never committed.

==========================  ====================================================
file                        content
==========================  ====================================================
``cheddar_occ.gds``         layout of the block, the SRAMs as references only
``cheddar_occ.lef``         abstract: pins, supply straps, blockages
``cheddar_occ_ss.lib``      timing model at SS (0.63 V, 100 C)
``cheddar_occ_tt.lib``      timing model at TT
``cheddar_occ_ff.lib``      timing model at FF
``cheddar_occ.v``           netlist, without fill and tap cells
``cheddar_occ_ss.spef``     extracted wires at SS, and likewise at TT and FF
``cheddar_occ_func.sdc``    constraints of the functional mode, standing alone
``cheddar_occ_shift.sdc``   constraints of the scan shift mode, standing alone
==========================  ====================================================

The kit's SRAM has no drawn layout, so the GDS holds each macro as an empty
reference to ``fakeram_256x64``. The top merges the SRAM's own layout.

Abstract and pins
-----------------

The abstract has the size of the routed die. It blocks M1 to M7 over the block
except at the signal pins, and above M7 it holds nothing but the supply pins on
their M8 and M9 straps, where the chip's bumps and upper grid land. The pins
sit on the edges of the plan:

=====  ==========================================  ======
edge   ports                                       layer
=====  ==========================================  ======
north  ``fill_*``                                  M5
east   ``vec_*``, ``res_*``                        M4
west   ``h*``                                      M4
south  ``scan_*``, with ``clk`` and ``rst_n``      M5
       within 6 um of the west end
=====  ==========================================  ======

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Each pin's own position is in the table at the end of these notes.

Every signal pin is a 0.024 x 0.084 um shape that touches the die edge, and a
top-level wire reaches it on the pin's own layer and track from outside the
die. On that layer the obstruction is cut back around the pin by 0.072 um on
either side and beyond the pin's inner end. That is ASAP7's spacing between a
minimum wire and wide metal on M4 and M5, and the router treats the
obstruction as wide metal. Pins two tracks apart share one opening, a strip
0.156 um deep along the edge. The block routes up to its edge, so its own
metal of other nets inside an opening stays in the obstruction (8 pieces on
the layout of RTL b5e76aa). Every other layer stays blocked over the pins,
so no via may land on a pin from above or below.

We have routed the abstract in a small top level: the block 8.64 um inside the
top's die and a top-level pin beside each of its 298 pins, on the same edge and
track. Global and detailed routing on M2 to M7 connected all 298 nets with no
violation, and no wire overlaps the obstruction (see "Checking the views").

Release 2.0 in release 1.1's place
-----------------------------------

Release 2.0 is the 1.25 GHz grade of the block, and it takes release 1.1's
place unchanged for the top's routing. Its abstract has release 1.1's size and
every pin with the same name, direction, layer and shape, supply pins included
(``make check-abstract`` compares the two, 300 pins and 445 shapes). The
clock still enters at the south-west corner.

What changes for the top:

- The views time ``clk`` at 800 ps. The port budgets are the same in ns.
- ``fill_ready`` is now a register output, and a beat reaches the fill unit a
  cycle after it is accepted (interface specification, "Fill port"). The
  handshake is unchanged, and a source that offers a beat every cycle still
  moves one every cycle.
- The block draws more power at 1.25 GHz, and the drop inside it is within 3%
  per rail with each SRAM at 1.68 mW (figures in the README).

Release 2.1 in release 2.0's place
----------------------------------

Release 2.1 is release 2.0 with spare cells in its base layers and one change
of function made in the metal through them. Its abstract is release 2.0's,
which is release 1.1's (``make check-abstract`` on the views of the changed
layout), and the clock still enters at the south-west corner.

What changes for the top:

- ``STATUS.MARK_ERROR`` is write-one-to-clear. A word write to ``STATUS`` with
  bit 8 set clears it, so firmware no longer needs a core reset to clear it
  (interface specification, "Clearing MARK_ERROR"). A write with bit 8 clear
  is still ignored.
- The scan chains are longer by the spare flops, which shift like any other
  (chains table below).
- The timing models change a little, since the tree and the recovery were
  built again with the spares (clocks table below).

Release 3.0 in release 2.1's place
----------------------------------

Release 3.0 is the next all-layer build of the block. Its abstract is release
2.1's, which is release 1.1's (``make check-abstract`` on its views, 300 pins
and 445 shapes), and the clock still enters at the south-west corner.

What changes for the top:

- Nothing in the abstract, the pins or the port budgets.
- ``STATUS.MARK_ERROR`` is write-one-to-clear as in release 2.1. The clear
  is now part of the RTL, whose synthesis is proved equal to that of
  release 2.1's changed sources (``make fold-proof``), so
  firmware sees no difference.
- Each SRAM's clock is gated in the cycles without an access, which lowers
  the block's power at 1.25 GHz on the sustained workload from 64.25 mW to
  42.47 mW, and at 1.12 GHz from 57.71 to 38.18 mW (sign-off runs 31 and 32),
  and with it the current that the drop figures rest on (section "Power").
  Both are estimates on the SRAM's typical-only view (section "Estimates"),
  and nearly all of the saving is the view's charge on clock edges without
  an access.
- The scan chains, the clock tree and the timing models were built again.
  The ten gates add no flop to the chains. In capture a macro is clocked only
  where its enable is high, as its ``ce_in`` already decided.

Release 3.2 in release 3.1's place
----------------------------------

Release 3.2 is release 3.0's layout with one change of function made in the
metal and via layers through its spares. Its base layers, cells, places, pins
and outline are release 3.0's, so its abstract is release 1.1's (``make
check-abstract`` on the views of the changed layout, 300 pins and 445
shapes), and the clock still enters at the south-west corner.

What changes for the top:

- ``STATUS`` has a new bit, ``RESULT_STALL`` (bit 9), set in every cycle in
  which a result is offered and not taken, and cleared by a word write of
  ``STATUS`` with bit 9 set or by a core reset (interface specification,
  "Clearing MARK_ERROR and RESULT_STALL"). Firmware that reads ``STATUS``
  must mask the bit where it compared the whole word, and a write of
  ``0xFFFFFFFF`` to ``STATUS`` now clears both flags.
- Nothing in the abstract, the pins or the port budgets. The timing models
  come from the changed layout. The 73 nets that sign-off counts as rerouted
  lie inside the block, and the paths at the ports keep their budgets (run
  record "RESULT_STALL flag"). The least ``hclk`` period that the SS model
  gives rises from 522.9 to 735.0 ps, since the start of a set now passes the
  patch's OR term in clusters 00 and 07 before it loads the held set, far
  below the 2.5 ns period (clocks table below).
- The scan chains keep their lengths and order, since the five spare flops
  that the change uses stay where they were in their chains.

Release 4.0 in release 3.2's place
----------------------------------

Release 4.0 is the next all-layer build of the block. Its abstract is release
3.2's, which is release 1.1's (``make check-abstract`` on its views, 300 pins
and 445 shapes), and the clock still enters at the south-west corner.

What changes for the top:

- Nothing in the abstract, the pins or the port budgets.
- ``STATUS.RESULT_STALL`` (bit 9) behaves as in release 3.2. It is now part
  of the RTL, whose synthesis is proved equal to that of release 3.2's
  changed sources (``make fold-proof``), so firmware sees no difference.
- The layout, the scan chains, the clock tree and the timing models were
  built again. The chains hold the spare flops of the new clusters, so their
  lengths and order differ from release 3.2's (scan chains table below).
- The least ``hclk`` period that the SS model gives falls from release 3.2's
  735.0 ps to 531.5 ps, since the start of a set no longer passes the patch's
  gates in distant clusters, far below the 2.5 ns period (clocks table
  below).

Later metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps spare clusters for further changes in the metal and via
layers alone (plan, "Spare cells and metal-only changes"), placed whole again
in release 4.0: 23 plain clusters and 3 interface clusters, which hold the
``hclk`` flops, within 30 um of every row site and three interface clusters
within 30 um of every ``hclk`` register. A change is made as follows:

- The RTL change and the change to the tests are written as patches to a copy
  of the release's sources, in a folder of their own under ``eco/``, and the
  copy is synthesized with the release's script and settings, as release 3.2
  did for ``STATUS.RESULT_STALL`` (commit c9ee7b0, ``eco/result_stall/`` and
  ``scripts/change.mk`` there). The release's RTL stays as signed off.
- ``make metal-eco CHANGE_NETLIST=...`` finds the nets of the hand-off layout
  whose function changes, maps the patch onto the nearest free spares and
  routes only the touched nets again. Its register map names the spare flop
  that holds each new register, and a placement list (``METAL_PLACES``) can
  hold new registers to clusters and delay a tap for hold. ``make
  patch-reach`` times each run of the patch and each touched net in
  sign-off's extraction.
- Sign-off judges the changed layout with a configuration of its own, whose
  ``[frozen]`` table keeps the base layers, pins and outline of the hand-off
  DEF, and the project's checks run with the used spares left out of the
  spare check (``SPARES_USED``).

A change that needs more time than the plan's allowance, enters a class that
the plan excludes (the register file's write, the SAD lanes, the fill port, a
clock gate's enable or a macro's input), taps an ``FAx1`` or ``AOI211x1``
output, or needs more gates than the clusters within reach hold, needs an
all-layer build.

Clocks and resets
-----------------

- ``clk`` is 800 ps (1.25 GHz) in the views, and the same layout is also
  signed off at 892.85 ps (1.12 GHz). It must come from the chip's clock spine
  at the south-west corner of the block. Insertion inside the block is budgeted at
  350 ps with 80 ps of skew, measured at every register and macro clock pin.
- ``hclk`` is the 400 MHz fabric clock and is asynchronous to ``clk``. The
  block times no path between the two beyond the bounded crossings of its own
  handshake.
- ``rst_n`` may be asserted asynchronously. It is released inside the block two
  ``clk`` edges after it rises, and ``clk`` must run while it is low for the
  block to reset. It must be low across at least three rising edges of
  ``clk``, so that the reset has closed the stream ports before it rises.
- ``hresetn`` must be released synchronously to ``hclk``, as the AHB rules
  require. It is timed as an ``hclk`` input with the 1.25 ns budget.
- ``hclk`` must run whenever ``rst_n`` is released, since the core waits for
  the register set before it accepts vectors. At power-up ``hresetn`` must be
  held low for at least 8 ``hclk`` cycles before ``rst_n`` is released,
  because the handshake's flags are reset only on ``hclk`` edges, and a
  request flag that powered up high could otherwise pass an unknown set.

The insertion of each clock comes from the timing models:

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The top balances its own registers on ``clk`` against the block's insertion.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own registers,
so a budget does not move when the block's tree changes. In the constraints
this is the arrival at the register nearest the mean (the clocks table above).
Seen from the block's clock pin, an input must arrive within its budget plus
that register's arrival, and an output is valid that much after the edge at
the pin.

==============================================  =====  ===============  ================
ports                                           clock  input max / min  output max / min
==============================================  =====  ===============  ================
``fill_valid``, ``fill_data``                   clk    490 / 0 ps
``fill_ready``                                  clk                     400 / 0 ps
``vec_valid``, ``vec_data``, ``res_ready``      clk    360 / 0 ps
``vec_ready``, ``res_valid``, ``res_data``      clk                     400 / 0 ps
AHB-Lite inputs                                 hclk   1250 / 0 ps
``hreadyout``, ``hrdata``, ``hresp``            hclk                    1250 / 0 ps
==============================================  =====  ===============  ================

The fill port has the larger budget because the frame store is across the die.
The table is the functional mode's. The other ports are constrained there as
follows:

- ``rst_n`` is asynchronous and is bounded to one core period from the pin to
  the reset synchronizer, with no hold check.
- ``scan_in`` and ``scan_out`` are bounded to one core period, with no hold
  check, since only the chains use them.
- ``scan_en`` and ``scan_mode`` are held at 0 by case analysis. The constraints
  give ``scan_en`` a 400 ps budget on ``clk``, but while it is held that budget
  times no path.

In shift mode ``scan_en`` and ``scan_mode`` are held at 1, and every flop takes
its scan input:

- ``scan_in`` and ``scan_out`` take the tester budgets that the plan derives
  ("Clocks, modes and test") on the clock of their chain: inputs 6.0 ns at most
  and 3.65 ns at least, outputs 2.35 ns at most and 0 at least. Setup is checked
  at SS and hold at FF.
- The functional outputs keep the budgets of the table against the tester
  clock, since flops launch them on every shift edge.
- The functional inputs and ``rst_n`` reach only D pins that the shift enable
  deselects, as do the paths between ``clk`` and ``hclk``. They are bounded to
  5 ns (half the tester period), with no hold check.
- ``scan_en`` and ``scan_mode`` carry the tester budget on both clocks, which
  times no path while they are held.

Neither mode times the switch of ``scan_en`` between shift and capture. The
timing models carry its arcs, and "Test" gives the figures that the top must
meet.

Timing models and constraints
-----------------------------

The timing models are written from constraints without the driving cells,
which the top's own drivers replace, so every arc counts from an ideal edge at
the block's pins. The shift enable is left free for the models, as in layout,
and the bounds on ``rst_n`` and the scan ports are taken off, so these ports
get arcs like any other. Each of the three models has these arcs:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ports
     - arcs
   * - ``clk``, ``hclk``
     - least and most clock tree path, least period, least pulse width
   * - ``fill_valid``, ``fill_data``, ``vec_valid``, ``vec_data``,
       ``res_ready``, ``rst_n``, ``scan_in[6:0]``
     - setup and hold on ``clk``
   * - AHB-Lite inputs but ``htrans[0]``, ``scan_in[7]``
     - setup and hold on ``hclk``
   * - ``scan_en``
     - setup and hold on ``clk`` and on ``hclk``
   * - ``fill_ready``, ``vec_ready``, ``res_valid``, ``res_data``,
       ``scan_out[6:0]``
     - early and late clock to output on ``clk``
   * - ``hreadyout``, ``hrdata``, ``hresp``, ``scan_out[7]``
     - early and late clock to output on ``hclk``
   * - ``scan_mode``, ``htrans[0]``
     - none

``scan_mode`` has no arc because it is held in both modes, and ``htrans[0]``
none because no cell reads it (a zero-wait slave treats NONSEQ and SEQ alike).
The arcs of ``scan_en`` end at the scan enables of the flops and the test
enables of the clock gates. The models are of the functional mode. The top
times shift mode with the shift constraints.

The two SDC files stand alone. They set clocks, case analysis, derates, the
``BUFx4`` driving cells and 4 fF loads as the block was signed off, and every
port delay is a number that counts from the clock pin: the budget plus the
arrival at the register that it counts from. The ``-max`` delays take that
arrival at SS and the ``-min`` delays at FF, and the file's header lists both.
At an output the numbers lose the common-path credit that sign-off gives
between the launching register and that register, so they are pessimistic
there by that credit (11.8 ps on ``res_valid`` at SS on the layout of commit
eda97a5).

Stream sources
--------------

- The frame store sends the fill stream in group order, one group per block,
  and runs ahead of the motion estimator as far as ``fill_ready`` allows. A
  frame's results need only that frame's groups, so either source may pause
  between frames, or wait for a frame's last result, as long as the core's
  ``FRAME_SIZE`` matches the frames that the sources send.
- A frame size is changed between frames, and block (0, 0) of the new size is
  offered only once ``STATUS.PENDING`` reads 0. After ``hresetn`` the core runs
  the default size from the frame start that the interface specification gives
  ("Where requests meet", row "hresetn in mid-traffic"). Software that runs
  another size writes it again and restarts both streams with a core reset.
- After a core reset both streams start again at a frame start.
- ``res_ready`` may stay low for any time. Vectors back up behind it.

Test
----

``scan_en`` and ``scan_mode`` are 0 in functional mode. In shift mode both
clock pins carry the 100 MHz tester clock with ``scan_en`` and ``scan_mode`` at
1. Each clock has its own chains, and no chain crosses a clock. ASAP7's scan
flop has only an inverted output, so a chain of odd length returns the shifted
pattern inverted.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

Capture
~~~~~~~

The tester captures with ``scan_en`` at 0 and ``scan_mode`` still at 1, and
pulses one clock per capture cycle, ``clk`` or ``hclk``, while the other pin
stays low. The two pins must never be pulsed together.

Within a domain a capture asks no more than the functional mode, whose hold is
checked at FF and whose periods are far shorter than the tester's. Between the
domains both modes cut hold, and the two trees differ by about 190 ps: at SS
``clk`` inserts 271.2 ps and ``hclk`` 81.9 ps on release 2.0's layout (``make
check-clock``, with sign-off's derates and drivers; 277.1 and 80.1 ps in
release 1.0). On an edge at both pins,
the 67 ``clk`` registers that take data from ``hclk`` would take the value that
the same edge launched. These are the first stages of the ``cfg_request``,
``cfg_online`` and ``status_armed`` synchronizers and the 64 bits of
``cfg_word_c``. ``make scan-capture`` times that edge with the crossings' cuts
taken off and the 8 ps hold uncertainty of sign-off, on the routed database of
release 1.0 (routed DEF sha256 2407a0091b2e), on that of the leakage ECO of
release 1.1, and on release 2.0's hand-off layout, whose views these are:

=================  ======  =========  ============  ==============  ==============  ==============
direction          corner  registers  failing hold  worst hold 1.0  worst hold 1.1  worst hold 2.0
=================  ======  =========  ============  ==============  ==============  ==============
hclk to clk        SS      67         67            -128.9 ps       -123.9 ps       -127.7 ps
hclk to clk        FF      67         67            -85.1 ps        -82.1 ps        -83.8 ps
clk to hclk        SS      12         0             +198.6 ps       +223.3 ps       +224.3 ps
clk to hclk        FF      12         0             +110.1 ps       +119.0 ps       +118.9 ps
=================  ======  =========  ============  ==============  ==============  ==============

The 12 ``hclk`` registers fed from ``clk`` keep hold, since the later ``clk``
tree delays the launch.

With one clock a cycle, the registers of the other domain keep their shifted
values, so a ``clk`` capture still takes every path from ``hclk`` and an
``hclk`` capture every path from ``clk``. What the rule leaves untested is a
capture of both domains in the same cycle, which the block never makes in
operation, since the clocks are asynchronous. As in every capture at the
tester's rate, the delay of the paths, across the crossings or not, is not
tested. A tester program that must pulse both pins at once has to mask the 67
registers in those patterns instead, and then observes the paths from ``hclk``
only in ``clk``-only captures. No capture patterns have been generated or
simulated for the block.

Shift enable
~~~~~~~~~~~~

``scan_en`` is the one test input that switches during a test: it falls before
each capture edge and rises after it. Both modes hold it, so sign-off never
times that switch. The timing models carry its setup and hold arcs on both
clocks, and the top must time it with them against the capture edge at the
block's pins. ``make scan-capture`` measures the same from an edge at the
``scan_en`` pin with the budgets' ``BUFx4`` driver and without uncertainty. The
leakage ECO moved many of the enable's buffers to RVT, so release 1.1 asks
more setup than 1.0. Release 2.0's layout repairs the enable's tree against its
400 ps budget at 800 ps, and the recovery keeps those targets, so it asks less:

=====  ======  =======  =======  =======  ======  ======  ======
clock  corner  setup, ps                  hold, ps
-------------  -------------------------  ----------------------
\              1.0      1.1      2.0      1.0     1.1     2.0
=====  ======  =======  =======  =======  ======  ======  ======
clk    SS      149.0    184.9    100.3    165.7   156.9   125.3
clk    FF      75.3     90.4     59.8     95.5    94.6    75.8
hclk   SS      119.0    150.5    60.5     12.5    6.7     36.0
hclk   FF      71.0     78.3     36.6     5.5     6.0     16.3
=====  ======  =======  =======  =======  ======  ======  ======

The release 2.0 figures come from ``make scan-capture`` on its hand-off layout.
The paragraph below gives the 1.0 and 1.1 detail.

Each figure counts from the edge at the clock pin. On release 1.0 the models'
arcs, read at zero transition, lay within about 10 ps of them. On ``clk`` the
buffer tree of ``scan_en`` reaches 5,851 enable pins, 26 of them on clock
gates. In release 1.1 the latest is reached 349.9 ps after the pin at SS
(``u_fill.odd_data[42]``, where ``clk`` arrives at 229.0 ps; 290.6 ps in 1.0),
and the earliest 60.1 ps after it at FF (the reset synchronizer's first stage,
where ``clk`` arrives at 150.4 ps; 58.3 ps in 1.0). On ``hclk`` it reaches 191
pins, from 48.2 ps at FF to 158.4 ps at SS (45.4 to 138.9 ps in 1.0). In 1.0
the clock gates set the setup figure on ``clk``, because they sit near the top
of the tree (``clk`` at 129.3 ps at SS) and need 95.5 ps of setup. In 1.1 a
late enable pin of the row store sets it at SS. The reset synchronizer's first
stage sets the hold figure in both.

With the tester's cycle of the plan, ``scan_en`` is driven 5 ns before the
capture edge and changes again 5 ns after it. That leaves at least 4 ns either
side at the pins after the 1 ns skew allowance, 3.8 ns more than these figures
need.

Power
-----

VDD and VSS are the block's M9 straps. Sign-off feeds them at the chip's bump
array, 50 um apart per rail with VDD and VSS offset by half a pitch, each bump
on the nearest strap of its net.

.. include:: integration_tables.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

The specification allows 3% of static drop per rail (21 mV at the typical
0.7 V), and the drops of the levels add. Sign-off holds the block's own drop,
from ideal sources at the feed points to every cell, within the whole 3%. The
recorded sign-off run 10 on the layout of RTL b5e76aa (run record "The 64-bit
register file and the trust rule") measured 2.43% (17.0 mV) on VDD and 2.50%
(17.5 mV) on VSS at 56.7 mW. That is the block's share of the chip's 3%, and
it leaves 0.57% (4.0 mV) on VDD and 0.50% (3.5 mV) on VSS for the bumps, the
package and the chip's grid down to the feed points. On the layout of release
1.1 the release run measured 2.41% on VDD and 2.47% (17.3 mV) on VSS at
56.4 mW. Release 2.0 has M5 straps every 2.7 um, and at 1.25 GHz, with each
SRAM at 1.68 mW and 63.9 mW in all, it measured 2.18% (15.3 mV) on VDD and
1.97% on VSS; at 1.12 GHz, 1.96% and 1.77% at 57.4 mW (sign-off runs of the
grade's and the mission's configuration on the layout of commit 5991bd1).
Release 3.0, with each SRAM's clock gated, measured 1.75% (12.2 mV) on VDD
and 1.45% (10.2 mV) on VSS at 42.47 mW at 1.25 GHz, and 1.57% and 1.30% at
38.18 mW at 1.12 GHz (sign-off runs 31 and 32 on the layout of commit
4b863fd).

For the chip's power and thermal budget, the block's power at the product's
traffic is the two-row workload's (plan, "Dynamic power"): the first two
bands of an 8K frame, 960 blocks with a vector every 80.4 cycles at 1.25 GHz
(144 Hz panel) and every 90 cycles at 1.12 GHz (120 Hz panel). On release
3.0's layout sign-off gives 39.86 mW and a drop of 1.54% on VDD and 1.27% on
VSS at 1.25 GHz, and 34.50 mW, 1.27% and 1.06% at 1.12 GHz, or 2.59 and
2.80 nJ a block. The sustained workload, at 65.29 cycles a block, stays the
worst case for the drop.

Estimates
---------

The SRAM has only a typical view. Its arcs carry 10% at every corner, and
every figure that rests on them is an estimate:

- the least period of ``clk`` in the models and the block's internal slack,
  which include the paths through the SRAMs,
- the power and the IR drop, which count each SRAM at 1.5 mW at 1.12 GHz and
  1.68 mW at 1.25 GHz.

No port arc passes an SRAM: ``make check-views`` finds no path from an input to
an SRAM data pin or from an SRAM to an output. The port arcs of the models
therefore do not rest on the SRAM's view.

Checking the views
------------------

``make check-views`` compares the views with each other and with the design,
and covers what sign-off does not:

- every port of the RTL has the same name, direction and width in the
  abstract, the SS and FF Liberty models, the netlist and both SDC files,
- the abstract has the routed die's size, each pin lies on its planned edge and
  layer, M1 to M7 are blocked over the block but for openings no larger than
  the pins grown by 0.072 um, no opening shows metal of another net that the
  routed DEF has there, and the supply pins cover every feed point of the
  sign-off configuration,
- the route trial above connects every pin to its top-level pin with no
  violation from the router and no routed shape over the obstruction. The
  router also routes an abstract that is blocked over its pins without a
  violation, since it lets a wire run onto a pin under the obstruction, so the
  trial counts those wires itself,
- at SS each input's setup arc plus its budget, and each output's
  clock-to-output arc plus its budget, fit in the period with 27 ps of
  uncertainty, and at FF each input's hold arc and each output's early arc are
  met with the minimum delays and 8 ps. The check passes over ``scan_en`` and
  ``scan_mode``, which both modes hold, and ``htrans[0]``,
- the functional SDC, read in OpenSTA with the netlist, the SS parasitics and
  every flavour's Liberty, gives sign-off's worst setup slack within 5 ps, and
  no cell of the netlist links as a black box,
- each model gives the block's leakage.

The arcs are read at the transition of the budgets' driver into each pin and
at the budgets' 4 fF load. The sign-off slack comes from the report that
``SIGNOFF_REPORT`` names, and the check fails unless that report is of the same
routed DEF and functional constraints. Without a whole sign-off run, a slack
run serves::

    signoff run signoff/cheddar_occ_eco.toml --only slack --out OUT -j 4
    make check-views SIGNOFF_REPORT=OUT/report.json

On the layout of release 1.1 (routed DEF sha256 332b0303c1ca), against the
report of the release run's sign-off, the check passed with these figures
(release 1.0's in the last column):

================================  ===============================================  ==================================
item                              release 1.1                                      release 1.0
================================  ===============================================  ==================================
ports                             27 ports (298 bits) alike in all six views       the same
outline                           166.0 x 128.79 um, as the routed die             the same
pins by edge                      north 130, east 68, south 20, west 80            the same
feed points                       9 of 9 on VDD, 6 of 6 on VSS                     the same
pin openings                      148 on M4, 150 on M5, 8 pieces of metal blocked  the same
route trial                       298 of 298 nets routed, none over the            the same
                                  obstruction, no violations
input setup at SS                 least margin 40.2 ps (``fill_valid``)            37.8 ps (``fill_valid``)
output at SS                      least margin 171.4 ps (``fill_ready``)           207.4 ps (``fill_ready``)
input hold at FF                  least margin 13.5 ps (``hwdata[25]``)            8.7 ps (``hwdata[25]``)
output hold at FF                 least margin 48.6 ps (``hrdata[13]``)            38.6 ps (``hrdata[13]``)
setup slack at SS from the SDC    34.7 ps against sign-off's 32.1 ps               34.0 ps against 35.9 ps
================================  ===============================================  ==================================

Release 1.0's views carried the layout tool's extraction, and release 1.1's
carry OpenROAD's with sign-off's rules (design review, R38), which gives about
10% less wire capacitance. Both moved the models' margins.

``make check-views-bad`` runs the check on six inputs broken on purpose from
the same views, and each fails for its own reason (release 1.1 views):

=========================================  ====================================================================
input                                      failure
=========================================  ====================================================================
``clk`` moved to the north edge            pin clk is on the north edge, planned on the south
``res_data[31]`` left out of the FF model  output res_data[31] has no clock-to-output arc in the FF model
fill budget of 580 ps (tests/cases/views)  fill_valid misses its setup budget at SS by 49.8 ps in the model
abstract blocked over the whole die        148 of the pins on M4 lie under the obstruction, and the route trial's 298 nets run into it
``INVx1_ASAP7_75t_R`` renamed in netlist   1 cell masters of the netlist have no library
leakage left out of the TT model           the TT model gives the block no leakage
=========================================  ====================================================================

Every pin
---------

.. include:: integration_tables.rst
   :start-after: .. begin every pin
   :end-before: .. end every pin
