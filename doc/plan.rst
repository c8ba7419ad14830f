cheddar-occ plan
================

cheddar-occ is the occlusion classifier and vector refit engine of an 8K
television frame-rate converter. For every 8x8 block of half-resolution luma it
takes one motion vector from the motion estimator, measures three matching
errors, labels the block normal, covered or uncovered, and for a one-sided
block re-scores up to eight neighbour vectors against the frame beyond the
visible one. One result leaves for every vector, in order.

The block is one flat ASAP7 partition, ``cheddar_occ``, with ten 256x64 SRAM
macros (``fakeram_256x64``). The core clock ``clk`` runs at 1.12 GHz
(892.85 ps) and the AHB-Lite fabric clock ``hclk`` at 400 MHz, asynchronous to
it. The layout is built for a faster grade of the same block at 1.25 GHz
(800 ps), which is also signed off at 1.12 GHz (section "1.25 GHz grade").

Rates
-----

An 8K panel at half resolution is 3840 x 2160 pixels, or 480 x 270 = 129,600
blocks. 24p film shown at 120 Hz needs 96 interpolated frames a second, which
is 12.44 million blocks a second. At 1.12 GHz that leaves 90.0 cycles per
block. The block period of 90 cycles is the budget of every shared resource
below, and the sustained rate must be one block every 90 cycles or better with
every port always valid or ready.

Frames, positions and errors
----------------------------

The four frames are F0, F1 (earlier), F2 (later) and F3, in time order. A
vector v = (vx, vy) is the motion from F1 to F2 in half-resolution pixels, each
component 12-bit two's complement. A frame is W blocks wide and H blocks high
(the ``FRAME_SIZE`` register). Blocks arrive in raster order, and the block at
band ``by`` and column ``bx`` has its top-left pixel at p = (8bx, 8by).

Every computation follows these rules, in this order:

1. The vector is clamped: vx to [-56, 56] and vy to [-12, 12]. Every position
   below, and h = floor(v/2), is derived from the clamped vector.
2. h is the arithmetic right shift of each clamped component, so
   floor(-1/2) = -1 and floor(-57/2) = floor(-56/2) = -28.
3. A read block at (x, y) is moved inside the frame before it is read:
   x is clamped to [0, 8W - 8] and y to [0, 8H - 8]. The whole 8x8 block
   moves, so every pixel that it reads is a pixel of the frame, and no edge
   pixel is ever repeated. The anchor block at p is always inside.
4. SAD(A, B) is the exact sum over the 64 pixels of the absolute differences,
   at most 16,320, held in 14 bits.

The three base errors of a block are:

======================  ========================================================
error                   definition
======================  ========================================================
earlier-anchored e_ea   SAD of F1 at p against F2 at p + v
later-anchored e_la     SAD of F2 at p against F1 at p - v
bilateral e_bi          SAD of F1 at p - h against F2 at p + v - h
======================  ========================================================

Each position is clamped by rule 3 on its own. For v = (80, 0), clamped to
(56, 0), h = (28, 0) and the bilateral error reads F1 at p - (28, 0) and F2 at
p + (28, 0).

As an example of rule 3, take block column 0 with v = (-3, 0), and let every
row of F1 and F2 read 0, 10, 20, ... from x = 0 on. The earlier-anchored error
reads F2 at x = -3, which moves to x = 0, so e_ea = 0. The later-anchored error
reads F1 at x = 3 to 10 (30 a pixel, 1,920 for the block), and the bilateral
error reads F1 at x = 2 and F2 at x = -1, moved to 0 (20 a pixel, 1,280). With
T_SIDE = 1,024 and T_MATCH = 512 the block is uncovered. Had the edge pixel been
repeated, e_ea would be 1,440 and the block normal. The reset thresholds
(T_MATCH 1,024, T_SIDE 512) give the same two labels.

Labels
------

With the thresholds T_MATCH and T_SIDE of the ``THRESH`` register, compared as
unsigned 16-bit numbers:

- covered when e_ea > e_la + T_SIDE and e_bi > T_MATCH,
- uncovered when e_la > e_ea + T_SIDE and e_bi > T_MATCH,
- normal otherwise.

The sums are formed without overflow (17 bits). Both conditions can't hold at
once. A covered or uncovered block is called flagged.

Candidates and re-scoring
-------------------------

The neighbours of a block at (bx, by) are taken from the final vectors of
earlier results, in this fixed priority order:

=====  ======  =================  ============================
index  name    block              source
=====  ======  =================  ============================
0      L       (bx - 1, by)       previous result (left)
1      U       (bx, by - 1)       row store
2      UL      (bx - 1, by - 1)   row store
3      UR      (bx + 1, by - 1)   row store
4      LL      (bx - 2, by)       current row
5      UL2     (bx - 2, by - 1)   row store
6      UR2     (bx + 2, by - 1)   row store
7      LLL     (bx - 3, by)       current row
=====  ======  =================  ============================

A neighbour counts only if its block lies inside the frame, so band 0 uses no
row-store neighbour and column 0 has no left neighbour. The candidate list is
the first E/2 counted neighbours in index order, where E is the candidate
register file's entry count (``CAND_ENTRIES``, 16, so all eight). The list is
scored in index order, except that L, if it is in the list, is scored last,
since it is the result of the block just before.

A covered block scores each candidate c, clamped by rule 1, as the SAD of F1
at p against F0 at p - c. An uncovered block scores the SAD of F2 at p against
F3 at p + c. Rule 3 applies to each read block. The lowest score wins, and a
tie keeps the candidate scored earlier. With the trust rule below turned on,
the lowest score among the trusted candidates wins. A flagged block with no counted
neighbour (block (0, 0) of a frame) keeps its own clamped vector.

Trusted candidates
------------------

Every neighbour comes with its record: final vector, label, winning error and
bilateral error (see "Row store"). The winning error is the winner's re-score
for a block that took a candidate, and the bilateral error for every other
block. With ``TRUST.ENABLE`` set, only trusted candidates can win. With the
limit T_TRUST (``TRUST.LIMIT``) and each error e read as e' = min(e, 8191), a
candidate of a flagged block is trusted when:

- its label is normal and its bilateral' <= T_TRUST,
- or its label is the block's own label, its winning' <= T_TRUST and its
  winning' < bilateral'.

A neighbour labelled for the other side is never trusted, since its winning
error was measured on the other outer frame and says nothing about a match on
this block's side. The strict comparison leaves out a flagged neighbour that
kept its own vector, whose winning error equals its bilateral error, because
that vector is the one that the classifier rejected. It also leaves out a
refit whose score only equals its bilateral error. The rule is defined on the
saturated errors e', which fit the register file's entry. 8191 is an average
difference of 128 a pixel, so the saturation changes only neighbours that match
that badly: at T_TRUST = 8191 every normal neighbour is trusted, and a refit of
8191 or more is never trusted.

The trust rule goes beyond the requirement's "the lowest wins", which holds
exactly with ``ENABLE`` clear, its reset value. Software sets it for content
where a refit vector should come only from well-matched neighbours.

The list, its order and the scoring schedule do not depend on the rule. Every
listed candidate is scored, and the lowest score among the trusted ones wins,
a tie keeping the one scored earlier. A block with no trusted candidate keeps
its own clamped vector. With ``ENABLE`` clear, every candidate is trusted and
the rule changes nothing. The rule is applied when stage B reads each entry,
and only the trust bit travels on to the running minimum. It is not applied at
the gather, because the left neighbour's record exists only once the block
before has committed, which is after its list has started scoring. Applying it
in stage B treats all eight neighbours alike and keeps the stage B schedule,
and with it the fill pacing, independent of the records. A
block uses the ``TRUST`` value that it captured with the thresholds at the
start of its stage A, so a frame never mixes two settings.

Results
-------

Each result carries the final vector: the winning candidate's vector for a
flagged block that has a trusted candidate, and otherwise the block's own
clamped vector. It also carries the label, the winner's index (15 for the block's own
vector) and two position marks. The bit layout is in the interface
specification. The row store and the left-neighbour chain carry the same final
vector.

Window storage
--------------

Each frame has a window of 32 rows by 16 word slots in two macros, even and
odd, where a word is 8 pixels of one row. The word at window row r and slot s
lies in the even macro when r + s is even, and in the odd one otherwise, at
address 8r + floor(s/2). One cycle of a window can serve one of:

- one unaligned row of 8 pixels (slots s and s + 1 mod 16, one from each macro),
- two rows of one aligned slot (rows r and r + 1, one from each macro),
- one fill beat (two rows of one slot, one word to each macro).

A window column is one 8-pixel column strip of a band, 32 rows high: window row
r of band ``by`` is frame row 8by - 12 + r, so rows 12 to 19 hold the band's
blocks. Columns are counted from the frame start after a reset, across bands
and frames, as the running column count n. Column n occupies slot n mod 16.
Band ``by`` of a frame starts at running count base(by), and base(by + 1) =
base(by) + W. A block at column bx has running index j = base(by) + bx, and
can read only columns j - 7 to j + 7 of its band, so the search range is
plus or minus 56 pixels across and 12 rows down.

The fill stream carries no column left of a frame. After a band's last column
it carries the next band's columns from 0, and after the last band the next
frame's band 0. The eight columns that follow a band's last one are therefore
the next band's first eight, and a row turn costs no fill beat. A read block
that reaches past the frame's right edge is moved inside by rule 3, so the
slots that then hold the next band's columns are never read for that band.

The fill stream is organised in groups, one per running column n:

1. F1 column n, 16 beats
2. F2 column n, 16 beats
3. F0 column n, 16 beats
4. F3 column n, 16 beats

Beat b of a column carries window rows 2b and 2b + 1. Every group carries the
same column of all four frames, so a frame's fill ends with the group of its
last column, and no beat of a frame is sent after a beat of the next one.

Slot reuse
~~~~~~~~~~

Column n replaces column n - 16 in its slot, which blocks j = n - 23 to n - 9
may read. The fill unit takes a beat of F1 or F2 column n only once stage A of
block n - 9 has read its last row, and a beat of F0 or F3 column n only once
stage B of block n - 9 has. The scheduler keeps this scoreboard and otherwise
holds the fill unit's ready low, so the beat waits in the fill port's slice
(see "Fill port") and never meets a read of the column it replaces.

