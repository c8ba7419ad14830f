Metal-only change
=================

The metal-only change stage makes a change of function on the hand-off layout
by moving pins of its cells and spare cells and routing the touched nets again.
No cell is added, removed, moved, resized or swapped, fill and taps included.
``make metal-eco`` runs it from the base's ``12_final`` files and the changed
RTL's synthesis (``build/change/synth/cheddar_occ.v``) into
``build/change/layout``. The first change is the write-one-to-clear of
STATUS.MARK_ERROR: three new ``hclk`` registers (``write_status``,
``clear_request``, ``clear_hold``), ``cfg_start`` with a new OR term, and a new
clear of ``status_word[7]`` in the scheduler.

Method
------

- Both netlists are simulated on 8,192 random patterns, a quarter of them
  leaning to 0 or 1. Inputs, register states and SRAM outputs are the
  variables, ``scan_en`` and ``scan_mode`` are held low, and a register is
  known by its name without the suffix that synthesis adds. 67 registers change
  their next state (64 ``cfg_hold`` bits, ``cfg_dirty``, ``cfg_request``,
  ``status_word[7]``).
- Two strategies are tried. One moves the loads of base nets that compute the
  old function of the first unmatched nets of the new netlist. The other
  repairs single base nets, all their loads or only those inside the changed
  endpoints' fan-in: forcing the net to 0 and to 1 shows for each pattern which
  value the endpoints need, and the new function is a net of the new netlist,
  or that net ANDed or ORed with the old one or with two nearby nets. The patch
  with fewer cells wins, and a tap on a base net below 100 ps of setup slack
  counts as ten cells.
- Nets of fewer than 16 ones or zeros in the patterns match nothing, and a
  constant matches only a tie cell. A first run without that rule tied the D
  input of ``write_status`` low, since its decode was never true in 4,096
  patterns.
- The patch is mapped by synthesis onto the free spare kinds, each priced at
  the share of a cluster that one cell of it takes. Cells and new registers
  are placed by relaxation on their nets and take the nearest free spare of
  their kind, registers a spare flop of their own clock.

Runs
----

The trial layout is an early routed layout with spare clusters, before its
leakage recovery. The spare base is the hand-off layout with spare clusters,
after the recovery (25 clusters, 58 spare flops). Timing is the layout tool's,
on its own extraction: the worst slack of every path through a touched net,
before and after the change.

=======================  ==========  =====  ======  ========  ==========  ===========  ===========
run                      strategy    cells  spares  rerouted  setup, ps   hold, ps     DRC, antenna
=======================  ==========  =====  ======  ========  ==========  ===========  ===========
trial layout             points      16     30      65        +80.1 to    +12.4 to     0, 0
                                                              +24.4       +15.2
spare base, first        points      16     30      63        +30.4 to    +12.6 to     0, 0
                                                              -63.5       +16.7
spare base, kept         repairs     15     25      47        +107.1 to   +12.6 to     0, 0
                                                              +104.5      +16.0
=======================  ==========  =====  ======  ========  ==========  ===========  ===========

The first run on the spare base broke setup by 63.5 ps on
``u_sched.column[4]`` to ``u_sched.column[2]``. The patch of ``status_word[7]``
took the mark-error term from the new netlist, and with it ``net2678``, an RVT
``INVx1`` on that path with 30.4 ps of slack, which a spare 35 um away loaded.
The kept run repairs the register's own feedback instead (its ``status_word[7]``
load ANDed with ``clear_hold`` low or ``cfg_capture`` low) and ``cfg_start``
through the synchronized ``cfg_valid`` load ORed with ``clear_request``, two
gates and no tap below 100 ps. The whole layout keeps its +26.5 ps setup and
+8.2 ps hold.

Spares of the kept run (distances in um, Manhattan, to the drivers of a spare's
inputs and the loads of its output):

==========  ====  ==============  =============
kind        used  to driver, most  to loads, most
==========  ====  ==============  =============
AND2x2      1     39.5            2.3
AOI22x1     1     33.8            48.0
INVx1       5     44.1            20.5
NAND2x1     5     35.6            50.4
NOR2x1      6     48.0            39.5
OAI21x1     1     20.4            1.0
OAI22x1     1     13.5            1.6
OR2x2       2     50.4            17.4
SDFHx1      3     2.9             74.8
==========  ====  ==============  =============

The farthest flop is ``clear_hold``, on ``hclk`` near the register interface,
whose output reaches the scheduler's ``status_word[7]`` through the capture
qualifier.

Checks
------

