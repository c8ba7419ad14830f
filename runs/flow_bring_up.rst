Flow bring-up
=============

The flow was first run on a stand-in netlist of our own (the real ports, ten
SRAMs and about 6,000 cells of simple datapath) while the RTL was written. It
was never committed. These runs decided four settings of the flow, and the
floorplan check was seen to fail on bad inputs.

Channel blockages
-----------------

We first covered each macro channel with a partial placement blockage (60%).
The detailed placer treats such a blockage as closed: the endcaps that tapcell
puts at the ends of the channel rows lay under it, and ``check_placement``
failed on all of them.

::

    [WARNING DPL-9532] 1560 of them are fixed and lie under a placement blockage
    [WARNING DPL-0004] Placed in rows check failed (1560).
    total displacement      35589.2 u
    max displacement           54.1 u

Marking the same blockages soft as well let the placement pass (largest move
20.6 um), but the DEF then carries ``+ SOFT + PARTIAL``, which the DEF reader
refuses (ODB-0421), so neither the pictures nor the sign-off could read it. The
channels now get soft blockages alone. Global placement keeps logic out of
them, and the detailed placer can still put the cells that need the macro pins
there.

SLVT in placement
-----------------

Barring SLVT cells during placement, to keep their share low, made the
timing-driven placer size the SLVT cells that synthesis had chosen back to
LVT. With the same floorplan the placed worst slack at SS fell from +62.6 ps
to +14.4 ps, and the SLVT share from 24.7% to 6.7%. We let placement use SLVT
and measure its share at every stage instead. On the real design it stays
under 2% of cells.

Sequential cells stay LVT
-------------------------

With the SLVT libraries read whole, repair sized one scan flop to
``SDFHx4_ASAP7_75t_SL``. Equivalence then refused the netlist::

    Verdict: REJECTED (exit 3): candidate-undefined-module ... SDFHx4_ASAP7_75t_SL is defined nowhere

Layout now reads only the LVT sequential library, so flops and clock gates
stay LVT as synthesis made them, and the check passed (exit 0).

Floorplan check on bad inputs
-----------------------------

``scripts/check_floorplan.py`` was run on three broken copies of the placed
design's files, and failed on each with exit 1:

================================================  =====================================================
input                                             finding
================================================  =====================================================
DEF with ``u_window_f1.u_even.u_macro`` turned W  macro is rotated (W); window macro is W, not FN
chain list with two flops of chain 0 swapped      ``u_cfg_cdc.cfg_word_c[30]``/SI is not driven by the flop before it
settings with ``core_utilisation`` 0.60           settings: core_utilisation is 0.60, the plan asks 0.53
================================================  =====================================================

The first try with the turned macro passed, because the script judged macros
on the floorplan DEF. It now judges macros, keep-outs, pins and chains on the
placed DEF, and only the starting utilisation on the floorplan DEF.

Before and after
----------------

=========================================  =================  =================
stand-in run                               before             after
=========================================  =================  =================
channel blockage                           partial 60%        soft
placement check, largest move              failed, 54.1 um    passed
placed WNS at SS, SLVT barred and free     +14.4 ps           +62.6 ps
equivalence of the placed netlist          refused (exit 3)   equivalent (exit 0)
=========================================  =================  =================
