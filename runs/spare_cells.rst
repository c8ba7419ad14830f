Spare cells
===========

The base of release 2.1 carries clusters of spare cells for metal-only
changes. The sections up to "Checks" describe the first kit of the plan (two
``hclk`` and two ``clk`` flops, an ``XNOR2x1``, no ``BUFx4f``); the last
section gives the kit after the plan's review and the base that was signed
off. The RTL, the die and the pins are release 2.0's. A flow stage between
global placement and the scan stitch (``flow/spare_cells.tcl``, database
``4_spare_cells.odb``) places them:

- It finds the free spans of the rows by query: row pieces, macros with their
  1 um halos, fixed cells (taps), hard placement blockages and the exclusive
  register file region. The channels' soft blockages only keep global
  placement out, so a cluster may stand in a channel.
- A cluster's 22 cells are dealt into four neighbouring rows. Every point of a
  3 um grid takes the nearest free footprint within 3 um, and a greedy cover
  takes footprints until every row site sample (one every 0.54 um, one to a
  0.54 um square) lies within 28.3 um of one, which leaves 1.7 um for the
  sampling and for a cluster without ``hclk`` flops.
- Clusters within 30 um of a register on ``hclk`` (traced from the ``hclk``
  pin through buffers and clock gates) get the two ``hclk`` flops.
- Cells are fixed and untouchable. Every gate input and flop D pin is on the
  cluster's ``TIELOx1`` net (``spare_NN_low``), gate outputs are open, flops
  sit on ``clk`` or ``hclk`` before the tree and take ``scan_en`` through a
  ``BUFx2`` of their own for each clock (``spare_enable_NN_clk``, ``_hclk``).
  The stage writes a record of every spare, which each later stage and the
  leakage recovery compare with the database.

The scan stitch takes the spare flops into their domain's chains. An
untouchable cell refuses any new connection (ODB-0369), so the stitch and the
clock tree stage lift the mark on the spare flops while they join the scan
pins and the clock pins, and set it again.

.. code-block:: text

   spare cells: 22 clusters cover 43220 row site samples from 1361 candidate footprints, aim 28.30 um
   spare cells: 22 clusters, 7 with hclk flops, 191 registers on hclk
   spare cells: 454 as placed, on 22 tie nets          (each stage, 6_detail_place to the recovery)

Coverage and count
------------------

``make check-spares`` on the placed, the routed and the recovered layout:

.. code-block:: text

   clusters: 22, complete 22, with dff_hclk flops 7
   spare cells by kind: dff_clk 44, dff_hclk 14, inv 44, buf 44, nand2 44, nor2 44, and2 22, or2 22,
     aoi21 22, oai21 22, aoi22 22, oai22 22, xor2 22, xnor2 22, tielo 22, tiehi 22
   largest distance from a row site to a complete cluster: 28.78 um at (105.60, 126.50) (limit 30.0 um)
   largest distance from a register on hclk to a cluster with dff_hclk flops: 23.38 um (191 registers)

==========================================  ============  ===============
utilisation, cells and macros over core     with spares   without spares
==========================================  ============  ===============
placed (``6_detail_place``)                 57.14%        56.85%
routed and recovered                        58.90%        58.61%
==========================================  ============  ===============

The 454 spares take 59.0 um2. The chains hold 877 or 876 flops on ``clk``
(6,133 with the 44 spares) and 205 on ``hclk``. With samples 1.08 um apart,
an aim of 26 um took 25 clusters and reached 26.5 um, and an aim of 30 um
took 20 clusters but left a site at 30.6 um.

``make check-spares-bad`` fails the check on a cluster that lost one
``NAND2x1`` and on a reach of 10 um:

.. code-block:: text

   CHECK FAIL spare_coverage: cluster 03 is incomplete: 1 nand2, not 2 (and 1 more)
   CHECK FAIL spare_coverage: the row site at (105.60, 126.50) is 28.78 um from the nearest complete
     cluster, beyond the reach of 10.0 um (and 1 more)

Shift enable of the spare flops
-------------------------------

In the first layout the spare flops joined the enable net of the nearest scan
flop. Their pins can't be moved, so no repair could buffer those nets, and the
enables of the ``hclk`` flops, timed against the one-period bound between the
clocks with the shift enable free, became the worst paths:

.. code-block:: text

   scan_en (in) ... rebuffer2768/Y (BUFx6f) -> spare_06_dff_hclk_1/SE    +20.0 ps routed

With a buffer of their own for each clock, fed from the nearest enable net of
the same clock, the repairs keep the whole tree free, and the spare flops'
enables end at +29.0 ps routed. The worst path is again an AHB register's
enable, as in release 2.0, but 3.7 ps lower. Its start counts from the mean
clock arrival at the registers, which came 7.3 ps later (663.7 ps against
656.4 ps), since the new tree has its earliest leaves later (midway arrivals
229.0 to 250.4 ps against 220.3 to 249.9 ps). In the functional reading, with
``scan_en`` held low as sign-off times it, the routed layout has +41.7 ps
against release 2.0's +34.2 ps.

Flow timing
-----------

Setup at SS and hold at FF, the flow's reading (shift enable free):

=========================  ================  ==============
stage                      release 2.0       spare base
=========================  ================  ==============
detailed placement         +20.3 / -3.0      +18.1 / -2.8
tree repair                +31.2 / +10.0     +23.0 / +10.0
global route               +23.4 / +8.9      +23.0 / +9.2
detailed route             +31.4 / +7.7      +24.7 / +5.3
routed ECO rounds          +31.4 / +7.7      +27.7 / +5.3
leakage recovery           +26.6 / +8.6      +26.5 / +8.2
=========================  ================  ==============

