Frame ends and the fill order
=============================

A second reading of the plan gave five cases (design review, R10 to R14). One
of them was a fault of the design: the last blocks of a frame could not finish
until the next frame's fill began.

Cause
-----

The fill groups carried F1 and F2 of column n with F0 and F3 of column n - 1,
and every block waited for column j + 7 whatever its place in the band. F0 and
F3 of a frame's last column therefore came only after 32 beats of the next
frame, and the frame's last seven blocks waited for columns of the next frame.
Results leave in order, so a frame store that waits for a frame's last result
before it sends the next frame stops the block for good. A bench that streams
frames back to back never shows it, since the next frame's columns are always
on their way.

Fix
---

- Each fill group now carries F1, F2, F0 and F3 of one column, so a frame's
  fill ends with its own last column (RTL commit eda97a5). The fill unit lost
  its first-group state.
- A block waits only for the columns of its band that its reads reach,
  r = min(7, W - 1 - bx) to its right, in both stages. The reach is registered
  at vector acceptance and shared with the block's geometry fields.
- The plan and the interface give the new order, the frame-end rule, the
  restart of both streams after a core reset, the register set at power-up and
  a worked example of rule 3.

The F0 and F3 beats of column n now wait for stage B of block n - 9 one group
earlier than before. The bench measures the same rates, since the first block
that needs the following column would wait for stage B anyway.

Bench figures, RTL before (9641a2b) and after (eda97a5), each with its own
bench:

===============================  ======  =====
figure                           before  after
===============================  ======  =====
``cycles_per_block`` workload    65.44   65.29
fully flagged streams            76.58   76.49
``unflagged_latency_cycles``     32      32
logic cells after synthesis      20,340  20,035
===============================  ======  =====

Cases and the faults they catch
-------------------------------

Each case went into an existing bench run, since sign-off allows twelve runs.
To show that a case can fail, we built copies of the design with one fault put
in and ran the whole bench on each in Verilator (copies kept outside the
repository):

=========================================  ==================  ===========================================
fault put in                               runs that fail      first message
=========================================  ==================  ===========================================
gather of block j does not wait for        ``covered``,        block (5, 1) of frame 3 gave vx 4, expected
block j - 2 to commit (R10)                ``uncovered``       16; 8 blocks in each run
every block waits for column j + 7, the    ``stalls``          frame 1 on its own fill and vectors: 68 of
old reach (R11)                                                75 results after 7,850 cycles
``vec_ready`` not held for a register set  ``ahb_reset``       ``vec_ready`` 1 at power-up with
(R12)                                                          ``hresetn`` low
fill counters not reset by ``rst_n``       all twelve          wrong results from the first frame on
left clamp of read positions removed       eleven, ``clamp``   wrong labels at the left edge
(R14)                                      among them
=========================================  ==================  ===========================================

For R13 the fault is in the source, not the design: a bench whose fill source
resumes where it stopped after the reset, in place of restarting, fails
``core_reset`` from block (0, 0) on.

The first version of the R10 case did not reach the case. With every port
always valid the fill port sets the pace, and the F1 and F2 beats of column
j + 7 land between block j - 2's label and block j's base pass, so block j is
labelled about 92 cycles after block j - 2 against a re-search of about 70, and
the gather of block j is never early. The faulty copy passed every run. The
case now sits in a frame of its own, at the end of odd bands where the reads
reach no further column: the fill stops after the band's last column and the
triple's vectors follow, so blocks j - 1 and j run their base passes with no
fill beat. Block j is taken 76 cycles before block j - 2's result in each of
the 8 triples of each run, and content in F0 and F3 makes LL the only
candidate that can give block j its winner.

The recorded sign-off run below reached every line but one branch of the RTL:
no run had a flagged block labelled while another flagged block still waited
for stage B. With every port valid, the new order lets the fill pace stage A
so that this never happens. A further frame in the same runs ends odd bands in
three flagged blocks with the fill held back after F1 and F2 of the band's last
column, so that block j - 1 waits for stage B and block j is labelled before
it is handed over (4 of 4 such runs in each of ``covered`` and ``uncovered``,
asserted from the port timing). Coverage then reached 406 of 406 branches.

Layout and sign-off
-------------------

The layout was rebuilt from the new netlist with the same scripts, and the
whole sign-off run was recorded on it (RTL eda97a5, bench 897e7a8). It passed
every check in 14 min 54 s on 10 threads, with the same seven mutant survivors
as before (mutant record):

=============================  ==============  ==============
figure                         before          after
=============================  ==============  ==============
setup slack at SS              +78.6 ps        +79.3 ps
hold slack at FF               +7.0 ps         +6.5 ps
clock insertion at SS          273.8 ps        263.0 ps
clock skew at SS               32.3 ps         29.4 ps
SLVT share                     0.6%            0.8%
static IR drop, VDD            2.36%           2.40%
mutants caught (all, control)  90%, 80%        90%, 80%
verdict                        SIGNOFF PASS    SIGNOFF PASS
=============================  ==============  ==============

Not checked
-----------

- The stale-candidate check of the full-rate alternating frame (at least half
  of its blocks must change when LL is stale) fails at bench seeds 12 and 16 in
  ``uncovered``, because that frame's random vectors then give too few blocks
  whose winner depends on LL. Sign-off and make run seed 1 only. The new frame
  does not depend on the seed.
- The cycle reasoning behind the R10 pacing rests on the plan's timeline and
  the port timing that the bench asserts, not on a view inside the design.
