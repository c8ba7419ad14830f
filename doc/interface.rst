cheddar-occ interface
=====================

This is what is seen at the ports and registers of ``cheddar_occ`` in release
4.0. It is written so that the block can be verified from it. The function
itself (errors, labels, candidates) is in the plan. ``STATUS.RESULT_STALL``
(bit 9) is part of the RTL since release 4.0. Release 3.2 has the same ports
and registers, with the flag made in metal on release 3.0's layout. Releases
2.1, 3.0 and 3.1 have them without it: their bit 9 of ``STATUS`` reads 0 and a
write of it changes nothing. Release 2.0 keeps ``STATUS.MARK_ERROR`` set until
a core reset and ignores every write to ``STATUS``.

Ports
-----

=================  =====  =====  ======  ================================================
port               dir    width  clock   use
=================  =====  =====  ======  ================================================
clk                in     1              core clock, 1.25 GHz grade, 1.12 GHz mission
rst_n              in     1      async   core reset, active low
fill_valid         in     1      clk     a fill beat is offered
fill_ready         out    1      clk     the beat is accepted at this edge if valid
fill_data          in     128    clk     fill beat
vec_valid          in     1      clk     a vector is offered
vec_ready          out    1      clk     the vector is accepted at this edge if valid
vec_data           in     32     clk     vector and frame marks
res_valid          out    1      clk     a result is offered
res_ready          in     1      clk     the result is taken at this edge if valid
res_data           out    32     clk     result
hclk               in     1              AHB-Lite clock, 400 MHz
hresetn            in     1      hclk    AHB reset, active low, synchronous release
hsel               in     1      hclk    slave select
haddr              in     4      hclk    byte address
htrans             in     2      hclk    transfer type
hwrite             in     1      hclk    write when 1
hsize              in     3      hclk    transfer size
hwdata             in     32     hclk    write data
hready             in     1      hclk    previous transfer complete
hreadyout          out    1      hclk    this slave's transfer complete
hrdata             out    32     hclk    read data
hresp              out    1      hclk    0 OKAY, 1 ERROR
scan_en            in     1              shift enable, 0 in func
scan_mode          in     1              test mode, 0 in func
scan_in            in     8              chain inputs: 6 to 0 on clk, 7 on hclk
scan_out           out    8              chain outputs, same order
=================  =====  =====  ======  ================================================

Every output is driven from a flip-flop.

Stream handshakes
-----------------

The three streams use valid and ready. A transfer happens at a rising edge of
``clk`` at which both are 1. A source holds valid and data unchanged until the
transfer, and its valid never waits for ready. ``cheddar_occ`` keeps the same
rule on the result port: once ``res_valid`` rises, it and ``res_data`` stay
unchanged until the result is taken. ``fill_ready`` and ``vec_ready`` may fall
without a transfer. A core reset ends every offered transfer: from the fall of
``rst_n`` a source may drop valid or change its data without a transfer, and it
then starts again at a frame start.

Fill port
~~~~~~~~~

``fill_valid`` and ``fill_data`` enter a register slice of two entries, and
``fill_ready`` is a register output of that slice. A beat reaches the fill
unit one cycle after the edge at which it is accepted. The handshake that the
frame store sees keeps the rules above, and a source that offers a beat in
every cycle moves one in every cycle while the core takes them.

The slice sets ``fill_ready`` for the next edge without looking at
``fill_valid``, so it counts a beat offered at the present edge as accepted.
After each edge ``fill_ready`` is 1 exactly when the beats that the slice held
before the edge and still holds after it, plus one if ``fill_ready`` was 1 at
the edge, number at most one. The slice therefore holds at most two beats
that the core has not taken, and ``fill_ready`` can fall for a cycle at an
edge without a transfer while the core holds back the other entry.

Vector word
~~~~~~~~~~~

=======  ==============  ===================================================
bits     field           meaning
=======  ==============  ===================================================
11:0     vx              horizontal component, two's complement pixels
23:12    vy              vertical component, two's complement pixels
24       frame_start     1 on block (0, 0) of a frame
31:25    frame_tag       tag of the frame, read on block (0, 0)
=======  ==============  ===================================================

Blocks arrive in raster order. The block position is counted by the core from
``FRAME_SIZE``; the first vector after a core reset is block (0, 0) of a frame.
A vector whose ``frame_start`` differs from "the count is at (0, 0)" sets
``STATUS.MARK_ERROR`` and changes nothing else. ``frame_tag`` is captured into
``STATUS.FRAME_TAG`` when block (0, 0) is accepted, and ignored on other
blocks.