A block's reads reach r = min(7, W - 1 - bx) columns to its right, since rule 3
keeps them inside its band. Block j starts stage A only when F1 and F2 hold
columns up to j + r, and stage B only when F0 and F3 hold column j + r. Every
block of a frame can therefore finish on that frame's fill alone, and a frame
store may pause between frames, or wait for a frame's last result before it
starts the next, without stopping the block.

The F0 and F3 beats of column n wait for stage B of block n - 9, which needs
no column past n - 2, so the wait always ends. The F1 and F2 beats of column
n + 1 queue behind them, and the first block that needs them is n - 6. When
stage B is busy that block would wait for it anyway, and the bench measures the
same rates with this order as with F0 and F3 one column behind (run records,
"Frame ends and the fill order").

Block pipeline
--------------

Two stages work on consecutive blocks.

Stage A reads F1 and F2. The accepted vector is clamped, its read origins in
F1 and F2 are formed, and the entry is written into the candidate register
file, whose F1 and F2 read ports feed the address generators in the next
cycle. The anchor blocks F1 at p and F2 at p load into the anchor store in
4 cycles (two rows a cycle), and then 16 cycles of unaligned rows feed the three
SAD lanes. On one cycle of each pair the bilateral lane takes a row of F1 and
one of F2. On the other the later-anchored lane takes a row of F1 and the
earlier-anchored lane a row of F2. The classifier then labels the block.

Stage B reads F0 (covered) or F3 (uncovered), one row of one candidate a cycle,
against the F1 or F2 anchor, with its own accumulator. Every base-pass cycle
leaves a lane idle (the two anchored lanes on bilateral cycles, the bilateral
lane on the others), and stage B steers its row into that lane, so it never
waits for stage A. L is scored last, so the next block's stage B can start the
cycle after the previous one's last read. An unflagged block skips stage B.

Window budget per block period:

==============  ====  =======  =========  =============================  ========
window pair     fill  anchors  base pass  re-search                      total
==============  ====  =======  =========  =============================  ========
F1, F2          32    4        16         0                              52
F0 or F3        16    0        0          8 per candidate, 64 at E = 16  80
==============  ====  =======  =========  =============================  ========

F1 and F2 hold together, so each pair loses a cycle to a beat into either of
them, 32 cycles a block. A fully flagged block takes 16 + 4E cycles of window
time (80 at E = 16), and stage B of block j overlaps stage A of block j + 1, so
a stream of fully flagged blocks fits in 90 cycles with 10 to spare (in 80.4 at
1.25 GHz with 0.4 to spare). Stage B holds only for beats into the window that
it reads. Results leave in block order,
so an unflagged block behind a flagged one waits for it.

Stage A runs one block at a time: the next block's base pass starts once the
current block is labelled. At most one flagged block waits for stage B, and
the next block's stage A also waits for its own candidate gather. A neighbour
enters a candidate list only once its result is final. The gather of block j
waits until block j - 2 has committed, so LL and LLL are final, and L is
written by the second write port once block j - 1 has committed. Stage B
reads L last and waits at it until that write has been made. With E = 16 the
write always comes first, by about 4 cycles in the closest case (band 0,
column 2), so the wait is an interlock that no measured stream reaches. This holds
however far stage A runs ahead of stage B, for example when block j - 2 is
still in a long stage B while block j - 1 skipped it. A fill beat takes its window for one cycle
and the read pipeline holds, and F1 and F2 hold together. Four result slots and
a one-vector input register decouple the ports. On a bilateral cycle a stage B
row takes the earlier-anchored lane for a covered block and the later-anchored
lane for an uncovered one; on other cycles it takes the bilateral lane. Each
block captures the thresholds, ``TRUST`` and its distances to the frame's
edges at the start of its stage A, and its re-search, the gather and the write
of its L use those, so the last blocks of a frame keep that frame's set while
the next frame starts.

Fill port
~~~~~~~~~

The fill port ends in a register slice of two entries (``occ_port_slice``),
from which the fill unit takes its beats. ``fill_valid`` and ``fill_data``
reach flops through one two-input multiplexer whose select is a flop, and
``fill_ready`` is a flop. The slice decides ready for the next edge from its
own flops and the fill unit's ready, without ``fill_valid``, so it counts an
entry that is being loaded as full. The entries are loaded in turn and emptied
oldest first, and a source that offers a beat in every cycle moves one in
every cycle while the fill unit takes them. The slice adds 264 flops, two
entries of 128 data bits and eight flops of control. Synthesis of release
2.0's RTL at 800 ps gives 24,065 logic cells with it and 23,166 without it,
with the same settings.

A beat reaches the fill unit one cycle after the port accepts it, so every
start that waits for a fill beat comes a cycle later. In the bench's 8-wide
frame whose block 2 waits for its left neighbour, block 1 now has its result
57 cycles after block 2 is labelled, against 56 without the slice. The rates
that the bench measures are unchanged: 65.29 cycles a block on the sustained
workload and 76.49 on the fully flagged streams, at 892.85 ps and at 800 ps.

The slice serves the 1.25 GHz grade, which times ``clk`` at 800 ps on the same
RTL. Without it ``fill_valid`` fed the fill unit's column count directly, and
release 1.0's layout, placed and with its clock tree repaired, had its worst
setup endpoints there when timed at 800 ps at SS:

- ``fill_valid`` to ``u_fill.inner_columns[3]`` at -75.4 ps. The input arrives
  at 730.7 ps (a mean clock arrival of 240.7 ps and the 490 ps input budget)
  and is captured at 1,015.5 ps, which leaves 238 ps after 27 ps of
  uncertainty and 19 ps of setup. The input and hold buffers took 74 ps of it,
  and eleven gates of the column count (AND2, AND3, OR3 and OA211) 237 ps.
- Ten more endpoints of ``fill_valid``, at -28 to -67 ps.

The 490 ps budget is the specification's, because the frame store is across
the die, so the fix is to take the port's inputs straight into flops.

Latency
~~~~~~~

The latency of a block is counted from the rising edge at which its vector is
accepted to the rising edge at which its result is accepted. For an unflagged
block whose columns are already present, with no fill beat taking F1 or F2
during its reads, no earlier result outstanding and ``res_ready`` high, the
bound is 34 cycles. The planned timeline is:

==========  =========================================================
cycle       step
==========  =========================================================
0           vector accepted into the input register
1           clamp and read origins, write to the candidate register file
2           register file read, registered at the file
3 to 4      origin select, macro addresses and the registers at each window
5 to 24     window reads: 4 anchor cycles and 16 unaligned rows
25 to 26    macro output and row alignment register
27 to 29    SAD lane (differences, adder tree, accumulate)
30          classify
31          result register, ``res_valid`` high
==========  =========================================================

The bench measures the figure ``unflagged_latency_cycles``. The fill port's
slice adds its cycle to the fill path only, and the bound is stated for a
block whose columns are already present, so that cycle does not enter it. The
bench measures 32 cycles with the slice, as before it, at 892.85 ps and at
800 ps.

Candidate register file
-----------------------

``occ_cand_rf`` has E = 16 entries, four read ports and two write ports, in
flip-flops, with a write visible to a read in the next cycle, and a clock gate
on each entry. It holds two banks of E/2 entries. One holds the candidate list
of the block in stage B. The other holds the stage A block's own vector in
entry 0 during its base pass and then that block's candidate list. Each read
port feeds one window's address generator (F0, F1, F2, F3), and the read data
is registered at the file. Write port 0 loads the block's vector and its
candidates. Write port 1 writes the left neighbour into the last entry of the
list once the block before has committed its result and the block itself has
started stage B, which is what lets stage B of the next block start without
waiting for that decision. The block's own entry, which shares the bank, is
read only during its base pass, so the write of L never meets it even when L
is the only candidate (band 0, column 1). Each port's read register loads on
every read and holds its value between reads. The running
minimum of the scores is held in ``occ_research``.

An entry holds 64 bits. What the address generators used to compute after the
read (the offset, its half, and the move of the read block inside the frame by
rule 3) is computed before the write, so a read goes through one select to the
window's address register. A read origin takes 12 bits: the window row of the
read block's top row (12 plus its vertical offset after rule 3), the slot of
its first word and the first pixel within that word. With x the horizontal
offset after rule 3 (negative to the left), the slot is the block's column
slot plus floor(x/8), modulo 16, and the pixel is x mod 8. An entry has one of two
formats. The own entry is written when a block starts and is read by the F1
and F2 ports during its base pass:

=======  ===========================================================
bits     own entry
=======  ===========================================================
11:0     clamped vector v (vx in 6:0, vy in 11:7)
23:12    origin of F1 at p - v
35:24    origin of F2 at p + v
47:36    origin of F1 at p - h
59:48    origin of F2 at p + v - h
63:60    slot of the block's column, for the anchor reads
=======  ===========================================================

The scheduler takes v for the result from the F1 port's read register when
the block is labelled, so the accepted vector is held nowhere else. The column
slot is also the low bits of the block number that the scheduler keeps. It is
kept in the entry so that every input of a generator's stage register comes
from its read port, with no path from the scheduler into the generators. A candidate
entry is written by the gather or, for L, by write port 1, and is read by the
F0 or F3 port, whose read data also feeds the trust rule and the running
minimum:

=======  ===========================================================
bits     candidate entry
=======  ===========================================================
11:0     clamped candidate vector c
23:12    origin of F0 at p - c
35:24    origin of F3 at p + c
37:36    the neighbour's label
50:38    the neighbour's winning error, saturated at 8191
63:51    the neighbour's bilateral error, saturated at 8191
=======  ===========================================================

Both origins of a candidate are written, so that no select by the block's
label lies on the write of L, the path from a commit through write port 1 to a
read in the next cycle. Each generator reads its own
field. Two trust bits computed at the write would decide the rule as well as
the three record fields do. The requirement fixes the entry at 64 bits, and
with two bits 26 of them would carry nothing, so the entry carries the fields
themselves and the compares sit after the read in stage B, off the write of L. The
neighbour index is not stored: the running minimum derives it from the
entry's place in the list and the set of neighbours that the gather wrote,
since the list follows the index order with L last. Every one of the 1,024
storage flops is read by some port, so synthesis keeps them all.

E is a parameter that an assertion holds to the requirements' range, an even
count from 12 to 18, since each bank holds E/2 entries, and the file's indices
take as many bits as E needs. E stays at 16, because each bank then holds a
block's eight candidates. At 12 a list keeps six of them and a fully flagged
block takes 64 cycles. At 18 a bank would have a ninth entry, and with eight
neighbours there is nothing to put in it, so the block still takes 80 cycles
rather than the 88 of the requirements' rule. ``make entries`` runs the bench
and the stream throughput test at 12, 16 and 18 entries.

