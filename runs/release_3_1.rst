Release 3.1
===========

Release 3.1 is a verification release of release 3.0's hand-off layout. It
adds a power workload at the product's traffic, runs the bench and the stream
throughput test over the register file's accepted entry counts, and renames
three bench runs. The one RTL change sizes the register file's indices from
the entry count, and at 16 entries its synthesis is the same netlist.

Two rows of an 8K frame
-----------------------

The bench run ``rows`` sends the first two bands of a 480 x 270 frame on the
reset's register set, 960 blocks, so band 0 writes both row-store macros and
band 1 reads them. It offers a vector every 90 cycles at 892.85 ps and every
80, 80, 81, 80 and 81 cycles at 800 ps, each due one step after the one
before, with the fill always valid and the result port always ready. A
vector taken a whole step after it was due fails the run. Block (0, 0) waits
for the fill of the columns it reads, so the window's start-up does not show
as a backlog. The scene holds objects 24 to 48 pixels wide across the width
and is drawn again until its flagged share and its neighbours a flagged block
lie within 3 points and 0.3 of the sustained workload's, which the same run
computes from the same seed. With seed 1 at 800 ps (``make bench-rows``):

.. code-block:: text

   workload: 38.5% of blocks flagged, 5.95 neighbours inside the frame per flagged block
   frame 0: 480 x 270 blocks, 960 sent, normal 575 covered 137 uncovered 248
   rows: 40.1% of blocks flagged, 5.95 neighbours inside the frame per flagged block
   rows: 448 blocks in the high macro's columns, 97 flagged in band 1, 30 of them take a record of the high macro
   rows: offers every 80.40 cycles, taken at most 0 cycles late, at most 0 vectors waiting
   960 results checked, 0 errors

At 892.85 ps the offers come every 90.00 cycles, also with no wait. The run
is not among the twelve runs of ``design.json``, which is full, and its
80.4 cycles a block would count against the grade's 80-cycle limit on the
slowest run, which belongs to the design's own rate, not to the offered one.
CI runs it on the RTL at both periods. ``make bench-rows-bad`` sees it fail
on a model of 14 entries (results alone) and on offers every 60 cycles,
faster than the design takes them (the offer check alone):

.. code-block:: text

   bad input model_14_entries: failed as it should, ERROR at 33679000: frame 0 block (35, 1): got 1e000ff1 ...
   bad input offer_60: failed as it should, ERROR at 51028000: vector 30 taken 60 cycles after its offer was due, 0 waiting before it

Power of both workloads
-----------------------

Sign-off's configurations take the power workload from the variable
``power_run``, whose default is the sustained workload that the power goal
judges. ``make signoff-rows`` runs sign-off's ``power`` and ``ir`` checks
with ``power_run`` set to ``+test=rows`` at both periods, each into a folder
of its own, and ``make power-workloads`` tables the four runs by cause, with
the run's length, energy a block (power times the run's length over its
blocks), each macro's share of cycles with an access (its ``ce_in`` high, from
sign-off's activity of the run) and the drop. On release 3.0's hand-off
layout:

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
workload, ns                        13,869         62,446         15,461         77,838
blocks                              252            960            252            960
energy a block, nJ                  2.337          2.593          2.343          2.798
row store high macro, % cycles      0.00           0.86           0.00           0.77
row store low macro, % cycles       2.65           0.98           2.65           0.88
ten macros' mean, % cycles          36.49          30.61          36.50          27.38
static drop VDD / VSS, %            1.75 / 1.45    1.54 / 1.27    1.57 / 1.30    1.27 / 1.06
==================================  =============  =============  =============  =============

The sustained columns are sign-off runs 35 and 36 and the two-row columns the
runs of ``make signoff-rows`` beside them, all four in one ``make signoff`` of
the working build with ``--record`` (exit 0, 27 min 53 s). Synthesis of
commit d367380's RTL gave the same netlist as release 3.0's, so the layout was
not rebuilt and the DEFs are release 3.0's. Every power check passed its four items (annotation and
the periods of both clocks) and every drop check its two.

The gate-level simulation of the two bands on the final netlist took 10.3 s at
800 ps (62,446 ns simulated) and 12.5 s at 892.85 ps (77,838 ns), and each
power check 5 to 6 minutes with its build, so the whole two bands fit
sign-off's time limits and no shorter workload was needed. At the product's rate the block
draws 2.6 and 3.7 mW less than on the sustained workload, since fewer cycles
access a macro: the macro clock pins fall from 12.28 to 10.30 mW at 800 ps.
A block costs 11% and 19% more energy, since the clock tree, the registers'
clock pins, the stated macro power and leakage draw in every cycle and a block
lasts longer. The high macro takes 0.86% of cycles at 800 ps and the low one
0.98%, where the sustained workload gives the low one 2.65% and the high one
none. The plan's estimate that a full-width row adds about 0.5 mW is replaced
by these figures.

Register file entry counts
--------------------------

``make entries`` builds the bench and the stream throughput test at 12, 16
and 18 entries from a copy of the top with another default and the model
package at the same count (a define with a default of 16), since the bench
may not set a parameter and sign-off runs the design as built. The stream's
limit is the grade's 80 cycles where the requirements' 16 + 4E fits in it and
the mission's 90 cycles alone where it does not, and each stream runs at that
limit's period. The stream now also checks that the design and the model
take the same count, and that its figure is exactly 16 cycles plus eight a
listed candidate.