Result word
~~~~~~~~~~~

=======  ============  ===================================================
bits     field         meaning
=======  ============  ===================================================
11:0     vx            final vector, clamped
23:12    vy
25:24    label         0 normal, 1 covered, 2 uncovered (3 never)
29:26    winner        neighbour index 0 to 7 of the winning candidate, 15 for the block's own vector
30       first         the block is (0, 0) of its frame
31       last          the block is (W - 1, H - 1) of its frame
=======  ============  ===================================================

Fill beat
~~~~~~~~~

Beat b of a column carries window row 2b in ``fill_data[63:0]`` and row 2b + 1
in ``fill_data[127:64]``. Within a row word, pixel i of the column (frame
x = 8c + i) is bits 8i + 7 to 8i. Window row r of band ``by`` is frame row
8by - 12 + r. Rows outside the frame carry any value, and the result never
depends on them.

The beats follow the group order of the plan (section "Window storage"): for
each running column n, F1, F2, F0 and F3 of column n, each as beats 0 to 15.
Columns run in raster order of blocks, band after band and frame after frame,
so a frame's fill ends with the group of its last column. Every result of a
frame can leave once that frame's vectors and fill have been accepted, so a
source may pause between frames or wait for a frame's last result before it
starts the next. This holds while ``FRAME_SIZE`` matches the frames that the
sources send. A frame that the core runs at another size ends at another block,
and its last blocks then wait for columns that such a source never sends.

After a core reset both sources start again at a frame start: the frame store
at beat 0 of group 0, which is F1 of the frame's column 0, and the motion
estimator at the frame's block (0, 0). The fill port carries no position, so
the core can't detect a fill stream that resumes where it stopped, and every
later result would be wrong.

Registers
---------

Zero wait states, 32-bit accesses only. Addresses are byte addresses within the
slave.

=======  ==========  ======  ====================================  ======================
offset   name        access  fields                                reset
=======  ==========  ======  ====================================  ======================
0x0      THRESH      RW      15:0 T_MATCH, 31:16 T_SIDE            T_MATCH 0x0400, T_SIDE 0x0200
0x4      FRAME_SIZE  RW      8:0 WIDTH (blocks), 24:16 HEIGHT      WIDTH 480, HEIGHT 270
0x8      STATUS      R/W1C   6:0 FRAME_TAG, 8 MARK_ERROR (W1C),    0
                             9 RESULT_STALL (W1C), 16 PENDING
0xC      TRUST       RW      12:0 LIMIT, 16 ENABLE                 LIMIT 0x1FFF, ENABLE 0
=======  ==========  ======  ====================================  ======================

Unlisted bits read 0 and ignore writes. A word write to STATUS with bit 8 set
clears MARK_ERROR and one with bit 9 set clears RESULT_STALL, as described
below, and one with both bits set clears both. A word write with bits 8 and 9
clear changes nothing. Every such write gets an OKAY response, and the other
bits of the write are ignored. A write to STATUS that gets the ERROR response
(wrong ``hsize`` or ``haddr[1:0]``, below) clears nothing.

- The core uses max(WIDTH, 8) and max(HEIGHT, 1).
- TRUST.LIMIT is T_TRUST and TRUST.ENABLE turns on the trust rule of the
  plan ("Trusted candidates"). With ENABLE clear every candidate can win.
