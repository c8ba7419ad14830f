RESULT_STALL flag
=================

Release 3.2 adds ``STATUS.RESULT_STALL`` (interface specification,
"Clearing MARK_ERROR and RESULT_STALL") in the metal and via layers alone, on
release 3.0's hand-off layout (DEF sha256 b357ad90f7d5, rebuilt from release
3.1's committed files). The RTL change is ``eco/result_stall/rtl.patch`` on a
copy of release 3.1's sources: the flag in the scheduler beside the mark
error, a second clear flag and clear bit on the set's handshake, and bit 9 of
the status word and of ``STATUS``. The copy synthesizes with the release's
script and settings to 24,174 logic cells, and ``make metal-eco`` makes the
hand-off layout's netlist that synthesis's function. The patch plan is in the
plan, "Release 3.2's patch".

The change as found
-------------------

``rectify.py`` compares the base's and the new netlist's next states on
random patterns and builds the patch from the first unmatched nets of the new
netlist. Its first run reported 66 changed endpoints and a patch of 17 cells
with five new registers, and the change list passed its own signature check.
Reading the list showed that it never touched ``hrdata[9]``, so ``STATUS``
would never have shown the flag. The read of one register in one slot needs 12 input bits at fixed
values (``hsel``, ``hready``, ``htrans[1]``, ``hwrite``, ``hsize``, both address
fields and ``hresetn``), which is true in 1 of 4,096 patterns, and the 8,192
patterns of release 2.1's method held about one where the new bit mattered.
The method now draws 131,072 patterns, in the same run time (44 s), and finds
68 changed endpoints, ``hrdata[9]`` and the start of a set among them. It also
names every endpoint that reads a new register in the new netlist while its
patterns agree with the base's. At 8,192 patterns that list held three
endpoints, ``hrdata[9]`` first; at 131,072 it holds one,
``u_cfg_cdc.clear_request``, whose next state reads ``stall_clear_request``
only through the start of a set, where it is logically redundant. The formal
proof of the changed layout (``make metal-eco-proof``) and sign-off's
``equiv`` settle both.

.. code-block:: text

   registers: 6367 in the base, 6288 in the new netlist, 5 new, 84 removed
   endpoints changed: 68
   endpoints that read a new register with patterns equal to the base's: 1 (reg:u_cfg_cdc.clear_request)
   point _08157_: moves the loads of _07990_
   point _12906_: moves the loads of _12785_
   patch: 2 points, 0 repairs in the base, 5 new registers, 0 rewired loads, 24 cells

Placement and hold
------------------

Left to itself the assignment placed each new register at the centroid of its
nets. The flag went to cluster 04, in the middle of the die, with its set term
87 um from the input buffer of ``res_ready``, and the clear's registers to
cluster 07. The placement list ``eco/result_stall/places.txt`` holds the flag
to cluster 11, beside ``res_valid``'s register, and the other four registers
to cluster 00, beside the register interface and the crossing's own
registers. An input with several equal base nets (the copies of a buffer tree)
now pulls a gate towards the copy nearest it, which took the core reset for
the flag's set term from a buffer 7 um away instead of one near the die's
centre.

The first layout of that patch missed hold at FF by 4.1 ps in the layout
tool's timing, from ``res_ready`` to the flag: the port's minimum input delay
is 0 at the mean ``clk`` arrival, and the flag's leaf clock comes 22 ps after
it. The placement list takes the tap of ``res_ready`` through the two
``BUFx2`` of cluster 11, and the path then has +14.2 ps in sign-off's
extraction.

The first layout was made from the list of 8,192 patterns, before the read
data's mux was in it. Worst slack of every path through a touched net, in the
layout tool's timing:

=============================  ======  ==========  =========  ========  ===
layout                         spares  setup, ps   hold, ps   rerouted  DRC
=============================  ======  ==========  =========  ========  ===
base, nets of the kept patch   \-      +88.3       +12.9      \-        \-
first, no read mux, no delays  28      +83.9       -4.1       52        0
kept                           37      +84.8       +15.4      72        0
=============================  ======  ==========  =========  ========  ===

The kept patch has 214 pin changes and 32 new nets, and only the touched nets
lost their wires and were routed again, in about 10 s with 8 threads.

Spares
------

The patch takes 37 spares in six clusters, 14 in cluster 00, 9 in 07, 5 in
11, 4 in 05, 3 in 04 and 2 in 03. Distances are Manhattan, in um, from each
spare to the drivers of its inputs and to the loads of its output
(``build/change/metal/spares.txt``):