=======  ============  ==========  ===================  ==========  ================
entries  candidates    16 + 4E     stream, cycles a     limit       bench runs
         a block                   block                            passing
=======  ============  ==========  ===================  ==========  ================
12       6             64          64.000               80          12 of 12
16       8             80          80.000               80          12 of 12
18       8             88          80.000               90 only     12 of 12
=======  ============  ==========  ===================  ==========  ================

``make -j3 entries`` took 5 min 19 s from an empty folder, most of it the
three bench builds. Its summary lines:

.. code-block:: text

   12 entries: 64.000 cycles a block with 6 candidates a block, 16 + 4E = 64, limit the grade's 80 cycles (1.25 GHz)
   16 entries: 80.000 cycles a block with 8 candidates a block, 16 + 4E = 80, limit the grade's 80 cycles (1.25 GHz)
   18 entries: 80.000 cycles a block with 8 candidates a block, 16 + 4E = 88, limit the mission's 90 cycles only (1.12 GHz)

The first run at 18 failed: the assertion in the register file allowed only
12, 14 and 16, and with it widened, 11 of the 12 bench runs and the stream
still failed on results (run ``covered``: 78 of 448 wrong), because the
indices were four bits wide and bank 1's entry 9 + 7 wrapped to entry 0.
Commit d367380 takes every register file index as wide as the count needs,
and ``make synth`` at 16 gives the same netlist as before (sha256
eb1b47ed36c2). ``make entries-bad`` fails as it should on a model of 16
entries against the design at 12 (results), and on a model package of 16
against the design at 18 (the count alone) and at 12 (the count and the
figure).

At 18 entries a fully flagged block takes 80 cycles, not the 88 of the
requirements' rule: a block lists at most eight neighbours, so each bank's
ninth entry stays empty, and synthesis removes both (run record "First
synthesis and the entry count", "Correction"). At 12 a list keeps six
candidates and the block takes 64 cycles. The gather check of the runs
``covered`` and ``uncovered``, which needs block j - 2 still in stage B when
block j gathers, cannot be reached at 12 entries, since block j - 2's result
then leaves exactly two base passes after block j is taken. The bench says so
at 12 and still requires the case from 14 entries on. No run reaches that
wait at 12, and the bench's internal checks run only at 16.

Run names
---------

Release 2.1 named three runs ``core_reset_mark_clear``,
``ahb_reset_mark_clear`` and ``ahb_mark_clear``. With the clear part of the
design they are ``core_reset``, ``ahb_reset`` and ``registers``, each running
exactly what it ran before (their logs are unchanged). The older records
keep the names that the runs had when they were written.

The release run
---------------

Release 3.1 is commit 34e7603. ``make signoff`` on a clean clone of it, with
the build folder empty and the lock beside the clone, rebuilt synthesis (the
netlist sha256 eb1b47ed36c2), every layout stage and the leakage recovery to
the routed DEF 8df6fcc35bd5 and the hand-off DEF b357ad90f7d5, release 3.0's,
signed off the hand-off layout with both configurations side by side, ran the
two-row power at both periods beside the routed layout's timing, the
project's checks, the recovery's endpoint comparisons in both timers, its
leakage and the abstract comparison, and tabled both workloads. It exited 0
in 35 min 14 s. ``make views`` (52 s) and ``make check-views`` (45 s)
followed and passed.

.. code-block:: text

   SIGNOFF PASS cheddar_occ_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cheddar_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/rows_1250.log:PASS  power        4 of 4 items passed, 317 s
   build/signoff/rows_1250.log:PASS  ir           2 of 2 items passed, 450 s
   build/signoff/rows_1120.log:PASS  power        4 of 4 items passed, 318 s
   build/signoff/rows_1120.log:PASS  ir           2 of 2 items passed, 446 s
   checks passed: floorplan scan reset clock slvt region feeds spares
   CHECK PASS leakage
   CHECK PASS compare_endpoints          (layout tool's timing)
   CHECK PASS compare_endpoints          (sign-off's timing)
   CHECK PASS abstract: 300 pins and 445 shapes as in the table
   CHECK PASS views

Both ``record`` checks found the figures of sign-off runs 35 and 36 in
``runs/signoff.csv`` (17 of 17 items), and the lock check passed. The
release run's table of both workloads equals the one above to the last
digit. Its sustained figures are release 3.0's: setup +30.4 ps at SS and hold
+7.4 ps at FF at 1.25 GHz, +123.2 ps at 1.12 GHz, leakage 1.3173 mW at TT,
coverage 100%, and 29 of 30 and 17 of 20 mutants caught.

Not run in the release run: the bench at 12 and 18 entries and the two-row
run on the RTL, the stream throughput test, the early sign-off and sign-off's
``equiv`` and ``rtl`` on the placed layout, which CI runs (``.ci/run`` on a
fresh clone of 34e7603 passed in 8 min 32 s), and the synthesis at 12, 14 and
18 entries, which ran on the working tree (run record "First synthesis and
the entry count", "Correction").