Row store
---------

Two macros hold one 42-bit record per block of the previous band: the final
vector, the label, the winning error (the winner's re-score for a block that
took a candidate, otherwise the bilateral error) and the bilateral error,
columns 0 to 255 in one and 256 to 511 in the other. The gather writes the
vector into a candidate entry and the other three fields go with it to the
trust rule. The chain of the last three committed results holds the same
records for L, LL and LLL. The five records that a block needs
(columns bx - 2 to bx + 2) sit in a shift register, so each block reads one
record two columns ahead and writes its own in place, two of its 90 cycles. The
first block of a band reads columns 0 to 2, and band 0 reads nothing. A write
follows its block's commit by one cycle and has priority over a read.

No record from another frame or from power-up can reach a candidate list. A
record counts only for a neighbour inside the frame of a block in band 1 or
below, and every such record was written by the band above in the same frame,
since a frame and a core reset both start at block (0, 0). The records
therefore carry no valid bit.

Configuration and status
------------------------

The AHB-Lite registers live in the ``hclk`` domain. A written register set
crosses into ``clk`` through a request and acknowledge handshake
(``occ_cfg_cdc``) as one word of 64 bits (``THRESH``, ``FRAME_SIZE`` and
``TRUST``), and the core applies the set that it
holds when it accepts the vector of block (0, 0) of a frame. A set therefore
never changes within a frame, and a frame never uses part of one set and part
of another. Status (frame tag, mark error) returns to ``hclk`` through the
same module.

A write of ``STATUS`` with bit 8 set clears the mark error (since release 2.1,
made in metal there and part of the RTL since release 3.0), and the held word
has 65 bits: the set and a clear bit. The ``hclk`` side keeps
a written clear in a flag until the next start of a set, which loads the flag
into the clear bit beside the set, and a waiting clear starts a set of the
registers' current values by itself. The core drops the mark error when it
captures a word whose clear bit is set, unless a mark error comes at the same
edge. The flag is cleared by ``hresetn`` and while the ``hclk`` side sees the
core without a set since its reset, because the reset has already cleared the
mark error, and a kept clear could erase one found after it. The interface
gives the clear's outcome at the ports ("Clearing MARK_ERROR and
RESULT_STALL").

``STATUS.RESULT_STALL`` (bit 9) was added by release 3.2 in metal on release
3.0's layout (section "Release 3.2's patch") and is part of the RTL since
release 4.0. The scheduler sets the flag
beside the mark error at every ``clk`` edge at which ``res_valid`` is 1 and
``res_ready`` is 0, and a core reset clears it. The status word grows to 9
bits, and its new bit crosses to ``hclk`` in the held status word like the
others. A write of ``STATUS`` with bit 9 set clears it exactly as bit 8
clears the mark error: a second flag on the ``hclk`` side, loaded into a
second clear bit beside the set (the held word has 66 bits), which also starts
a set by itself, and the core drops the flag when it captures a word whose bit
is set, unless a stall comes at the same edge. The two clears share the
handshake, its bounds and its behaviour across both resets.

A reset of either domain clears only the handshake flags (and, for
``hresetn``, the waiting clear). The data held for crossing stays unchanged
until it is acknowledged, and after either domain
leaves reset the whole set is sent again. The core accepts no vector until it
holds a set received since its own reset, and its first frame takes that set.
After ``hresetn``, the frames that start before the defaults arrive use an
earlier set while ``hrdata`` already reads the defaults (interface
specification, "Where requests meet", row "hresetn in mid-traffic"). At power-up
``hresetn`` may stay low long after ``rst_n`` rises; no set crosses then, and
``vec_ready`` stays 0 until the default set has arrived. The fill stream does
not depend on the set (slots follow the running column count and rows the beat
number), so ``fill_ready`` is not held for it.

Both directions use a four-phase request and acknowledge of a held word, with
two-flop synchronizers on the flags only. Three details close races that a
plain handshake leaves open:

- The receiver's armed flag is not reset. A short receiver reset would
  otherwise look like an acknowledge, and the sender would reload its word
  while the receiver still captured the old request.
- A sender stays idle for a fixed time after its own reset (8 ``hclk`` or 24
  ``clk`` cycles), so that a late disarm of the receiver is never taken as an
  acknowledge. The counts follow from the two clock periods and must be derived
  again if either changes.
- The synchronizer stages are not reset, so they never show a flag value that
  was not driven.

A write reaches the core's held word within about 23 ns in the worst case
(behind a handshake in flight), and status reaches ``STATUS`` within 11.1
``hclk`` cycles, both measured in the unit bench of the crossing at 1.12 GHz.
At 1.25 GHz the same bench gives 20.1 ns and 10.1 ``hclk`` cycles at worst
(``make cfg-unit``).

Resets
------