=============  ====  ===============  ==============
kind           used  to driver, most  to loads, most
=============  ====  ===============  ==============
AND2x2         3     28.0             35.5
AOI22x1        2     45.9             1.4
BUFx2          2     34.5             1.5
INVx1          9     47.1             46.7
NAND2x1        4     48.2             54.2
NOR2x1         6     56.6             57.0
OAI21x1        1     1.6              47.1
OAI22x1        5     57.0             56.9
SDFHx1         5     56.9             56.9
=============  ====  ===============  ==============

No spare ``BUFx4f`` was needed: each run across the block passes a gate of the
cone in cluster 05, so no run is longer than 57.1 um. Five spares sit in
clusters 03 to 05 only because the register interface's two clusters, 00 and
07, hold one ``OAI22x1`` each.

Reach
-----

``make patch-reach`` times every run of the patch in sign-off's extraction of
the changed layout, and every touched net in that of the base (sign-off run of
``signoff/cheddar_occ_1250.toml`` with only ``parasitics``), at SS with the
grade's 800 ps and at FF. The main runs of the plan's table, with the
driver's delay at its real load and the wire's own delay:

=================================  ======  ======  =====  ======  =====  =====  ======  ======
run                                L, um   wire    cap,   driver  wire   plan   setup   hold
                                           um      fF     ps      ps     ps     ps      ps
=================================  ======  ======  =====  ======  =====  =====  ======  ======
tap of ``res_valid``               16.5    17.2    2.97   97.9    1.9    18.1   569.2   38.6
tap of ``res_ready``               34.5    35.4    3.94   20.8    2.7    36.3   233.0   14.2
flag to the status word's mux      55.1    57.8    8.78   119.1   6.3    59.4   518.9   56.4
mux to ``status_hold[8]``          56.9    57.1    5.28   47.1    4.3    61.6   251.4   56.4
``status_hold[8]`` to its capture  33.8    72.5    9.88   118.4   8.2    35.6   573.9   \-
capture to ``status_word_h[8]``    35.4    36.2    4.18   46.5    2.4    37.3   573.9   53.8
held clear to the clear's NOR      56.6    56.3    5.18   106.5   6.5    61.2   521.1   \-
strobe's copy to the clear's NOR   36.0    58.6    7.83   76.3    10.5   37.9   225.8   145.9
clear's NOR to the flag's term     57.0    56.8    8.39   73.0    6.3    61.7   225.8   145.9
read mux to ``hrdata[9]``          15.7    15.0    1.59   30.6    0.7    17.3   683.4   30.1
=================================  ======  ======  =====  ======  =====  =====  ======  ======