- PENDING is 1 from the end of the data phase of a write to THRESH,
  FRAME_SIZE or TRUST until the core has acknowledged the set that holds it.
  From then on the set applies from the next frame start, that is, from the next vector
  that the core accepts as block (0, 0). With both domains out of reset, a
  read whose address phase ends more than 16 ``hclk`` and 16 ``clk`` cycles
  after the end of the last write's data phase returns PENDING 0 (52.8 ns, or
  54.3 ns at 1.12 GHz). At worst a set of the old values starts at the edge
  that ends the write's data phase, and the write's own set waits for that
  handshake (8 ``hclk`` and 8 ``clk`` cycles, counted as in "Clearing
  MARK_ERROR and RESULT_STALL") before it makes its own.
- After ``hresetn`` the defaults are sent to the core without a write, so
  PENDING reads 0 while they cross. When they reach the core and which frame
  uses them is given in "Where requests meet", row "hresetn in mid-traffic".
- RESULT_STALL is set in the core by every rising edge of ``clk`` at which
  ``res_valid`` is 1 and ``res_ready`` is 0, that is, by every edge at which a
  result is offered and not taken. One such edge is enough.
- FRAME_TAG, MARK_ERROR and RESULT_STALL come from the core through the
  handshake. With both domains out of reset, a read returns the core's values
  of at most 16 ``hclk`` cycles before the end of its address phase.
  MARK_ERROR and RESULT_STALL each stay set until a clear of that bit takes
  effect or a core reset. A core reset clears all three (see "STATUS across a
  core reset").

A transfer is sampled when ``hsel``, ``hready`` and ``htrans[1]`` are 1 (NONSEQ
or SEQ; IDLE and BUSY get a zero-wait OKAY). A sampled transfer gets the
two-cycle ERROR response (``hreadyout`` 0 with ``hresp`` 1, then ``hreadyout``
1 with ``hresp`` 1) when either of these holds, and a write with an error changes
nothing:

- ``hsize`` is not 2 (word),
- ``haddr[1:0]`` is not 0.

Clearing MARK_ERROR and RESULT_STALL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clear crosses into the core as one more bit beside the register set, on
the set's handshake, and the two bits travel side by side. A write with bits 8
and 9 set sends both clears in the same set, and they take effect at the same
``clk`` edge. A clear of one bit never changes the other. The text below is
written for the MARK_ERROR clear. It holds for the RESULT_STALL clear as it
stands, with a stall edge (an edge at which ``res_valid`` is 1 and
``res_ready`` is 0) in place of the acceptance of a vector with a mark error,
and where one clear waits for a set in flight, the other does too. A clear that finds the handshake idle starts a set of the
registers' current values, so a clear never changes a register value that the
core applies, and PENDING follows the writes to THRESH, FRAME_SIZE and TRUST
alone. The clear does occupy the handshake like a write. A write of THRESH,
FRAME_SIZE or TRUST whose data phase ends while the clear's set is in flight
waits for that handshake to finish, and PENDING stays 1 until its own set has
been taken, so the row "AHB write against the frame-start update" decides which
frame uses it.

The core checks the frame mark of a vector at the ``clk`` edge at which it
accepts the vector, and the result port at every edge. A clear takes effect at
one ``clk`` edge E: the flag is 0 after E unless a mark error (or, for
RESULT_STALL, a stall) comes at E itself, which leaves the flag set. The rule
is given from the ``hclk`` edge W that ends the clear's data phase. With both
domains out of reset:

- a mark error of a vector accepted at or before W + 1 ``hclk`` + 2 ``clk``
  cycles is cleared,
- a mark error of a vector accepted more than 8 ``hclk`` and 12 ``clk`` cycles
  after W sets MARK_ERROR again,
- for a vector accepted in between, the order is free.

For RESULT_STALL the same bounds hold for stall edges: a stall at an edge at
or before W + 1 ``hclk`` + 2 ``clk`` cycles is cleared, a stall at an edge more
than 8 ``hclk`` and 12 ``clk`` cycles after W sets RESULT_STALL again, and in
between the order is free. A result held with ``res_ready`` low across the
whole interval therefore leaves RESULT_STALL set.

=====================================  ==========  ==========
time after W                           800 ps      892.85 ps
=====================================  ==========  ==========
earliest effect, 1 hclk + 2 clk        4.1 ns      4.3 ns
latest effect, 8 hclk + 12 clk         29.6 ns     30.7 ns
STATUS shows it, 24 hclk + 12 clk      69.6 ns     70.7 ns
=====================================  ==========  ==========

At best the clear starts a set at the first ``hclk`` edge after W, and its
request passes the two flip-flops of a synchronizer before the core captures it.
At worst a set starts at W itself and the clear must wait for that set's whole
handshake. We count each synchronizer as at most 3 cycles of its receiving
clock (two flip-flops, the phase, and one cycle for a flip-flop that resolves
late):

- the set's request reaches the core and is captured: 3 + 1 ``clk`` cycles,
- the disarm returns and the request falls: 3 + 1 ``hclk`` cycles,
- the fall reaches the core, which rearms: 3 + 1 ``clk`` cycles,
- the rearm returns and the next set starts with the clear: 3 + 1 ``hclk``
  cycles,
- its request reaches the core, which captures it and drops MARK_ERROR: 3 + 1
  ``clk`` cycles.

STATUS lags the core by at most 16 ``hclk`` cycles, so a read whose address
phase ends 24 ``hclk`` and 12 ``clk`` cycles or more after W returns MARK_ERROR
0 when no vector accepted after W + 1 ``hclk`` + 2 ``clk`` cycles had a mark
error, and 1 when one accepted more than 8 ``hclk`` and 12 ``clk`` cycles after
W, and 16 ``hclk`` cycles or more before the read's address phase ends, had
one. A read of STATUS right behind the write takes its data at W, before
the clear can reach the core, so the clear never changes that read: it
returns MARK_ERROR and RESULT_STALL as they were before the write. The same
bound of 24 ``hclk`` and 12 ``clk`` cycles holds for a read that shows a clear
of RESULT_STALL.

The top-level bench sees only the ports. It brackets the bound, with mark
errors and stalls before, inside and after the free interval, while the
crossing's unit bench measures the time from W to the core's clear of each
bit (run records "MARK_ERROR clear" and "RESULT_STALL flag").

STATUS across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's status sender goes offline at the third ``clk`` edge after
``rst_n`` falls and stays offline until 24 ``clk`` cycles after the reset has
passed its synchronizer. The core's flags are 0 from that third edge, and
``res_valid`` is 0 until the reset ends, so no stall comes during the reset. A
stall at one of the two edges before it is cleared with the rest. The ``hclk``
side clears FRAME_TAG, MARK_ERROR and RESULT_STALL while it sees the sender
offline, and takes no word until the sender is back. Therefore:

- a read of STATUS whose address phase ends 3 ``clk`` and 5 ``hclk`` cycles or
  more after ``rst_n`` falls (14.9 ns, or 15.2 ns at 1.12 GHz) returns
  FRAME_TAG 0, MARK_ERROR 0 and RESULT_STALL 0, and so does every later read
  until the core's first status word after the reset has crossed. An earlier
  read returns the old fields, those of a vector accepted at the two edges
  before the reset acts, or 0.
- that first word crosses by 31 ``clk`` and 9 ``hclk`` cycles after ``rst_n``
  rises (47.3 ns, or 50.2 ns at 1.12 GHz). From then on the 16-cycle lag above
  applies again, so a change in the core is shown by the later of these two
  times and 16 ``hclk`` cycles after the change.
- PENDING is neither set nor cleared by a core reset.

A clear during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears MARK_ERROR and RESULT_STALL itself, and what follows holds
for a clear of either bit. Take V as the ``clk`` edge at which
``vec_ready`` first rises after ``rst_n`` rises. The core takes its first set
one edge before V and accepts no vector before the edge after V. The crossing
drops a clear while it sees the core without a set since its reset, and it
learns of that first set through a synchronizer, up to 3 ``hclk`` cycles late.
A core reset in which ``rst_n`` is low for fewer than 3 ``hclk`` cycles, and
which meets a set in flight, can also pass without the crossing seeing it, and
the crossing then keeps the clear. So, for a clear whose data phase ends at W:

- with W more than 3 ``hclk`` cycles after V, the rule for both domains out of
  reset applies,
- with W from 8 ``hclk`` and 12 ``clk`` cycles before the fall of ``rst_n`` up
  to 3 ``hclk`` cycles after V, the clear is dropped, or takes effect before V,
  or takes effect at most 8 ``hclk`` and 12 ``clk`` cycles after the later of W
  and V. Taking effect before V shows nothing at the ports. A mark error of a
  vector accepted after that later time plus 8 ``hclk`` and 12 ``clk`` cycles
  sets MARK_ERROR, and for an earlier one the order is free.

The last case needs W after V, or the short reset above. After a longer core
reset a clear whose data phase ends before V therefore has no effect. No
result is offered before the core has accepted a vector after the reset, so a
stall, like a mark error, comes only after V.

A clear and ``hresetn``
~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` drops a clear that has not yet started a set, and a clear never
waits across the reset: the first set after the release carries only clears
whose data phase ends after the release. A clear whose set has started may
still reach the core. A clear whose data phase ends 8 ``hclk`` and 12 ``clk``
cycles or more before ``hresetn`` falls has taken effect, as without the
reset. So a clear whose data phase ends less than 8 ``hclk``
and 12 ``clk`` cycles before ``hresetn`` falls either takes effect within its
bound or is lost, and a mark error of a vector accepted more than 8 ``hclk``
and 12 ``clk`` cycles after W sets MARK_ERROR, as without the reset. STATUS
reads 0 after the release until the core's status has crossed again, within 16
``hclk`` cycles of the release. ``hresetn`` leaves the core's flags as they
are, so a MARK_ERROR or RESULT_STALL set before the reset and not cleared
reads 1 again from then on.

Take R as the first ``hclk`` edge at which ``hresetn`` is high. After the
release the crossing stays offline for 8 ``hclk`` cycles, the last of which ends
at R + 7, and then sends the default set. A clear whose data phase ends at R + 1
or R + 2 ``hclk`` cycles goes with the default set and takes effect at most 11
``hclk`` and 8 ``clk`` cycles after R (33.9 ns, or 34.6 ns at 1.12 GHz): 7
``hclk`` cycles to come online, the arming of the handshake (3 + 1 ``clk``
and 3 + 1 ``hclk`` cycles) and the set's request (3 + 1 ``clk`` cycles). That
is up to 1.8 ns later than its own bound from W. A clear whose data phase ends
at R + 3 ``hclk`` cycles or later keeps its own bound.

Where requests meet
-------------------

========================================  ============================================================
case                                      outcome
========================================  ============================================================
fill beat against a read of its slot      never meet: the core takes no beat from the fill port's
                                          slice until no block that may still read the slot can
                                          (plan, "Slot reuse"), and ``fill_ready`` is 0 once the
                                          slice holds two beats
fill beat against a read of another slot  both proceed; the beat has priority and the read waits
of the same window                        a cycle
AHB write against the frame-start update  the set applies whole, from one frame start on; a write
                                          that is still PENDING when block (0, 0) is accepted may
                                          apply at that frame or the next, and the order is free
AHB read of a register written in the     a read of THRESH, FRAME_SIZE or TRUST returns the new
previous transfer                         value, and a read of STATUS behind one of them shows
                                          PENDING 1; a read of STATUS behind a write of STATUS is
                                          not changed by the write, since a clear must cross to
                                          the core and its result back
result stall against vector acceptance    results leave in order; vectors are accepted while the
                                          pipeline and result queue have room, and ``vec_ready``
                                          falls when they are full
vector and fill beat at the same edge     independent
core reset in mid-traffic                 ``rst_n`` reaches the core through the two-flop
                                          synchronizer, so ``fill_ready``, ``vec_ready`` and
                                          ``res_valid`` are 0 from the third rising edge after
                                          ``rst_n`` falls until the reset ends; every transfer
                                          from the fall of ``rst_n`` on is dropped with the
                                          blocks in flight and the results not taken, and so is
                                          every beat that the fill port's slice holds, whenever
                                          it was accepted; the streams restart at a frame start;
                                          the AHB side is unchanged
first edges after ``rst_n`` rises         ``fill_ready`` rises within 4 cycles; ``vec_ready``
                                          rises once the core holds a register set received since
                                          the reset (within 40 cycles with ``hclk`` running and
                                          ``hresetn`` high, or by 11 ``hclk`` and 9 ``clk`` cycles
                                          after the first ``hclk`` edge with ``hresetn`` high if
                                          that is later), and the first frame uses that set; after
                                          a reset as long as the integration notes require
                                          ("Clocks and resets"), a vector or beat offered in the
                                          first cycle waits and is taken, not lost
``rst_n`` high while ``hresetn`` is low   ``vec_ready`` stays 0, since no set can cross; fill beats
                                          are accepted, since the fill does not depend on the set;
                                          the first frame uses the set that the core holds when its
                                          block (0, 0) is accepted, the defaults sent once
                                          ``hresetn`` rises or a set written since
``hresetn`` in mid-traffic                registers return to their defaults; the core keeps the
                                          set that it holds, or takes one that was in flight at
                                          the reset, until the defaults reach it, with ``rst_n``
                                          high at most 11 ``hclk`` and 8 ``clk`` cycles after the
                                          first ``hclk`` edge with ``hresetn`` high (derived in "A
                                          clear and hresetn"), and applies them from the next
                                          frame start after that; the streams go on undisturbed
first ``hclk`` cycle after ``hresetn``    a transfer there is served normally (read or write)
rises
``hresetn`` one cycle after a write       the write is lost with the registers; every frame uses
                                          a whole set, an earlier one or the defaults as in the
                                          row above, and never the lost write
clear of MARK_ERROR against a mark error  decided by the edge that accepts the vector: up to 1
                                          ``hclk`` and 2 ``clk`` cycles after the end of the
                                          clear's data phase the error is cleared, more than 8
                                          ``hclk`` and 12 ``clk`` cycles after it the error sets
                                          MARK_ERROR again, and in between the order is free
clear against a frame start               independent: FRAME_TAG is taken as usual, and the clear
                                          changes no register value in the set that the frame uses
clear against a write of THRESH,          both proceed; a write whose data phase ends while the
FRAME_SIZE or TRUST                       clear's set is in flight waits one handshake more, with
                                          PENDING 1, and the frame that uses it follows the row of
                                          the frame-start update
read of STATUS during a core reset        FRAME_TAG 0, MARK_ERROR 0 and RESULT_STALL 0 from 3 ``clk``
                                          and 5 ``hclk`` cycles after ``rst_n`` falls until the
                                          core's first status word after the reset has crossed, by
                                          31 ``clk`` and 9 ``hclk`` cycles after ``rst_n`` rises;
                                          PENDING is unchanged
clear against a core reset                with its data phase ending more than 3 ``hclk`` cycles
                                          after the first rise of ``vec_ready``, as without the
                                          reset; ending earlier, from 8 ``hclk`` and 12 ``clk``
                                          cycles before ``rst_n`` falls, dropped, or taken before
                                          that rise, or taken within its bound counted from the
                                          later of its data phase and that rise; the last before
                                          that rise only after ``rst_n`` low for fewer than 3
                                          ``hclk`` cycles with a set in flight
clear against ``hresetn``                 a clear whose data phase ends less than 8 ``hclk`` and 12
                                          ``clk`` cycles before ``hresetn`` falls takes effect
                                          within its bound or is lost; the first set after the
                                          release carries only clears written after it; STATUS
                                          reads 0 after the reset until the core's status has
                                          crossed again, within 16 ``hclk`` cycles
clear in the first ``hclk`` cycle after   served; after ``hresetn`` it goes with the default set
``hresetn`` or ``rst_n`` rises            and takes effect at most 11 ``hclk`` and 8 ``clk``
                                          cycles after the first edge with ``hresetn`` high, and
                                          after ``rst_n`` it is a clear against a core reset
clear while a set is in flight            both proceed: the clear follows with the next set, within
                                          its bound, and PENDING is not changed by the clear
clear of RESULT_STALL against a stall     decided by the stall's edge: up to 1 ``hclk`` and 2 ``clk``
                                          cycles after the end of the clear's data phase the stall
                                          is cleared, more than 8 ``hclk`` and 12 ``clk`` cycles
                                          after it the stall sets RESULT_STALL again, and in between
                                          the order is free; a stall at the edge at which the clear
                                          takes effect leaves the flag set
clears of bits 8 and 9 in one write       both go in one set and take effect at the same ``clk``
                                          edge, each flag by its own rule; a write with one of the
                                          bits set leaves the other flag alone
stall against a frame start               independent: a frame start neither sets nor clears
                                          RESULT_STALL
stall against a core reset                ``res_valid`` is 0 from the third edge after ``rst_n``
                                          falls, and the reset clears RESULT_STALL; STATUS reads it
                                          as 0 as in the row of a read during a core reset, and it
                                          is set again only by a stall after the reset
stall against ``hresetn``                 the core keeps RESULT_STALL; STATUS reads 0 from the
                                          reset until the core's status has crossed again, within
                                          16 ``hclk`` cycles of the release, and then 1 if the flag
                                          is still set; a clear not yet started is dropped
read or clear of RESULT_STALL in the      served as for MARK_ERROR: after ``hresetn`` a read
first ``hclk`` cycle after a reset        returns 0 in bit 9 until the status has crossed and a
                                          clear goes with the default set; after ``rst_n`` a read
                                          returns 0 when ``rst_n`` fell 3 ``clk`` and 5 ``hclk``
                                          cycles or more before the end of its address phase, and
                                          the old bit or 0 after a shorter reset, and a clear is a
                                          clear against a core reset
========================================  ============================================================

Throughput and latency
----------------------

With every port always valid and ready, the mean number of cycles between
accepted vectors is at most 90, for any mix of labels and across row and frame
turns. An unflagged block's result is taken within 34 cycles of its vector
when its columns are present, no fill beat takes F1 or F2 during its reads, no
earlier result is outstanding and ``res_ready`` is 1.