- ``rst_n`` is asynchronous at the pin and passes ``occ_reset_sync`` into
  ``clk``. Flip-flops reset synchronously, since ASAP7 has no scan flop with an
  asynchronous reset. A core reset drops every block in flight, every pending
  result and every beat in the fill port's slice, sets the block position to
  block (0, 0) of a new frame and the running column count to 0, and
  invalidates the row store. The slice holds ``fill_ready`` at 0 while the core
  is in reset. The fill and vector streams must start again from the start of
  a frame: the frame store at beat 0 of group 0 (F1 of the frame's column 0)
  and the motion estimator at the frame's block (0, 0). The fill port has no
  frame marks, so a fill stream that resumed where it stopped would put every
  later beat in the wrong window and row. A beat kept in the slice across the
  reset would do the same, so the slice drops it however early it was
  accepted.
- ``hresetn`` is deasserted synchronously to ``hclk`` by the AHB rules, so the
  AHB-side flip-flops take it directly as a synchronous reset, and it is timed
  as an ``hclk`` input. A transfer in the first ``hclk`` cycle after it rises is
  served. The registers return to their defaults, which the core applies as
  the interface specification gives ("Where requests meet", row "hresetn in
  mid-traffic"). Core traffic goes on undisturbed.

Clocks, modes and test
----------------------

=======  ======================================  =================================
mode     clocks                                  held inputs
=======  ======================================  =================================
func     clk 892.85 ps, hclk 2.5 ns, unrelated   scan_en = 0, scan_mode = 0
shift    both pins carry the 100 MHz tester      scan_en = 1, scan_mode = 1
=======  ======================================  =================================

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Clock gates are
ICGs behind ``occ_clock_gate`` with the test enable on ``scan_en``: one for each
register file entry, each anchor slot and each SAD lane, and one in each SRAM
wrapper for its macro (section "Dynamic power"). Flops are swapped for
scan flops after the floorplan and stitched by location after global placement.
Each domain has its own chains, so no chain crosses a clock: seven chains on
``clk`` (``scan_in[6:0]``) and one on ``hclk`` (``scan_in[7]``). No chain ends
on a synchronizer's first stage. ``scan_mode`` passes ``rst_n`` straight through
the reset synchronizer so that the tester controls every reset.

The tester shifts at a 10 ns period, and every cycle follows the same order on
every pin:

=====  ==================================================
time   event
=====  ==================================================
0 ns   ``scan_in``, ``scan_en`` and ``scan_mode`` driven
4 ns   ``scan_out`` strobed
5 ns   ``clk`` and ``hclk`` rise
10 ns  ``clk`` and ``hclk`` fall
=====  ==================================================

We allow 1 ns of skew either way between any pin and the clock, for the
tester's edge placement and for the chip's pads and wiring up to the block.
Counted at the pins, the port budgets follow from this order:

- An input is driven 5 ns before the edge that takes it, so it arrives at most
  6 ns after the edge before. It changes again 5 ns after that edge, so it
  holds for at least 4 ns.
- The strobe comes 9 ns after the edge that launches an output, so the output
  must be valid 8 ns after the edge, which is a budget of 2 ns. The next edge
  comes 1 ns after the strobe, which the skew takes up, so the output must not
  change before the edge, a budget of 0 ns.

Sign-off counts port budgets from the mean clock arrival at the registers,
while the tester sees the clock pin. We allow the specification's whole
insertion delay of 350 ps, which lowers the input minimum and raises the
output maximum by that much. The input maximum and the output minimum are kept
as they are, which is the harder case. Each chain's ports are timed on the
clock of its domain, and the test pins on both.

=================================  =====  ===========  ===========
port                               clock  max (ns)     min (ns)
=================================  =====  ===========  ===========
``scan_in[6:0]``                   clk    6.0          3.65
``scan_in[7]``                     hclk   6.0          3.65
``scan_en``, ``scan_mode``         both   6.0          3.65
``scan_out[6:0]``                  clk    2.35         0
``scan_out[7]``                    hclk   2.35         0
=================================  =====  ===========  ===========

With 3.65 ns of minimum input delay, hold at a chain's first flop is met by
more than 3 ns at any insertion within the limit, so the chain inputs need no
hold repair. Setup at SS and hold at FF are checked on the chain ports. The
test pins are held in shift mode, so their budgets time no path there.

The layout flow times ``scan_en`` free, with a 400 ps budget against the mean
``clk`` arrival. The ``hclk`` registers are clocked about 170 ps before that
mean, so their ``SE`` pins have about 95 ps from the port where the ``clk``
registers have 350. Since release 3.0 the flow gives the ``hclk`` registers'
``SE`` pins and the enable buffers of the ``hclk`` spare flops a branch of
their own from the port, one ``BUFx16f`` at their centre, ahead of the tree's
repairs, so that the repairs of the large ``clk`` enable tree do not set its
depth (run record "Dynamic power").

While shifting, ``scan_en`` selects the scan input of every flop, so the
functional inputs, ``rst_n`` and the paths between ``clk`` and ``hclk`` reach
only D pins that nothing takes. They are bounded to half the tester period,
without a hold check. Flops launch the functional outputs on every shift edge,
so these keep their functional budgets of 400 ps (1.25 ns on AHB-Lite) against
the tester clock.

A capture cycle takes ``scan_en`` to 0, keeps ``scan_mode`` at 1 and pulses
one clock, ``clk`` or ``hclk``, while the other pin stays low. The two are
never pulsed together, because their trees differ. In the release 1.0 run
``clk`` inserts 277.1 ps at SS and ``hclk`` 80.1 ps (``make check-clock``), so
on an edge at both pins the ``clk`` registers that take data from ``hclk``
(the first stages of three synchronizers and the word of the register set)
are clocked about 200 ps after the ``hclk`` registers launch new data into
them, and they would take it. Neither mode checks hold between the clocks.
In the other direction the later ``clk`` tree delays the launch, and hold is
kept. The integration notes ("Test") give the timing of both directions.

With one clock a cycle, the registers of the other domain keep their shifted
values, so a ``clk`` capture still takes every path from ``hclk`` and an
``hclk`` capture every path from ``clk``. The rule leaves untested only a
capture of both domains in one cycle, which the block never makes in
operation. Like every capture at the tester's rate, it tests no path delay.
No capture patterns have been generated or simulated yet.

Size
----

The requirements estimated the block at about 48,000 cells. The design that
this plan specifies, with 16 register file entries of 64 bits, synthesizes at
800 ps to 24,230 logic cells in release 3.1's RTL, the figure that the README
and sign-off's ``size`` check give for releases 3.0 to 3.2 (release 3.2's
changed copy synthesizes to 24,174, and its layout keeps release 3.0's cells).
Layout adds about 6,300 hold buffers, repair cells, clock buffers and spares
(30,544 placed cells in release 3.0's hand-off layout). The first synthesis,
of release 1.0's RTL at 892.85 ps, gave 23,269 logic cells, and the plan was
then corrected to 23,300 (run record "First synthesis and the entry count").

The gap lies in the estimate. Counted unit by unit from the function, the plan
came to about 27,000 cells with layout's share (design review, R9), and
synthesis confirms that order. Two entries move the count by 340 to 700 cells,
so no entry count in the accepted range of 12 to 18 comes near 48,000, and no
logic is added to reach a size. Release 3.1's RTL gives 23,468, 23,809, 24,230
and 24,924 logic cells at 12, 14, 16 and 18 entries (``make entries`` and run
record "Release 3.1"). 18 is the count nearest the estimate, but its two extra
entries hold nothing (section "Candidate register file"), and the
requirements' rule of 16 cycles plus four an entry would give a fully flagged
block 88 cycles, over the grade's 80. E stays at 16.

The locked limits plan 46,600 cells, twice the planned 23,300, since synthesis
settings alone move the count by half. They also hold the die to 21,150 to
21,600 um2, about 1% either side of the 21,379 um2 that the floorplan below
gives.

Floorplan
---------

The core was sized for release 1.0 from the synthesized netlist at 53%
utilisation, macros included, at about 1.3:1, and the derivation is kept in the
run records. Since the 1.25 GHz grade the die and the pins are release 1.1's,
read from its abstract, and no longer follow the cell area. With
3,629 um2 of cells and 7,022 um2 of macros the core needs about 20,100 um2,
which gives 161.7 x 124.5 um (52.9% once rounded to whole rows and sites) and
a die of 166.0 x 128.8 um. The window band is 8 x 16.72 = 133.8 um of macros
wide and 42 um high, so its four channels are 7.0 um wide each, whole sites,
where the plan first expected 7.3 um at 163 um. They route with no overflow. The eight
window macros fill the north band in facing pairs (even macro mirrored), F0 to
F3 from west to east, so that F1 and F2 sit over the SAD lanes. Each pair
shares a channel into which both macros' pins face, and each channel carries
128 write-data wires in, 128 read-data wires out and about 20 controls, with
the hold buffers and address registers. Each window's alignment shifter sits at
the south end of its channel. The candidate register file is one fenced region beside
the SAD lanes, where the F1 and F2 pairs meet, 7.6% of the core. Since
release 4.0 the three SAD lanes have a fence of their own against the
region's west edge, of the region's height and at half density, since global
placement of release 4.0's netlist left them 11 um west of the region. The two row-store macros face each other
across a channel in the south-east corner beside the scheduler and the east
ports.

=========  ========================================  ==========
edge       ports                                     reason
=========  ========================================  ==========
north      fill_*                                    frame store
east       vec_*, res_*                              estimator and output
west       h*                                        fabric
south      scan_*; clk and rst_n at the west end     clock spine ends at the south-west corner
=========  ========================================  ==========

Macros are not rotated, since their supply pins are horizontal M4 stripes.

Clock tree
----------

``clk`` enters at the south-west corner, the far end from the north-east
macros. A trunk of four ``BUFx12f`` buffers takes it about 117 um, north on M7
and then east on M6, to the centre of the registers on ``clk``, and the tree is
built below the trunk's last buffer, gated branches balanced with the rest.
ASAP7's width table has no double-width rule for M6 and M7, so the trunk uses
0.16 um wires at 0.072 um spacing, and every clock net above the leaves routes
on M6 and M7. Each macro's clock comes through the clock gate in its SRAM
wrapper. The ten gates are taken off the net before the tree is built and hung
on the tree after it, one level above the register leaf nearest the macro and
only on nets that no other gate feeds, each gate driving its macro's pin through
a ``BUFx12f``, since a macro pin loads as much as 40 flops (section "Dynamic
power"). ``hclk`` has a small tree from its pin on
the west edge.

The budget is 350 ps of insertion and 80 ps of skew at every register and
macro clock pin. At about 160 x 125 um the trunk costs some 100 ps at SS, which
leaves about 250 ps for the tree. The routed tree reaches 277.1 ps of
insertion and 34.9 ps of skew at SS in the release 1.0 run, and the 1.25 GHz
grade's tree 271.2 ps and 32.4 ps (see the run records).

Power
-----

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
rails, M5 straps over the macros to their M4 stripes, M6 straps, M7 straps every
5.4 um, and M8 and M9 straps 2 um wide every 6 um. Sign-off feeds each rail at
the chip's bumps, a 50 um array per rail on M9 with VDD and VSS offset by half
a pitch, six points a rail on this die. Static drop must stay within 3% per
rail, 21 mV at the typical 0.7 V, with each SRAM counted at 1.5 mW.

The block draws about 56 mW, 47 mW of it in the ten SRAMs, or about 80 mA a
rail through six points. M9 has 0.4 ohm a square, so the current must spread
through a dense upper mesh: with 1.6 um straps every 21.6 um on M8 and M9 the
drop reached 6.4%, and the dense mesh brings it to 2.4% (see the run records).

Timing and Vt
-------------

Corners are SS (0.63 V, 100 C) with maximum RC, FF with minimum RC, and TT,
with 5% early and late derates. The SRAM has only a typical view, so its arcs
carry 10%, and every figure that rests on it is an estimate. Its clock to
output is 218 ps and its setup and hold 50 ps. LVT is the base flavour. SLVT is
used only where a path needs it, within 25% of cells, and a slack-preserving Vt
swap after routing recovers leakage, as in "Gate Sizing and Threshold Voltage
Assignment for High Performance Microprocessor Designs" (section "Power
Reduction at Physical Level").

Leakage recovery
----------------

Release 1.0 has no RVT cell, and RVT leaks about a tenth of LVT at the same
footprint. Release 1.1 recovers that leakage by an ECO on the routed 1.0
database, as in "Gate Sizing and Threshold Voltage Assignment for High
Performance Microprocessor Designs" (sections "Timing Quality of Results" and
"Our Approach"): cells are swapped after timing has converged, and each
endpoint's existing slack is its target, so that the closed design's timing is
kept.

- A cell may take the twin of another flavour with the same footprint: RVT for
  LVT or SLVT, or LVT for SLVT. The kit's three LEFs differ only in the
  implant layer, so no cell moves and no wire changes.
- The clock tree keeps its cells: every buffer, inverter and clock gate reached
  from ``clk`` and ``hclk``. Flops may be swapped, since they keep their places
  and their clock pins.
- Each endpoint keeps the smaller of its 1.0 slack and a guard band G: setup at
  SS against G_setup and hold at FF against G_hold, in both modes. Since
  release 3.0 an endpoint of a class that the spare plan lets a patch enter
  keeps the smaller of its slack and the patch allowance instead of G_setup
  (section "Spare cells and metal-only changes"), 125 ps in release 3.0 and
  160 ps since release 4.0, less 2 ps where its slack is already below the
  allowance, since a swapped flop moves the arrival of
  every flop on its clock leaf by a fraction of a picosecond. Candidates are
  chosen against G_setup as before, and the timer takes back every swap that
  brings such an endpoint below its target. The sum over
  endpoints of slack below G, the project's form of TTNS, must be no worse than
  in 1.0.
- Cell leakage must fall to half of 1.0's or less at TT and at SS (100 C), and
  total power must not rise.

The guard bands cover what the ECO's own timing can't see:

- G_setup = 25 ps. The SRAM has only a typical view, whose arcs already carry
  10%. Another tenth of its 218 ps clock to output (22 ps) is kept for the slow
  corner, and 3 ps for the difference between the layout's extraction and
  sign-off's, which read the 1.0 setup slack 1.6 ps apart.
- The recovery's own timing holds each guard higher by the amount that
  sign-off's timing of the routed layout reads that endpoint below it, and by
  a further 1.5 ps, since the difference moves with the swaps. Before release
  4.0's recovery sign-off read a fill port path 5.0 ps and the hold of a scan
  input 3.2 ps below the layout tool, where a single margin of 1.5 ps had
  served release 3.0, and a single margin of 6.5 ps cost 5 uW of leakage. The
  flow therefore runs sign-off's timing of the routed layout ahead of the
  recovery.
- G_hold = 10 ps, the layout flow's own hold margin after the tree. The ECO's
  timing and sign-off read the 1.0 hold slack 1.2 ps apart, which is the only
  part that this project has measured. The rest is an allowance for the
  block's place in the chip's flat timing, where the top's clock and wires can
  move hold inside the block, and for hold into the macros, which rests on the
  typical view. Neither has been measured here.

Candidates are ordered by leakage saved at TT per picosecond added at SS, both
taken from the kit's tables (the mean of each cell's leakage states and of its
delay tables). A batch of 2,000 takes only cells whose worst slack through any
pin leaves room for the swap above G_setup, is timed incrementally, and loses
again every cell of the batch on the worst path of an endpoint that broke its
target, until no endpoint does. A cell on no such path comes back through its
nets, where a swapped flop's clock pin loads a leaf that the path's own flops
share. Seven rounds let a swap use half and then all of a cell's room, offer
the SLVT cells that could not go to RVT a swap to LVT, and then let a swap use
three and six times the room, since the tables' mean delay overstates what a
lightly loaded cell adds, and the timer and the take-backs decide. The ECO times the
shift enable free with the layout flow's 400 ps budget on ``clk``, so the scan
enable's paths, which the timing models carry, keep their targets as well.

1.25 GHz grade
--------------

The same film shown on a 144 Hz panel needs 120 interpolated frames a second,
15.55 million blocks a second. A fully flagged block takes 16 cycles plus four
per entry, 80 cycles at E = 16, so the block carries that rate from
1.244 GHz, and the grade runs ``clk`` at 1.25 GHz (800 ps), 80.4 cycles a block.
Its limits ask at most 80 cycles a block for the sustained workload and for
the slowest bench run. The bench gave 65.29 and 76.49 cycles at 1.12 GHz, and
cycle counts do not depend on the period.

The grade drops into release 1.1's place in the chip. The die, every pin with
its name, layer, place and shape, and the clock entry at the south-west corner
are release 1.1's: the floorplan reads the die size and the signal pins from a
pin table of release 1.1's LEF abstract, and a check compares the grade's
abstract with the same table. The grade's own synthesis at 800 ps, with the
fill port's slice, gives 24,065 logic cells and 3,763 um2, 53.6% of the same
core with the macros, where the plan asks 53% and the floorplan check allows
one point either way. Everything else keeps the 1.12 GHz targets: 5% OCV, 27 ps of
setup and 8 ps of hold uncertainty, the port budgets in ns (490 ps on the fill
port, 360 ps on the vector port, 400 ps on outputs, 1.25 ns on AHB-Lite), 350 ps
of insertion, 80 ps of skew and 25% SLVT. The SRAM is counted at 1.68 mW in
the drop (1.5 mW scaled with the clock). The layout is built at 800 ps, and the
1.12 GHz sign-off times the same layout at its own period.

The budgets at 800 ps at SS, with the tree's 260 to 280 ps of insertion on
both ends, are below. The 5% derates are counted in: on the 160 to 180 ps of
tree that launch and capture don't share they cost about 17 ps, and the data
path loses a further 5% of its delay.

- register to register: 800 - 27 (uncertainty) - about 20 (setup) - about 70
  (clock to output) - 17 = about 665 ps of derated logic and wire, about 630 ps
  as underated delay, less the skew between the two flops;
- fill port input to a register: 800 - 490 - 27 - 20 = about 260 ps, about
  245 ps underated, of which the port's input buffer and hold buffer take 40
  to 75 ps;
- vector port input: 800 - 360 - 27 - 20 = about 390 ps;
- register to an output: 800 - 400 - 27 - 70 = about 300 ps;
- register to an SRAM input: the macro's 50 ps of setup with its 10% derate in
  place of the flop's, about 650 ps; SRAM read to a register: 800 - 218 x 1.1
  (clock to output) - 27 - 20 = about 510 ps.

Timed at 800 ps, release 1.0's placed and tree-repaired netlist
(``flow/endpoint_classes.tcl``, functional reading) showed which classes miss:

==========================  ============  ============  =======================================
class                       below 0 ps    below 130 ps  worst at 800 ps, release 1.0 placed
==========================  ============  ============  =======================================
port (fill, vector, AHB)    11            269           -75.4 ps, ``fill_valid`` to ``u_fill``
register file write         62            909           -28.5 ps, ``u_research`` to an entry
register file read          0             0             +616.7 ps
SRAM read                   0             0             +415.8 ps
SAD lanes                   34            198           -35.4 ps, into ``stage_difference``
control                     25            359           -29.7 ps, ``u_research`` score
==========================  ============  ============  =======================================

The fix of each class, and what the grade's own layout gave (flow timing on
the placed and routed database, functional reading):

- Fill port. The 490 ps budget leaves about 245 ps for the column accounting
  behind ``fill_valid``. A full-rate register slice on the port takes that
  logic off the port, at one more cycle of fill latency (section "Fill
  port"). Without the slice, synthesis and repair at 800 ps closed the path in
  the grade's first layout (+33.2 ps routed, +34.0 ps in sign-off's timing),
  but the port stayed the worst class, at +20 to +23 ps in the flow's timing
  once the grid and margins below were set, under the leakage recovery's 25 ps
  guard. A port's path also moves with the mean clock arrival that its delay
  counts from, which the recovery's flop swaps shift, so the recovery could
  not hold those endpoints to their targets. With the slice the port's worst
  path ends in a slice flop at +87.9 ps placed and +64.1 ps routed.
- Register file write. The write that must be readable in the next cycle can't
  be pipelined. The fenced region beside the lanes is release 1.0's and is
  already in the figure above, so the fix is Vt and sizing on the write
  selects and the origin arithmetic ahead of them. The grade's layout gave
  +37.5 ps placed and +40.9 ps routed. A shallower write path (origins formed
  while the previous block scores its candidates) stays in reserve and is not
  built.
- SAD lanes and control. Logic paths of about 650 ps: Vt and sizing, with SLVT
  where a path needs it. SAD +33.9 ps placed, +34.2 ps routed; control +46.5
  and +70.9 ps.
- Register file read and SRAM read keep more than 400 ps and need nothing.

The layout has 5.4% SLVT cells before the leakage recovery and 1.4% after it,
against 25%.

The crossing's idle counts hold at 800 ps. The ``clk`` sender waits for four
``hclk`` cycles and three of its own, 10 + 2.4 = 12.4 ns, against 24 cycles or
19.2 ns. The ``hclk`` sender waits for four ``clk`` cycles and three of its
own, 3.2 + 7.5 = 10.7 ns, against 8 cycles or 20 ns. The crossing's unit bench
at 800 ps finds every acknowledge after a capture of its word.

Power rises with the clock. Sign-off's power takes the SRAMs' internal power
from their Liberty view and adds the specification's figure for each, 1.5 mW
at 1.12 GHz and 1.68 mW at 1.25 GHz, which the drop counts too (51.9 mW of the
SRAMs in 63.3 mW at 1.25 GHz on the routed layout before the recovery). Both
rest on the typical-only view and are estimates. Section "Dynamic power" gives
the power by cause and what the block does against it.

Synthesis and every repair stage run at 800 ps. The leakage recovery then
runs on the grade's routed layout with the same guard bands and endpoint
rule, and its layout is the one handed off.

Spare cells and metal-only changes
----------------------------------

Once the base layers of the block are made, a change of function that needs a
new cell costs every mask again. The block therefore carries spare cells from
release 2.1 on, so that a late change can be made in the metal and via layers
alone. We plan them for a class of changes, not for one change: a few
registers and some tens of gates, such as a new flag, a changed enable or an
added term in a decode, placed anywhere in the block, with the logic that a
change taps and the pins that it drives within D of one complete cluster
(section "Reach and distance").

Cluster
~~~~~~~

Spares come in clusters, each a compact group of cells on neighbouring rows, so
that a patch can build a small cone in one place with short wires inside it.
There are two kinds. A plain cluster serves ``clk`` logic anywhere in the
block. An interface cluster also holds ``hclk`` flops and more of the gates
that a change at the register interface or the crossing uses, and stands only
within D of the registers on ``hclk``:

================  =====  =========  ==================================================
cell              plain  interface  use
================  =====  =========  ==================================================
``SDFHx1``        3      3          registers on ``clk``, a 3-bit counter
``SDFHx1``        \-     4          registers on ``hclk``
``INVx1``         4      7          the true output of a flop (``SDFHx1`` has only
                                    ``QN``), inversion
``BUFx2``         2      2          delay for hold
``BUFx4f``        1      1          a run out of the cluster
``NAND2x1``       2      3
``NOR2x1``        2      3
``AND2x2``        1      1
``OR2x2``         1      1
``AOI21x1``       1      1          an enable with a clear, a set term
``OAI21x1``       1      1
``AOI22x1``       1      2          a two-way select
``OAI22x1``       2      3          a register's hold mux, a two-way select
``XOR2x1``        1      1          a compare or a toggle
``TIELOx1``       1      1          ties every input of the cluster
``TIEHIx1``       1      1          a constant 1 for a patch
================  =====  =========  ==================================================

That is 24 cells in a plain cluster and 35 in an interface cluster. The gates
cover every two-input function and the usual mux, enable and clear forms in
one or two levels, so a change of three registers and about 15 gates fits one
plain cluster, and a larger one takes its neighbours as well. The ``hclk``
domain holds only the register interface and the crossing's ``hclk`` side, so
a change on ``hclk`` can only be made next to them, and ``hclk`` flops
elsewhere would only spread its tree over the block.

Release 3.2's change, the first made on the spares, set the contents above.
Its register interface side took 28 cells (four flops, eight ``INVx1``, four
``NAND2x1``, four ``NOR2x1``, three ``OAI22x1``, two ``AOI22x1``, two
``AND2x2`` and one ``OAI21x1``), where the clusters of release 3.0 held two
inverters and one ``OAI22x1`` each, so five cells went to clusters 37 to 57 um
away (run record "RESULT_STALL flag"). A spare flop has only ``QN``, so a
register whose true value is read needs an inverter, and a register with an
enable needs a hold mux, which is an ``OAI22x1`` on ``QN``. Every cluster
therefore has an inverter for each flop and one more ``OAI22x1`` than before
(two more in an interface cluster), and an interface cluster holds the 28 cells of that change but for one
``INVx1``, one ``NAND2x1``, one ``NOR2x1`` and one ``AND2x2``. Every register
on ``hclk`` lies within D of three interface clusters, so a change of that
size takes at most two of them and leaves a whole one within D of every
``hclk`` register for the next. Every register of the crossing on ``clk``
lies within D of two complete clusters of either kind, so that a change there
leaves one.

Reach and distance
~~~~~~~~~~~~~~~~~~

A patch costs time in three places, all at SS in functional mode:

- The tap. The run from the tapped net to the cluster loads the tapped driver,
  and every path through that net pays for it. The weakest driver in the
  layout is an x1 cell, since synthesis and repair use no smaller one. Its own
  delay rises 5.05 ps a femtofarad (``NAND2x1``, LVT, 50.2 ps at 6 fF and
  80.6 ps at 12 fF with a 40 ps input slew), and the cells after it see a
  slower edge. Release 3.2 measured both together: a tap of 3.3 fF on an x1
  flop's output cost its path 28 ps, 20 ps in the flop and 8 ps in the two
  cells after it, which is 8.5 ps a femtofarad.
- The spare gates. Two levels inside the cluster take about 35 ps each at the
  slew that a run delivers and a load of 3 fF (40 ps input slew: ``NAND2x1``
  35.1 ps, ``XOR2x1`` 38.6 ps, ``AOI22x1`` 32.9 ps), about 70 ps.
- The run from the last spare gate to the pin that it drives. The level's
  figure already holds 3 fF of it, so the run adds 5.05 ps a femtofarad on
  the rest. A spare gate sees no slower edge ahead of it.

A signal wire has 0.15 fF and 32.3 ohm a micron in sign-off's extraction
(release 3.2 measured 0.14 to 0.15 fF; the first plan took 0.173 fF from the
layout tool's rules). A spare gate's input is about 1.0 fF (``NAND2x1``
0.96 fF, ``OAI22x1`` up to 1.16 fF), and 1.5 fF for ``XOR2x1``. A run of L um
then carries 0.15 L + 1.0 fF and its own wire delay is about 0.0024 L^2 ps.
At 30 um:

==========================  ======  ==========================================
part                        ps      from
==========================  ======  ==========================================
tap on an x1 driver         49      8.5 ps/fF x 5.5 fF, 2 ps of wire
two spare levels            70      35 ps each at 3 fF
run from the last gate      15      5.05 ps/fF x (5.5 - 3) fF, 2 ps of wire
sum                         134
allowance                   135
==========================  ======  ==========================================

The new nets of release 3.2's patch, each from a spare to one load, routed at
0.96 to 1.04 times their Manhattan length (13 runs of 15 to 57 um), so the
table takes the Manhattan length. The worst case of the class, an x1 flop's
output tapped at 30 um into an ``XOR2x1``, with both runs a tenth longer than
their Manhattan length, costs about 145 ps by the table and 137 ps by the
kit's tables, and then keeps 15 to 23 ps of the guard band below.

The slope of 8.5 ps a femtofarad holds for every x1 driver in the layout but
two kinds. The kit's tables give 4.8 to 5.2 ps a femtofarad of the driver's
own delay between 6 and 12 fF for each x1 cell that release 4.0 uses, and
7.2 ps for ``AOI211x1`` (7 cells) and far more for the outputs of ``FAx1``
(440 cells). A patch takes no tap on those two kinds, and taps the net that
such a cell drives after its next stage, or a net upstream, instead.

The allowance bounds the paths that already run through the tapped net and
through the pin that the patch drives. A patch also makes a new path, from
the tapped net's arrival to the driven pin's required time, and the slack of
neither endpoint bounds it: a late tapped net joined to a pin whose own
inputs arrive early can miss by far. The patched layout is therefore timed
with every path through each run (``make patch-reach``, as for release 3.2),
and a run whose new path misses taps an earlier net.

The first plan gave each run 32 ps (0.87 L + 0.0028 L^2 + 3 ps at 0.173 fF a
micron and 5.05 ps a femtofarad) and came to nearly the same sum. Release 3.2
showed that this was optimistic for the tap and pessimistic for the run from
a gate: its ``OAI22x1`` drove 57 um in 47 ps and its ``NOR2x1`` 57 um in
73 ps, level included, where the first plan gave 97 ps. A run from a spare
flop costs about 62 ps of clock to output with no wire and 6 ps more a
femtofarad (its 55 um run cost 57 ps against the 59 ps predicted), but such a
run starts a new path with a whole period and taps nothing. The plan
therefore asks:

- D = 30 um, measured in Manhattan distance from every site of the
  standard-cell rows to the nearest complete cluster, and from every register
  on ``hclk`` to three complete interface clusters.

A patch whose tap and load are both within D of one complete cluster
therefore stays within 135 ps. D from every site does not put any two sites
up to 60 um apart within D of one cluster: on the grid of clusters below,
only sites up to about 25 um apart are sure to share one. Farther apart, each further 30 um through a spare ``BUFx4f`` in a cluster on
the way costs about 31 ps (40 ps input slew, 6 fF), so a corner-to-corner
patch of about 290 um costs some 400 ps (a tap, two levels and a run, 134 ps,
and about 270 ps of hops at the worst edge's 33.7 ps), which only the register file's read and the SRAM
read paths leave. A deeper cone starts from a spare register instead, so that
its levels sit between two flops.

The leakage recovery keeps this room where a patch may go. Every functional
setup endpoint has a class, and on the classes that a patch may enter it keeps
the smaller of the endpoint's slack before the recovery and 160 ps, while the
others keep its 25 ps guard (section "Leakage recovery"). The 160 ps is the
135 ps above and the 25 ps guard, which covers the SRAM's typical view and the
difference between the layout tool's extraction and sign-off's, where the
recovery judges its swaps. A patch that spends its whole 135 ps on an endpoint
that the recovery brought to 160 ps then ends at the guard band, as the
recovery's own swaps do. Release 3.0's recovery kept 125 ps, which left a
patch of full runs 8 ps short in the layout tool's timing, so release 3.2's
patch had to show the slack of every path through its tapped nets (run record
"RESULT_STALL flag"). Since release 4.0 the recovery keeps 160 ps.

Release 2.1's recovery held 25 ps everywhere and left 52.9% of the 7,070
functional endpoints with 125 ps or more; on the same layout the rule of
125 ps cost 1.3 uW of cell leakage at TT. In release 3.0's hand-off layout, in
the layout tool's timing at SS (``make patch-room``), the share with at least
125 ps was:

===========================  ========  =========  ===========  =====================
class                        patch     endpoints  with 125 ps  before the recovery
===========================  ========  =========  ===========  =====================
register interface           yes       137        100%         100%
crossing                     yes       178        100%         100%
scheduler                    yes       547        87.8%        86.7%
vector and result ports      yes       34         100%         100%
re-search                    yes       471        99.2%        99.2%
window fill                  yes       166        100%         100%
windows, address generators  yes       1,068      100%         100%
anchor                       yes       1,728      99.5%        99.4%
register file read           yes       172        100%         100%
row store                    yes       276        100%         100%
fill port                    no        265        2.6%         2.6%
register file write          no        1,024      0.4%         48.9%
SAD lanes                    no        282        32.6%        74.8%
macro inputs                 no        696        98.4%        100%
clock-gate enables           no        36         27.8%        66.7%
all patch classes                      4,780      98.3%        98.2%
all functional                         7,083      77.6%        86.6%
===========================  ========  =========  ===========  =====================

``make patch-room`` counts 160 ps and 135 ps since release 4.0, and its
figures for the release 4.0 layout are in run record "Release 4.0".
An endpoint of a patch class that was short of the allowance before the
recovery may lose at most 2 ps more (section "Leakage recovery"). The reset
synchronizer (3 endpoints, 100%) is a patch class as well. Every path through
each tapped net counts, not only the endpoint that the patch drives.
A term can't therefore enter the register file's write, the SAD lanes or the
fill port, nor a clock gate's enable, whose check uses the gate's earlier
clock, which since the macro clock gates includes every macro's access
condition, nor a macro's input, whose hold asks more delay than a cluster gives
(section "Dynamic power"). A change there is outside this class and needs an all-layer build.
Where a control path has too little room, the patch taps a net further
upstream that has more, or a stronger driver.

Hold at FF needs its own allowance. A new path between registers on different
leaves must cover up to 32 ps of skew, 8 ps of uncertainty, the flop's hold
time (6.7 ps at FF) and the flow's 10 ps hold margin, less a clock to output
of about 35 ps at FF (``SDFHx1``, the kit's tables), so about 22 ps of delay.
The cluster's two ``BUFx2`` give about 18 ps (release 3.2) and a spare level
about 8 ps, so such a path takes the pair and at least one level. An inverter
pair alone (about 15 ps) is not enough.

A path from an input port into a spare flop has no clock to output, and the
port's minimum input delay of 0 counts from the mean ``clk`` arrival. Its
delay at FF must cover the flop's leaf offset from that mean with the 5%
derate of the leaf's own insertion (about 8 ps at FF), 8 ps of uncertainty,
the hold time and the 10 ps margin, so the offset plus about 33 ps. A spare
level gives about 20 ps on such a path with the port's input buffer, two
levels about 33 ps, and the ``BUFx2`` pair about 18 ps more. In release 3.2
two levels and the pair covered a leaf 22 ps after the mean with 14.2 ps to
spare in sign-off's timing. A patch whose flop lies later than its path's
delay allows takes a neighbouring cluster's pair as well.

Count
~~~~~

The count follows from D. The rows south of the window band are about 162 by
82 um, which a 30 um grid covers with 6 by 3 clusters, and each of the band's
four 7 um channels needs its own, since its north end lies 42 um from the
rows. That makes about 22 plain clusters. The registers on ``hclk`` sit in the
south-west corner, and each needs three interface clusters within D, so the
stage adds interface clusters until each has them, at least three. In
release 4.0 they spread over 52 by 19 um, and the stage placed nine, after
which each register has five or more within D. The crossing's registers on
``clk`` sit beside them, where the row cover and the interface clusters put
three or more clusters within D of each. With 23 plain clusters that makes
867 cells, 3.6% of release 4.0's 24,174 logic cells (equal to release 3.2's
changed copy), above the 1 to 2% that blocks of this kind carry, which we
accept for a block whose control and register interface are changed late. Each cluster's flops also take ``scan_en`` through a
``BUFx2`` of their own, one for each clock, which the count leaves out.
The placement stage gives the exact count, and the spare check fails where a
site lies farther than D from a complete cluster or a register on ``hclk``
has fewer than three complete interface clusters within D, or a register of
the crossing on ``clk`` fewer than two complete clusters. In release 2.1's
base the stage placed 20 clusters, six of them with ``hclk`` flops, 444 cells
or 1.8% of the logic cells (run record "Spare cells"). Run record "Release
4.0" gives release 4.0's count.

Threshold voltage and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare cells are LVT, the base flavour, since an implant is a base layer and a
patch can't change a spare's flavour later. An LVT spare leaks about ten times
an RVT one. Measured in the layout, where every input sits at 0, the first
kit's 454 spares in release 2.1's trial (22 clusters) leaked 0.517 uW at TT
and 4.55 uW at SS, about 1.8 times the kit's tables' mean (run record "Spare
cells"). At the same rate release 4.0's 867 spares leak about 1.0 uW at TT,
0.5 uW more than release 3.0's, against the 4.2 uW between release 3.1's leakage
(1.3173 mW) and sign-off's goal (1.3215 mW). The larger patch allowance costs
more than the spares do: on release 2.1's layout the rule of 125 ps cost
1.3 uW against the plain guard band, and 160 ps also bars the swaps that
would take a patch-class endpoint with more than 125 ps of slack below 160 ps.
Run record "Release 4.0" gives the measured cost. The leakage recovery leaves spares as
they are.

Placement, ties and outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clusters are placed by a flow stage after global placement, when the registers
on each clock have their places. The stage picks plain cluster points that
cover the standard-cell rows within D, then adds interface clusters until
every register on ``hclk`` has three within D, each time where the most
registers still lack one. It finds free sites for each cluster near its point
by query of the rows, macros and placement blockages (four rows for a plain
cluster and six for an interface cluster, so that both fit the band's
channels), places the cluster's cells there as fixed instances, and lets detailed placement move the few cells
that overlap them. Every input of a spare gate and the D input of a spare flop
are tied to the cluster's ``TIELOx1``, so that no input floats and the gates
hold a constant state. The spare flops of each clock take ``scan_en`` through
an ordinary ``BUFx2`` of the cluster's own, which the repairs may size and
move, since an untouchable pin can't be moved onto a new buffer. Gate outputs are left without a net, so they carry no
wire and no antenna. The ``TIEHIx1`` drives nothing until a patch needs a
constant 1.

Spare cells are marked so that no repair may remove, resize or swap them:
placement repair, the tree, hold repair, the timing repair after routing and
the leakage recovery. A project check compares the spares of each layout with
the placement stage's (names, cells, places and ties), except the spares that
a patch lists as used, and measures the coverage of the unused complete
clusters. On the base it fails where a row site lies farther than D from a
complete cluster, a register on ``hclk`` has fewer than three complete
interface clusters within D, a register of the crossing on ``clk`` fewer than
two complete clusters, or a complete cluster has no two flops of one clock
that follow each other in a chain. On a patched layout the partly used clusters no longer count
as complete, so the check reports their coverage and does not fail on it, and
the figure says how far the next patch must reach.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

Spare flops are on the clock tree of their domain from the start, 78 sinks
beside about 6,100 flops on ``clk`` and 12 beside 197 on ``hclk`` in release
4.0, and are balanced with the rest. Using one therefore changes no clock net and no clock
cell, and the tree keeps its insertion and skew. Spare flops are scan flops,
stitched into the chains of their domain by location with the rest. A patch
connects only a spare flop's D input and its output, never its clock, ``SE``
or ``SI``, and the chain goes on through its ``QN`` pin, so a used spare still
shifts in its chain and its new logic is captured like any other register's.
A spare used as a synchronizer's first stage must feed only its second stage,
so a new synchronizer takes two spare flops that follow each other in the
chain, and no chain ends on a spare. The stitch orders each chain by
location, and the spare check fails where a complete cluster has no two flops
of one clock that follow each other in a chain.

What a patch may do
~~~~~~~~~~~~~~~~~~~

A metal-only patch may:

- connect and disconnect pins of existing and spare cells, and add nets;
- take a constant from a cluster's ``TIELOx1`` or ``TIEHIx1``;
- route the nets that it touches again, and only those, on M1 to M7 and the
  vias between them, onto the cells' pins but never through a cell's own
  shapes.

It may not:

- add, remove, move, flip or resize a cell, or give it another master of the
  same footprint, fill, taps and decaps included;
- swap a cell to another threshold voltage, since implants are base layers;
- change a clock net, a spare flop's ``SE`` or ``SI``, the power grid on any
  layer, M8 and M9, a pin or the outline;
- add an antenna diode. An antenna fault on a touched net is fixed by a
  change of layer.

A patch whose path needs more than the time above, or more gates than the
clusters within reach hold, is a finding against this plan, and the plan and
the base change with the next all-layer build. That build also folds every
metal-only change made so far into the RTL, the model and the bench, as
release 3.0 folded release 2.1's MARK_ERROR clear and release 4.0 release
3.2's RESULT_STALL flag, and places the spare clusters whole again.

Sign-off judges a patch as it judges the block, and adds ``frozen`` against
the base's hand-off layout with its base layers, pins and outline kept,
``equiv`` against the changed RTL's synthesis and ``rtl`` against the changed
RTL. The changed RTL and its tests stay a patch to a copy of the base's
sources, so that the base can always be built again.

Release 3.2's patch
~~~~~~~~~~~~~~~~~~~

Release 4.0 has this change in its RTL and places its spares whole again. The
patch below is release 3.2's, on release 3.0's layout, and its measured
figures set the revisions of the sections above.

``STATUS.RESULT_STALL`` is set at the result port on the east side of the
rows and read at the register interface in the south-west, across most of the
die. The change adds five registers, moves the D input of ``hrdata[9]`` and
adds an OR term to the start of a set. Synthesis of the changed copy gives the
new function and the metal-only change stage maps it onto the spares. We hold
the new registers to clusters, since the stage's relaxation alone put the
flag in cluster 04, in the middle of the die, and its set term 87 um from the
input buffer of ``res_ready``, on a path that the port's 360 ps input budget
already shortens:

=================================  =====  =======  ============  ======================================
register                           clock  cluster  place (um)    reason
=================================  =====  =======  ============  ======================================
``u_sched.status_word[8]``, flag   clk    11       102.1, 59.9   14 um from ``res_valid``'s register
``u_cfg_cdc.status_hold[8]``       clk    00       43.6, 6.5     beside ``status_hold[7]`` (54.9, 9.7)
``u_cfg_cdc.status_word_h[8]``     hclk   00       45.0, 6.2     beside the register interface
``u_cfg_cdc.stall_clear_request``  hclk   00       45.0, 6.5     beside ``clear_request`` (49.1, 13.0)
``u_cfg_cdc.stall_clear_hold``     hclk   00       43.6, 6.8     beside ``clear_hold`` (53.8, 13.0)
=================================  =====  =======  ============  ======================================

Each long path then starts and ends at a register and has a whole period.
The main runs, measured in Manhattan distance between cell origins, with the
delay that "Reach and distance" predicts for an x1 driver (0.87 L + 0.0028
L^2 + 3 ps), are below. The patch has 75 runs in all, each a driver and a
load that it connects, and ``make patch-reach`` tables every one of them with
its wire, its load and its delays in sign-off's extraction (run record
"RESULT_STALL flag"). Where a driver has several runs, as the flag and
``status_hold[8]`` have (their own mux's feedback as well), its load is the
sum, so the column is the least that each run costs:

=================================  =================  ===========  ======  =========  ========================
run                                from               to           L (um)  predicted  path
=================================  =================  ===========  ======  =========  ========================
tap of ``res_valid``               its register       cluster 11   16.5    18 ps      clk, result port
tap of ``res_ready``               its input buffer   cluster 11   34.5    36 ps      clk, 360 ps input budget
flag to the status word's mux      cluster 11         cluster 05   55.1    59 ps      clk
mux to ``status_hold[8]``          cluster 05         cluster 00   56.8    61 ps      clk
``status_hold[8]`` to its capture  cluster 00         cluster 07   33.7    36 ps      crossing into hclk
capture to ``status_word_h[8]``    cluster 07         cluster 00   35.4    37 ps      hclk
held clear to the clear term       cluster 00         cluster 05   56.6    61 ps      crossing into clk
clear term to the flag             cluster 05         cluster 11   57.1    62 ps      clk
=================================  =================  ===========  ======  =========  ========================

The two runs across the block, flag to ``status_hold[8]`` and held clear to
the flag, each pass a gate of the cone in cluster 05 (the status word's mux
one way, the clear's NOR the other), so no run is longer than 60 um and no
``BUFx4f`` hop is needed. From the flag to ``status_hold[8]`` the plan thus
predicts 120 ps of wire and one level of 35 ps, 155 ps of the 800 ps period
after the flag's clock to output. The clear takes the copy of the capture
strobe nearest to it (56.2, 14.8) and adds 123 ps of wire and three levels
(NOR, OAI22, AND2). The flag's set term taps ``res_valid`` and ``res_ready``
in cluster 11 and adds two levels there.

Hold at FF binds on the path from ``res_ready``. The port's minimum input
delay is 0 at the mean ``clk`` arrival, and there is no clock to output, so
the allowance of "Reach and distance", which is for a path between registers,
does not apply. The flag's leaf is 22 ps after the mean arrival, so the path
needs 22 ps, 8 ps of uncertainty and the flop's hold time (6.7 ps at FF), about
37 ps, where the input buffer, the OAI22 and the AND2 give 33 ps: a first
layout without delay cells missed hold by 4.1 ps in the layout tool's timing.
The patch therefore takes its tap of ``res_ready`` through the two ``BUFx2`` of
cluster 11. The path from ``res_valid`` starts at a register on a leaf near the
flag's, and its clock to output covers it.

The taps load existing nets. The tap of ``res_ready`` (34.5 um) and that of
the capture strobe (36 um) lie beyond D, so the worst setup at SS through every
path of each tapped net must keep room: through the buffered ``res_ready``
94.8 ps before the change, and through the strobe's copy 210.5 ps, both in
sign-off's extraction of the base. The tap of ``res_valid`` loads the output
register of the result port, whose path to the port has 171.8 ps before the
change. The stage copies the whole read mux of ``hrdata[9]`` from the new
synthesis, so the bit still reads ``T_MATCH[9]`` and ``LIMIT[9]``, and the
mux of ``status_word_h[8]`` takes the offline clear and ``hresetn`` as bits 0
to 7 do. The formal proof of the changed layout against the new synthesis
covers both.

``stall_clear_hold`` joins the qualified crossing of the held set (it is taken
only when ``cfg_capture`` is 1, like ``clear_hold``), and ``status_hold[8]``
joins the held status word (taken on ``status_capture``). The layout keeps the
spares' names, so the change's sign-off configurations name the two spare
flops that start a crossing. Sign-off finds the crossings' receiving ends and
pairs the other three new registers with their spares itself, and the
constraints bound every path between the clocks by clock, not by register
name. The five spare flops stay in their scan chains.

The patch takes 37 spares in six clusters: 14 in cluster 00, 9 in 07, 5 in
11, 4 in 05, 3 in 04 and 2 in 03. The ``hclk`` side needs more ``OAI22x1``
than clusters 00 and 07 hold, so the hold mux of ``stall_clear_hold`` and an
inverter pair of the read data's mux are built in clusters 03 and 04, 37 to
57 um away, on paths of 2.5 ns. After the patch no complete cluster lies
within D of the register interface: the farthest row site is 69.6 um from a
whole cluster, and the farthest ``hclk`` register 71.9 um from a whole cluster
with ``hclk`` flops (``make checks-change``), so the next change there must
reach the partly used clusters' free cells or needs an all-layer build.

Dynamic power
-------------

Sign-off measures power on the bench's sustained workload, simulated on the
final netlist with extracted wires at the signed-off period. It takes each
macro's internal power from the macro's Liberty view and adds the
specification's 1.68 mW a macro on top (the ``macro_mw`` of the grade's
limits). At 800 ps it gave release 2.1 64.25 mW (sign-off run 27, 13,869 ns of
workload). Both macro parts rest on the kit's typical-only view and the stated
figure, so this and every figure below are estimates. By cause, from the
per-instance figures of that run:

=================================  ========  ==========================================
cause                              mW        note
=================================  ========  ==========================================
macros' stated power               16.80     1.68 mW each, added by sign-off
macro clock pins                   33.64     3.364 mW each, 1.345 pJ an edge
macro leakage and other pins       1.43      1.29 mW leakage
registers                          6.08      6,364 flops, by unit below
clock tree                         3.16      trunk, tree, gates, macro clock buffers
other logic                        3.15      cell leakage included (about 0.02 mW)
total                              64.25
=================================  ========  ==========================================

The registers' 6.08 mW lie mostly in the control units: the scheduler 0.83,
the re-search 0.70, the fill accounting 0.53 and the fill port's slice 0.51,
the four windows' address and data registers 1.70 together, the anchor 0.48,
the row store 0.40, the register file 0.27 (behind its own gates) and the
crossing 0.20 mW.

The macro view charges 1.345 pJ on each rising and each falling clock edge,
2.69 pJ a cycle or 3.364 mW at 1.25 GHz, whether ``ce_in`` is high or not, so
the macros' clock pins take more than half of the power, though most cycles
access no macro. In the sustained workload ``ce_in`` is
high in 53% of cycles for the F1 and F2 windows, 41% for F3, 33% for F0, 2.6%
for the row store's low macro and never for its high one, a mean of 36% over
the ten macros. The view is the kit's typical-only stand-in, and a compiled
memory draws far less in a cycle without an access, so the macros' share of
any saving below is an estimate that rests on that view.

The sustained workload runs frames 20 to 23 blocks wide and 4 high, with
always-valid ports, at 65.29 cycles a block, so it covers 252 blocks, less
than one band of an 8K frame (480 blocks), and never reaches column 256, where
the row store's high macro begins. 38.5% of its blocks are flagged, and a
flagged block lists 5.95 neighbours inside the frame on average. The goal
below is judged on it.

The product's traffic is different. An 8K frame has 480 by 270 blocks, and
24p film on a 120 Hz panel gives 96 interpolated frames a second, 12.44
million blocks, one every 90 cycles at 1.12 GHz. The 1.25 GHz grade serves a
144 Hz panel, one block every 80.4 cycles. The bench run ``rows`` sends the
first two bands of a 480 x 270 frame, 960 blocks, so the row store's two
macros are both written in band 0 and read in band 1, and band 1 reads real
pixels below it as an inner band does. It offers a vector every 90 cycles at
892.85 ps and every 80, 80, 81, 80 and 81 cycles at 800 ps, with the result
port always ready and the fill always valid, and fails if a vector is taken a
whole step after its offer was due. Its scene is drawn again until its
flagged share and its neighbours a flagged block lie within 3 points and 0.3
of the sustained workload's (40.1% and 5.95 with seed 1). Its results are
checked against the model as in every run. Sign-off's power check runs it
when the configuration's variable ``power_run`` is ``+test=rows``
(``make signoff-rows``), and the default runs keep the sustained workload.

Both workloads on release 3.0's hand-off layout, each over its whole run,
from ``make signoff-rows`` and ``make power-workloads``:

==================================  =============  =============  =============  =============
mW, or as stated                    sustained      two rows       sustained      two rows
                                    800 ps         800 ps         892.85 ps      892.85 ps
==================================  =============  =============  =============  =============
macros' stated power                16.80          16.80          15.00          15.00
macro clock pins                    12.28          10.30          11.02          8.26
macro leakage and other pins        1.42           1.40           1.41           1.38
registers                           6.09           5.94           5.48           5.26
clock tree                          2.83           2.80           2.55           2.51
other logic                         3.04           2.62           2.73           2.10
total                               42.47          39.86          38.18          34.50
blocks                              252            960            252            960
run, ns                             13,869         62,446         15,461         77,838
energy a block, nJ                  2.337          2.593          2.343          2.798
row store high macro, % of cycles   0.00           0.86           0.00           0.77
row store low macro, % of cycles    2.65           0.98           2.65           0.88
ten macros, mean % of cycles        36.49          30.61          36.50          27.38
static drop VDD / VSS, %            1.75 / 1.45    1.54 / 1.27    1.57 / 1.30    1.27 / 1.06
==================================  =============  =============  =============  =============

At the product's rate the block draws 2.6 mW less at 800 ps and 3.7 mW less
at 892.85 ps than on the sustained workload, since the macros are accessed
in fewer cycles. A block costs more energy, 11% and 19% more, because the
clock tree, the registers' clock pins, the stated macro power and leakage
draw in every cycle and a block now lasts 80.4 or 90 cycles instead of
65.29. The full-width row splits the row store's accesses between its two
macros (0.86% and 0.98% of cycles at 800 ps), where the sustained workload
gives the low macro 2.65% and the high one none. The earlier estimate, that
a full-width row would add about 0.5 mW to the sustained figure, is replaced
by these measurements. The high macro's share is its access enable's share
of the run's time, and every share comes from sign-off's activity of the run.

The goal at 800 ps is at most 48.0 mW on the same workload, 25% below
release 2.1, with the mission's figure at 892.85 ps recorded beside it.

Measures
~~~~~~~~

==============================  ================  =========================================
measure                         saving (est.)     cost
==============================  ================  =========================================
a clock gate at each macro      21.5 mW           ten ``ICGx1`` cells, the enable
                                                  checked at the gate, the spare plan
gates on enabled registers      not taken         gates in the tree's balance, see below
==============================  ================  =========================================

With the gates the macro clock pins draw 3.364 mW times each macro's share of
enabled cycles, 12.2 mW in all, 21.4 mW less, and their buffers toggle only in
those cycles, some 0.15 mW less. The ten gates add about 0.03 mW at their own
clock pins and some 0.2 uW of leakage at TT. The net saving is about 21.5 mW,
and the estimate about 42.7 mW, 5.3 mW under the goal. Sign-off measured 42.47 mW at
800 ps and 38.18 mW at 892.85 ps on release 3.0's hand-off layout (run record
"Dynamic power", by cause against release 2.1). Nearly all of the
saving is the view's charge on edges without an access, which a compiled
memory would largely not draw, so the goal is met on the stand-in view. The
logic's own share of the saving was estimated at about 0.1 mW; sign-off's
figures give 0.43 mW, 0.33 mW of it in the clock tree (macro leakage and
other pins, registers, clock tree and other logic together). The gates' timing, hold
and spare-plan costs below are real. The registers' enable multiplexers could be replaced by gates too, as the
anchor and the register file do already, but the largest groups are narrow
control registers spread over the block, each gate would join the tree as a
branch to balance, and the goal is met without them.

Macro clock gates
~~~~~~~~~~~~~~~~~

The SRAM wrapper gates its macro's clock through an ``occ_clock_gate`` with the
wrapper's own ``enable``,
which also stays on ``ce_in``, so a cycle with ``enable`` high clocks the macro
exactly as before and a cycle with it low sends no edge. The gate is a latch
and an AND (``ICGx1``): the latch is open while the clock is low and closes at
the rising edge, so ``enable`` must settle before the gate's clock rises, as a
flop's D input must. The access is known one cycle ahead in every user of a
macro, from registers and a few gates:

- a window: the fill beat's write flag (a register of the fill accounting), or
  the address register's valid flag and not the hold, which the scheduler or
  the re-search forms from their stage 3 valid flag and the fill flags;
- the row store: its write register, or a read left and no write, with bit 8 of
  the column (the write column or the read counter) choosing the macro.

The gate stands at the macro's clock pin and drives it through a ``BUFx12f``,
as the ungated clock did. The flow takes the ten gates off the clock net before
the tree is built and hangs each, once the tree is built, on the net one level
above the input of the register leaf nearest its macro. The gate and its
buffer then take the place of a tree buffer and a leaf, so the macro is
clocked about when the registers are, and the gate two buffer delays ahead of
them. A gate may hang only on a net that no other clock gate feeds, since a
gate below another would lose the macro's edges whenever that one is shut:
the flow stops if the nearest leaf offers no such net, and the clock check
fails where a macro clock pin passes any gate but its own. On the input net of the leaf itself (the flow's setting
``macro_gate_level`` of 0) the macros came one gate delay late, and the spread
of clock arrivals at SS after the tree's repair rose from 25.9 to 55.4 ps
(estimated wires). So:

- insertion and skew stay those of the register tree, every gated branch
  counted, within 350 ps and 80 ps;
- setup and hold at the macro inputs and the read paths keep release 2.1's
  clocking, with the macro's setup of 50 ps and hold of 50 ps (10% derated);
- the gate's enable has two buffer delays less than a register's D input,
  against the gate's setup at SS, on paths of a few gates from registers that
  kept 150 ps or more in the trial.

In shift the test enable ``scan_en`` holds every gate open, so the macros are
clocked on every shift edge as before, with ``ce_in`` as the chains leave it.
In capture ``scan_en`` is low and the gate follows ``enable`` as ``ce_in``
does. A cycle without a rising edge at the macro keeps the read output at its
last value, which no logic reads, since a read's data is taken only in the
cycle after the read. A core reset clears the windows' and the row store's
valid and write registers, so the gates close from the first edge after it,
and an access whose edge came before the reset completes as before. ``hresetn``
does not reach these gates.

The gates add ten cells to the block and nothing to the spare clusters, but
they narrow the spare plan's class. Every macro's ``enable`` is now a clock
gate's enable, which no patch may enter, so a change of a window's or the row
store's access condition needs an all-layer build. A patch that drives a macro
input other than ``ce_in`` must also cover the macro's 55 ps of hold with its
derate at FF, about 100 ps of delay with the skew, uncertainty and margin,
which the cluster's buffer pair does not give, so macro inputs are outside the
class as well (section "Spare cells and metal-only changes"). The leakage
recovery leaves the gates as it leaves every clock gate.
