First sign-off
==============

``make signoff`` rebuilt the layout up to the GDS and ran every check of the
sign-off configuration, at SS, TT and FF in the func and shift modes, on
8 threads. Paths through the SRAM rest on its typical view and the SRAM power
on its Liberty and the specification's 1.5 mW, so timing through the macros,
power and IR drop are estimates. The RTL is at commit 9641a2b.

Runs
----

============================  ==========================================  =======
run                           failed checks                               verdict
============================  ==========================================  =======
1, first routed layout        rtl, structure, crossings, equiv, power,    FAIL
                              ir, gatesim, parasitics, record
2, clock nets renamed         ir, record                                  FAIL
3, denser upper grid          none (record written)                       PASS
4, a fifth held back in GRT   none (record written)                       PASS
5, region beside the lanes    none (record written)                       PASS
============================  ==========================================  =======

Run 1. The trunk's and the macros' clock nets had the names of their buffers.
Sign-off's netlist reader refuses a cell and a net of one name, so every check
that reads the final netlist stopped:

::

    ERROR: Cannot add cell `\clock_macro_1' because a signal with the same name
    was already created
    fail SS: 14 of 24892 loaded nets have no or partial parasitics (unrouted or
    open?): clock_macro_1, clock_macro_10, clock_macro_2, ...

The nets are now named apart (``clock_trunk_net_N``, ``clock_macro_net_N``).

Run 2. Every check but the static drop passed:

::

    fail drop/VDD: 6.4079 % (at most 3), 44.9 mV at clock_macro_2 (138.618, 123.39)
    fail drop/VSS: 6.5043 % (at most 3), 45.5 mV at clock_macro_8 (20.52, 123.66)

The drop grew with the distance from the six feed points of each rail, from
9 mV beside a bump to 27 mV at the east edge and 45 mV at the top of the
window channels. The block draws 56 mW, 47 mW of it in the ten SRAMs, or 80 mA
a rail through six points. The M8 and M9 straps were 1.6 um wide every 21.6 um,
so each rail had 7% of those layers, and at 0.4 ohm a square the current
spread from each point through a thin mesh. M8 allows straps of at most 2 um,
and wide metal wants 1 um of spacing, so M8 and M9 now have 2 um straps every
6 um (33% a rail), and M7 a strap every 5.4 um in place of 10.8 um. The feed
points move to the M9 strap of their rail nearest each bump. Tried on run 2's
power, the drop came to:

====================================  ==========  ==========
grid                                  VDD         VSS
====================================  ==========  ==========
M8, M9 1.6 um / 21.6 um, M7 10.8 um   6.41%       6.50%
M8, M9 2 um / 6 um, M7 10.8 um        2.65%       1.88%
M8, M9 2 um / 6 um, M7 5.4 um         2.37%       1.77%
====================================  ==========  ==========

Run 3 passed every check, with the drop at 2.38%. The global route then still
ended one track over the held-back capacity on two edges at the F2 channel's
macro pins. Global routing now holds back a fifth of each layer's tracks in
place of a quarter and ends with no overflow, and run 4 passed again. The
project's region check then found the register file region 20.9 um from the
SAD lanes, against 10 um for "beside". The region is now centred where the F1
and F2 pairs meet, 5.0 um from the lanes, and run 5 passed:

::

    PASS  ir           2 of 2 items passed, 895 s
    PASS  drc          3 of 3 items passed, 992 s
    PASS  mutants      2 of 2 items passed, 1041 s
    SIGNOFF PASS cheddar_occ: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Figures of run 5
----------------

==============================  ============================
figure                          value
==============================  ============================
setup slack, SS / TT / FF       +78.6 / +165.0 / +211.4 ps
hold slack, FF / TT / SS        +7.0 / +13.6 / +25.1 ps
setup and hold, shift           +4,391 ps at SS, +7.0 ps at FF
clk mean arrival, SS / TT / FF  218 / 163 / 132 ps
clk skew, sign-off's            19.6 ps
port skew                       8.5 ps
clock slew at registers         28.1 ps
power                           56.0 mW (SRAMs 46.6)
static drop, VDD / VSS          2.36% / 1.74% (16.5 mV)
placed cells, utilisation       24,179, 57.3%
wire                            197 mm, 266,210 vias
router and DRC violations       0 and 0
==============================  ============================

The figures are in ``runs/signoff.csv``, which the record check compares
later runs with. Run 5 took 19.6 minutes with the rebuild of the layout
before it. Runs 3 to 5 differ by under 15 ps in setup and 3 ps in hold.

Run 6 was ``make signoff`` on a fresh clone of commit d74bbfa with an empty
HOME: synthesis, every layout stage, the GDS, the whole sign-off and then the
project's own checks on extracted wires. It took 19 min 22 s of wall time on
8 threads, rebuilt the layout of run 5 with the same figures, and ended:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cheddar_occ: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    checks passed: floorplan scan reset clock slvt region feeds

.. image:: routed.png

Not checked
-----------

- The DRC deck ran on 45 of the die's 221 windows of 10 um.
- Timing through the SRAM and the SRAM's share of power rest on a typical-only
  view and on the 1.5 mW per macro that the specification states.
- The shift mode's timing is sign-off's, with the same tree; the flow repairs
  hold on the shift paths in the functional mode with ``scan_en`` free.
