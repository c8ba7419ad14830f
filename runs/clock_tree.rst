Clock tree
==========

The clock enters at the south-west corner. A trunk of four ``BUFx12f`` buffers
runs 116.6 um from the ``clk`` pin, north on M7 and then east on M6, to the
centre of the 4,922 registers on ``clk`` at (74.6, 48.1) um. The tree is built
below the trunk's last buffer. The ten macros' clock pins are taken off the net
before the tree is built and hung on it afterwards. ``hclk`` gets its own small
tree from its pin on the west edge. Clock wires are estimated as M5, and
figures here are at SS and FF with placement-estimated wires unless marked.

Gated branches
--------------

The first run named the trunk's net, the 26 gated nets and ``hclk`` to the tree
builder as separate nets. Each net got a tree of its own, and none was
balanced against another, so every gated register came a gate and a tree later
than the free ones:

::

    Clock net "clock_trunk_3" has 2681 sinks.   Latency 100.3 - 112.0 ps
    Clock net "_05748_" has 512 sinks.          Latency 112.8 - 120.9 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 177.2 ps apart

The anchor store's registers sit behind three gates of 512 registers each, so
this skew would have cost both setup and hold across the whole core. In the
second run the tree builder starts from the clock's source. It keeps the
trunk, whose buffers and nets are fixed and untouchable, builds below it and
balances the gated branches with the rest:

::

    Clock net "clk" has 4922 sinks.   Latency 216.0 - 234.3 ps, skew 18.3 ps

Macros
------

Each macro clock pin gets a buffer of its own on the input net of the nearest
register leaf. With a ``BUFx6f`` there, the macros were the latest pins of the
tree. At FF the clock reached ``u_window_f0.u_even`` 30 ps after the fill
registers that write it (152.4 ps against 121.3 ps), which the 50 ps SRAM hold
made up with chains of hold buffers. A macro pin loads as much as 40 flops do
and its nearest leaf lies 43 to 49 um away at the channel mouth, so the buffer
is now a ``BUFx12f``.

Results
-------

========================================  ===========  ===========
clk, midway arrivals                      SS           FF
========================================  ===========  ===========
separate nets, macros on ``BUFx6f``       237 ps (\*)  \-
from the source, macros on ``BUFx6f``     32.5 ps      19.6 ps
from the source, macros on ``BUFx12f``    19.5 ps      15.0 ps
same, routed and extracted                21.6 ps      14.9 ps
========================================  ===========  ===========

(\*) The spread over both corners together, from the timer's report of clock
latency. Insertion on the routed tree is 249.9 ps at SS and 147.8 ps at FF,
against 350 ps, and ``hclk`` has 2.4 ps of skew. The earliest pins are
register file entries and the latest a window macro.

Trunk rule
----------

The trunk's nets first took a rule of twice the width and spacing. ASAP7's
width table on M6 and M7 goes from 0.032 um straight to 0.16 um, so the router
wrote every such wire at the least width, with neither the width nor the
spacing of the rule:

::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least
    width and are written as taper, without the rule's spacing

The rule now gives the trunk 0.16 um on M6 and M7 at 0.072 um spacing, the
table's values for that width, and the router reports no tapered wire of a
rule (DRT-9922, 0 um). This is wider than the plan's double width, since no
double width exists on these layers.

The flow's figures are midway arrivals at every register and macro clock pin
by corner, with the SRAM's typical view at both corners. Sign-off's own clocks
check passed on the routed layout, with 13.6 ps of skew (see the first
sign-off record).