- ``make metal-eco-check``: the layout's netlist against the new netlist by
  signatures, 6,283 registers, 69 outputs and every SRAM input. It passed on
  both layouts. ``make metal-eco-bad`` leaves the first connection of the
  change list out and failed as it should (``clear_hold`` and one more
  register differ).
- ``make metal-eco-proof``: the equivalence checker proved the layout's netlist
  equal to the new netlist register by register, with the used spare flops
  under the new registers' names and the unused ones left out, on both
  layouts.
- Sign-off ``--only frozen,equiv``, with a trial configuration whose start is
  the base's DEF and which keeps ``base_layers``, ``pins``, ``outline`` and the
  layers V7 to M9. Both passed on both layouts. On the spare base: 0 changes,
  0 cells added, removed, resized or moved, 48 nets rerouted by sign-off's
  count (47 by the stage's own, a difference we have not traced), and 6,309
  next states, 69 outputs and 750 SRAM inputs proved. A first copy of the
  spare base had a cell and a net both named ``spare_enable_00_clk``, which
  sign-off's netlist reader refused, in the start DEF as well. The base built
  after the nets were renamed has the same places, and the change gave the
  same figures on it.

Not run: the whole sign-off of the changed layout, the bench on its netlist,
and its crossings, whose configuration must name the spare flop that holds
``clear_hold`` (``build/change/metal/registers.json``), since the layout keeps
spare names.

On the signed-off base
----------------------

The base that was signed off (run record "Spare cells", sign-off runs 21 and
22) holds the reviewed kit, so the change was made again on it by the same
``make metal-eco``, from the synthesis of the changed copy as the bench patch
now stands (24,271 cells, the RTL patch unchanged). The patch is again two
repairs and three new registers in 15 cells:

.. code-block:: text

   repair _06173_ (1 of its loads): or of ~_06174_, reaches 66 differing endpoints, cost 2
   repair _08341_ (1 of its loads): and of _06232_ or _12661_, reaches 1 differing endpoints, cost 2
   patch: 0 points, 2 repairs in the base, 3 new registers, 0 rewired loads, 15 cells

Mapped onto the spares it took 24 of them in clusters 00, 03, 04 and 07
(7 ``NAND2x1``, 6 ``NOR2x1``, 3 ``INVx1``, 2 ``AND2x2``, 2 ``OAI22x1``, an
``OAI21x1`` and three ``hclk`` flops), 21 new nets and 46 nets routed again.
The farthest spare lies 56.1 um from a driver of its inputs and the farthest
load 52.3 um from its spare (``clear_request`` on ``spare_00_dff_hclk_3``),
beyond the plan's two runs of 30 um, on paths between ``hclk`` registers and
into the crossing's bounded paths, which have room for it:

.. code-block:: text

   before_setup_ss_worst_ps 132.0 (256 endpoints)   after_setup_ss_worst_ps 118.4 (260 endpoints)
   before_hold_ff_worst_ps 10.7 (254 endpoints)     after_hold_ff_worst_ps 18.1 (257 endpoints)
   changes 140   nets_created 21   nets_rerouted 46   setup_ss_ps 21.2   hold_ff_ps 8.7

The new registers sit on ``spare_03_dff_hclk_1`` (``write_status``),
``spare_00_dff_hclk_3`` (``clear_request``) and ``spare_07_dff_hclk_1``
(``clear_hold``), which the changed layout's sign-off configurations name for
the held clear's crossing. Sign-off runs 23 and 24 of the changed layout
passed every check but ``record``, for which runs/signoff.csv had no row yet:
``frozen`` found 0 cells added, removed, resized or moved and 46 nets
rerouted, ``equiv`` proved 6,311 next states, 69 outputs and 750 macro inputs
equal to the changed copy's synthesis, ``rtl`` proved all but 21 of 19,708
compare points against the changed RTL (the rest in 64 random runs), and the
crossing check found the held clear as one qualified crossing. ``make
checks-change`` passed every project check with the 24 used spares left out
of the spare check, and its bad input, a list without one used spare, failed.

Every cone of the change found spares of its kinds within reach, so nothing
was left that the spares could not do. The change still took four clusters,
not the one that the plan expects of a change of this size, because its logic
sits in three units (the register interface, the crossing and the scheduler)
and each cell takes the spare nearest its pins. Two of the new registers'
runs exceed the plan's 30 um; their paths are bounded between ``hclk``
registers (2.5 ns) or by the crossing's one-period bound, and keep more than
118 ps at SS.

The three spare flops that the change uses stay in the ``hclk`` chain, at
places 72, 103 and 214 of its 215, and ``make checks-change`` shifted the
chain through them (``chain 7 on hclk: 215 flops, first bit out after 215
shifts, 64 of 64 bits right, inverted``).