L is the Manhattan distance between the driver and the load, wire the routed
length of the whole net, cap its wire capacitance, and the slacks are the
worst paths through the load at 800 ps. Hold is not timed on a path between
the clocks (the crossing's constraints bound only its setup).

The plan's figure is what a run adds to an x1 driver's delay, and the measured
driver delay holds the whole cell. For the spare flops' ``QN`` (``SDFHx1``) the
two agree: the result port's register gives about 62 ps of clock to output
with no wire and 6 ps more a femtofarad, so the flag's 8.8 fF cost it about
57 ps against the plan's 59. For the spare gates the plan is pessimistic: the
clear's NOR drives 57 um in 73.0 ps and the status word's mux 57 um in
47.1 ps, where the plan gives 35 ps for the level and 62 ps for the run. The
wire's own delay is 2 to 10 ps, and its capacitance 0.14 to 0.15 fF a micron
against the plan's 0.173. From the flag's clock pin to ``status_hold[8]``'s D
the path takes 196.7 ps, about 135 ps after the flag's clock to output,
against the plan's 155 ps.

The taps cost the paths that use the tapped nets. The worst setup through the
pins of each touched net, in ps, in sign-off's extraction of the base and of
the changed layout at 800 ps, and hold at FF:

==========================================  ======  =====  ======  =====
net                                         setup          hold
\                                           before  after  before  after
==========================================  ======  =====  ======  =====
``res_ready`` behind its input buffer       94.8    91.0   16.8    14.2
``res_valid``'s register output             171.8   138.6  19.6    29.0
the capture strobe's copy                   210.5   202.5  91.0    91.6
the core reset's copy for the flag          146.1   144.5  106.4   103.2
every touched net, worst                    94.8    91.0   12.6    14.2
==========================================  ======  =====  ======  =====

The tap of ``res_valid`` costs its path to the port 33.2 ps of slack: the
register's ``QN`` load goes from 3.1 to 6.4 fF and its delay from 80.8 to
100.6 ps, the slower edge adds 8.6 ps in the inverter and the output buffer
behind it, and the required time moves 4.8 ps, since the port's budget now
counts from another register at the mean arrival with a smaller reconvergence
credit. The port's 400 ps budget still leaves 138.6 ps. The tap of ``res_ready``, 34.5 um and beyond D, costs
3.8 ps. The old D cone of ``hrdata[9]`` and the old start term of a set keep
their cells but lose their loads, so no path runs through them after the
change.

Over the whole layout the grade's worst setup went from +30.4 to +29.5 ps, on
the same path from ``fill_data[60]`` into the fill port's slice, which the
change does not touch. Its port budget counts from the mean ``clk`` arrival,
and that arrival, as sign-off's constraint helper takes it, moved from 243.4
to 244.3 ps. The clock nets keep their wires, and their extracted capacitance
changed by a few thousandths of a femtofarad beside rerouted wires; we have not
traced which arrivals moved the mean. Hold went from +7.4 to +7.8 ps.

Checks
------

- ``make metal-eco-check``: the changed layout's netlist against the new
  synthesis by signatures, 6,288 registers, 69 outputs and the macro inputs on
  131,072 patterns, passed. ``make metal-eco-bad`` leaves out the first
  connection of the change list and fails as it should (``hrdata[9]``
  differs).
- ``make metal-eco-proof``: the equivalence checker proved the changed
  layout's netlist equal to the new synthesis register by register, with the
  five spare flops under the new registers' names.
- ``make checks-change``: every project check passed on the changed layout
  with the 37 used spares left out of the spare check. The used flops stay in
  their chains, and the scan check shifted every chain through them
  (``spare_11_dff_clk_0`` at place 295 of chain 5's 878, ``spare_00_dff_clk_2``
  at 877 of chain 1's 878, the three ``hclk`` flops at places 2, 4 and 5 of
  chain 7's 218). After the change the farthest row site lies 69.6 um from a
  whole cluster and the farthest ``hclk`` register 71.9 um from a whole
  cluster with ``hclk`` flops, which the check reports on a patched layout.
- Sign-off of the changed layout with ``signoff/cheddar_occ_1250_result_stall.toml``
  and ``signoff/cheddar_occ_result_stall.toml`` (sign-off runs 39 and 40, the
  working build, recorded): SIGNOFF PASS at both, 29 checks each.
  ``frozen`` found 0 cells added, removed, resized or moved with the base
  layers, pins and outline kept, and 73 nets rerouted (the stage counts 72;
  release 2.1's change differed by one in the same way). ``equiv`` proved the
  layout equal to the changed copy's synthesis, ``rtl`` matched it to the
  changed RTL, and ``crossings`` found the two new crossings with their
  qualifiers. The bench's 12 runs pass on the RTL and on the synthesized and
  final netlists (``gatesim``), coverage is 100% of 806 lines and 439
  branches, and 29 of 30 and
  17 of 20 mutants are caught. Four survive, none of them in the change's
  lines; mutants on the change's lines (the stall clear's request, the start
  of a set) were caught by ``stalls``.

.. code-block:: text

   cheddar_occ_1250_result_stall: setup +29.5 ps, hold +7.8 ps, 42.47 mW, leakage 1.3173 mW, drop 1.75%
   cheddar_occ_result_stall:      setup +122.3 ps, hold +7.8 ps, 38.18 mW, drop 1.57%
   SIGNOFF PASS cheddar_occ_1250_result_stall: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cheddar_occ_result_stall: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- The bench patch's new checks fail on release 3.1's RTL: with only the bench
  patch applied, ``registers``, ``core_reset``, ``ahb_reset`` and ``stalls``
  fail with 25, 9, 5 and 7 errors, for example ``MARK_ERROR and RESULT_STALL
  set: STATUS reads 00000148, the model 00000348``. On the changed RTL all 24
  runs pass in both simulators at both periods. Four mutations of the flag
  made by hand (stuck at 0, stuck at 1, cleared by bit 8, not cleared by a
  core reset) each fail two to four of these runs. The crossing's unit bench
  measures the write to the core's clear of RESULT_STALL at 22.31 ns at 800 ps
  and 25.19 ns at 892.85 ps, against the interface's 29.6 and 30.7 ns.
- ``make change-equivalence`` (in CI): the changed copy's synthesis proved
  equal to its RTL.
- ``make views`` and ``make check-views`` on the changed layout passed, and
  ``make check-abstract`` found 300 pins and 445 shapes as in release 1.1's
  table.

Not run or left open
--------------------

- The top level's own timing with the changed views. The views' ports and
  their budgets are those of the base, and ``make check-views`` compares them
  with the changed layout.
- The bench barely reaches the early end of the clear's free interval: with no
  set in flight the clear takes effect about one ``hclk`` and three ``clk``
  cycles after the write, so the trials inside the interval all left the flag
  set. A stall clear within 30 ``hclk`` cycles before ``hresetn`` and a clear
  followed by a write of THRESH are tested only for MARK_ERROR.
- The leakage recovery of release 3.0 keeps 125 ps on the patch classes where
  the reach section allows 135 ps (design review, R86). This patch taps no net
  below 91 ps; the next all-layer build keeps 160 ps.
