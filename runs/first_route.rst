First route
===========

The placed design (RTL at commit 9641a2b) was taken through the clock tree,
repair with the port budgets following the tree, global and detailed routing,
antennas and fill, on 8 threads. From the floorplan to the GDS the flow takes
under two minutes. Setup is at SS and hold at FF, with 27 ps and 8 ps of
uncertainty, and every figure through the SRAM rests on its typical view.

Stages
------

==================  ============  ========  =========  ========  ======  =========
stage               WNS SS, ps    TNS, ps   hold FF    overflow  DRC     cells
==================  ============  ========  =========  ========  ======  =========
detailed placement  +77.5         0         -4.9       0         \-      21,980
clock tree          -58.6         -61.2     -136.1     0         \-      22,254
tree repair         +63.0         0         +10.0      0         \-      23,148
global route        +73.8         0         +8.8       0         \-      23,727
detailed route      +89.4         0         +9.2       \-        0       23,727
==================  ============  ========  =========  ========  ======  =========

The clock tree's row is timed before the constraints are read again, with the
port budgets still counted from an ideal clock, so every port path there is
late by the tree's insertion. Placement and repair use estimated wires, global
route its own routes, and the routed row extracted wires read from a SPEF file.
Cells leave out taps and fillers. The register file region holds 1,660 cells
(its 608 flops and clock gates, and every cell whose loads all lie among them)
in 31.8 x 21.6 um, 3.6% of the core. SLVT takes 0.8% of the cells at the end.

Tree repair added 1,087 hold buffers, most of them on the shift paths into
scan inputs and on the SRAM inputs, which need 50 ps of hold. Global routing
keeps 25% of every layer's tracks in hand and ends with no overflow. The
detailed router went from 2,330 violations in its first pass to none in its
eighth, with 195 mm of wire, and found no antenna violation.

Extracted wires
---------------

Timed on the extraction held in the session, the routed design showed a hold
miss on the fill path into the window macros:

::

    u_fill.odd_data[55]$_DFFE_PP_ -> u_window_f2.u_odd.u_macro/wd_in[55]
    -24.0   slack (VIOLATED)

The same extraction written to a SPEF file and read back gave +8.1 ps of hold
and +84.7 ps of setup, and sign-off's own extraction gave +7.8 ps and
+107.9 ps. The extraction held in the session counts couplings differently
from a SPEF file, where they count as capacitance to ground, so the routed
stages now time their wires through a SPEF file as sign-off does.

ECO on estimates
----------------

The first ECO stage removed the fillers and repaired on what the session then
held, which the timer had replaced with placement estimates:

::

    [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.
    [INFO RSZ-0051] Resized 1485 instances: 446 up, 0 up match, 844 down, 195 VT

Setup repair then sized 844 cells down for area on paths that met, and rerouted
1,846 nets. The ECO stage now reads its extraction through a SPEF file,
repairs only a check that fails, with setup moves limited to a few cells, and
leaves the routed database as it is when timing is met, as it is now.

Other faults met
----------------

- Filler placement stopped with ``DPL-0050 No fillers found for SLVTN``. SLVT
  cells have their own implant, so the SLVT fillers are listed too.
- A hold margin of 10 ps on global routes padded 65 ends that met hold by a few
  ps, with 606 hold buffers. The routed stages keep 5 ps, and the 10 ps margin
  stays after the tree.
- With the trunk's nets named apart from its cells, the untouchable list also
  took in the net at the trunk's end, and the tree builder left it bare
  (``CTS-9354 Clock net clock_trunk_net_3 gets no tree: dont_touch``), with
  1,221 ps of insertion. Only the nets between trunk buffers are untouchable
  now.

Not checked here: the flow's own figures are not sign-off's. The sign-off runs
are recorded on their own.