Both layouts route without overflow and with no DRC from the router. The
``clk`` tree inserts 270.0 ps with 21.4 ps of skew at SS (270.7 and 29.6 ps in
release 2.0). The design area is 11,940 um2 against 11,875 um2.

Leakage
-------

``make leakage`` (cells only, macros 1,289 uW at both corners):

.. code-block:: text

   corner     cells before    cells after  after/before
   TT            57.657 uW      24.758 uW         0.429
   SS           482.893 uW     230.434 uW         0.477

The spares leak 0.517 uW at TT and 4.546 uW at SS after the recovery, which
leaves them LVT, and their 29 enable buffers 0.089 and 0.569 uW. That is
23.5 nW a cluster at TT, where the plan took 12.8 nW from the mean of the
tables. The recovery kept 22,086 RVT cells, 2,100 fewer than in release 2.0,
since the tighter enable paths and the new placement left less room. The
block's leakage at TT comes to 1.3138 mW against the limit of 1.3215 mW
(release 2.0 1.3093 mW).

Checks
------

``make checks-eco`` on the recovered layout passed every project check. The
floorplan check reads 53.6% at the floorplan and 58.9% placed, the clock
check 270.1 ps of insertion and 23.7 ps of skew on ``clk`` at SS (``hclk``
90.6 and 6.2 ps), the SLVT share is 1.7%, and every chain shifts, ``hclk``'s
205 flops included:

.. code-block:: text

   checks passed: floorplan scan reset clock slvt region feeds spares
   CHECK PASS abstract: 300 pins and 445 shapes as in the table
   CHECK PASS leakage

The equivalence check of CI on the placed netlist, with the spare flops in it,
gave EQUIVALENT (exit 0), and the flow's own check of the placed database
found no unconstrained endpoint, since the tied D pins are constant.

Sign-off's logic checks on the recovered layout (``--only
design,size,equiv,rtl,structure,crossings,frozen``) took the spares without
any new entry in the configuration:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PARTIAL cheddar_occ_1250 (not signed off): 7 passed; not run: lock, bench, ...

The ``rtl`` check proved all but 21 of 19,697 compare points, which rest on
20,000 random cycles (``u_lane_bi.row_sum`` bits).

Their first run failed in every netlist check, because each enable buffer and
its output net had one name (``spare_enable_00_clk``), which the netlist
reader refuses. The nets are now ``spare_scan_enable_NN_clk`` and ``_hclk``.

Not run: a whole sign-off, ``make views`` beyond the LEF abstract, the bench on
the layout's netlist and the endpoint comparisons of the recovery.

The reviewed kit and the signed-off base
----------------------------------------

After the plan's review (design review R54 to R63) a cluster holds three
``clk`` flops, four ``hclk`` flops where a register on ``hclk`` lies within
30 um, a ``BUFx4f`` and no ``XNOR2x1``, 21 or 25 cells. The whole flow ran
again from the spare stage:

.. code-block:: text

   clusters: 20, complete 20, with dff_hclk flops 6
   spare cells by kind: dff_clk 60, dff_hclk 24, inv 40, buf 40, buf4 20, nand2 40, nor2 40, and2 20,
     or2 20, aoi21 20, oai21 20, aoi22 20, oai22 20, xor2 20, tielo 20, tiehi 20
   spare cells: 444
   utilisation 59.05% with spares, 58.73% without (63.9 um2 of spare cells)
   largest distance from a row site to a complete cluster: 29.32 um at (146.04, 10.94) (limit 30.0 um)
   largest distance from a register on hclk to a cluster with dff_hclk flops: 23.00 um (191 registers)

Its first sign-off failed one item, with every other check passing:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[7]

The stitch had started chains 0 and 7 on a spare flop, whose untouchable
pins kept the port buffer away. The stitch now starts and ends every chain on
a flop that is not a spare, which also keeps a spare that a change makes a
synchronizer's first stage from feeding a port (plan, "Clock tree and scan").
The flow ran again from the stitch, and the base signed off with both of
release 2.0's configurations (sign-off runs 21 and 22, commit e67d4c2, hand-off
DEF sha256 a99d011d331b, routed DEF 6d06613f9929):

=====================================  ================  ================
figure                                 1.25 GHz          1.12 GHz
=====================================  ================  ================
verdict                                SIGNOFF PASS, 30  SIGNOFF PASS, 29
setup at SS / hold at FF               +24.0 / +8.2 ps   +116.9 / +8.2 ps
drop VDD / VSS                         2.15% / 1.91%     1.93% / 1.72%
total power, leakage at TT             64.25, 1.3125 mW  57.71, 1.3125 mW
=====================================  ================  ================

The project's checks on the recovered layout passed: ``clk`` 275.0 ps of
insertion and 30.1 ps of skew at SS, SLVT 1.5%, every chain shifts (879 or
878 flops on ``clk``, 215 on ``hclk``), the abstract as in release 1.1's
table. ``make leakage`` gives the cells 57.85 uW before and 21.03 uW after
the recovery at TT (0.364), 486.7 and 197.3 uW at SS (0.405). The setup slack
is 7.7 ps below release 2.0's, and the flow's own reading after the recovery
is +26.5 ps with the shift enable held low.
