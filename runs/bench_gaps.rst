Bench gaps of release 4.0
=========================

Release 3.2's records left three gaps in the bench: no run at 12 register
file entries reached a gather that waits for block j - 2's commit, the
internal checks ran at 16 entries only, and the clear of RESULT_STALL lacked
three of the MARK_ERROR clear's cases. The RTL is that of commit bb3d6c2 and
did not change. Every new check was seen to fail on a bad input
(``make bench-bad``).

The gather at 12 entries
------------------------

The gather of block j starts once block j is labelled and waits until block
j - 2 has committed (plan, "Block pipeline"). In the gather frame of the
covered and uncovered runs, block j - 1 is normal and block j - 2 goes to
stage B as it is labelled, so block j is labelled two base passes (60 cycles)
after block j - 2. Stage B takes 12 cycles plus eight a listed candidate. With
eight candidates (16 and 18 entries) that is 76 cycles and the gather waits
16 of them. With six (12 entries) it is 60 cycles, and block j - 2 commits as
block j is labelled. The traffic is the same at every count, and only the
list is shorter. A build of our own that counted the cycles in which a gather
waited gave 0 in all twelve runs at 12 entries and 128 in each of covered and
uncovered at 16.

We added a held frame to the covered and uncovered runs, 8 by 7 blocks, whose
odd bands flag only blocks W - 3 and W - 1. The fill keeps back F0 and F3 of
the band's last column, which block W - 3 needs for stage B, until block W - 1
has been labelled. Block W - 3 then holds the one place for a block waiting
for stage B, so block W - 1 is handed over only once that stage B has started,
and its gather waits a whole stage B, at any entry count. The run reads from
port times that block j was labelled before the column's first F0 beat with
no fill beat in between, prints the count and fails when it is 0. Block W - 1
wins with LL alone in every triple, checked by the replay that the gather
frame uses, so a stale LL would change its result. At 12 entries:

.. code-block:: text

   covered: held triple to block (7, 1): j labelled at least 32 cycles before the last column, result j - 2 94 cycles after it, 0 fill beats before it
   covered: 3 of 3 held triples hand block j over behind block j - 2, so that its gather waits for block j - 2's commit
   internal: a gather waited 59 cycles for the commit of block j - 2

At 16 and 18 entries the same three triples are reached, with the result of
block j - 2 110 cycles after the column. The internal checks gained a check
that a gather writes no entry while block j - 2 is uncommitted.

Internal checks at each entry count
-----------------------------------

``make entries`` now builds the bench with the internal checks at 12, 16 and
18 entries beside the plain build and runs all twelve runs on both. Each
count's target fails when any run of either build fails. We saw this on a
scratch check that fails every run: ``entries-12`` printed "with the internal
checks 0 of 12" and make stopped with an error. Every internal check that
reports what it reached did so at all three counts, the gather's wait at 12
only in covered and uncovered.

The two builds of a count compile their C++ at ``-O0``. At the default each
build took about 300 s of C++ compile against 60 s, and the twelve runs take
27 to 35 s instead of 4 to 7 s.

=======================================  ===================  ===================
``make -j4 entries``, empty folder       before (3 builds)    after (6 builds)
=======================================  ===================  ===================
wall time                                4 min 45 s           2 min 57 s, 3 min 35 s
CPU time                                 14 min 7 s           8 min 20 s, 10 min 2 s
six builds at the default optimisation   \-                   10 min 13 s (30 min 25 s CPU)
=======================================  ===================  ===================

Clears of RESULT_STALL
----------------------

**Inside the free interval.** With the handshake idle the clear takes effect
about 1 ``hclk`` and 3 ``clk`` cycles after W, so release 3.2's window trials
left every stall inside the free interval set. The registers run gained 24
trials in a frame of their own, held and single alternately, with the clear
written right behind a word write of STATUS bit 8. That write starts a set,
and the clear of RESULT_STALL waits for its whole handshake. Outcomes before
and after the interval must be exact, each free outcome is read again 18
``hclk`` cycles later and must be unchanged, and the run fails unless stalls
inside the interval were seen both cleared and left set.

.. code-block:: text

   stall clear behind a set: 2 stalls cleared before the free interval, 20 inside it, 2 set again after it
   stall clear behind a set: inside the free interval 11 cleared, the latest 19.02 ns after W, and 9 left set, the earliest 18.75 ns after W

Over seeds 1 to 5 at 892.85 and 800 ps every run passed, with 8 to 11 free
stalls cleared (the latest 14.52 to 19.02 ns after W) and 9 to 11 left set
(the earliest 16.92 to 19.62 ns).

**Before hresetn.** The ahb_reset run sets the flag, writes a clear and drops
``hresetn`` 0, 1, 2, 4, 8, 15, 22 or 30 ``hclk`` cycles later, for 3 or 200
cycles, once with no stall after the clear and once with a stall after the
clear's bound. After the stall the flag must read 1. Without it, a clear whose
data phase ended the bound or more before the fall must read 0, and an
earlier one is counted as taken or lost. STATUS is read once a clear carried
by the default set would have shown (11 ``hclk`` and 8 ``clk`` cycles after
the release, plus the status lag). At seed 1, 22 outcomes were exact and 10
free. Both clears at 0 cycles were lost, since ``hresetn`` was low at the edge
that would have started their set, and the other eight took effect.

**Followed by THRESH.** As in the MARK_ERROR case, four 8-wide frames whose
results depend on their thresholds each follow a clear and a write of THRESH
1 to 4 ``hclk`` cycles later. STATUS right behind the write must show PENDING,
the frame starts as soon as PENDING reads 0 and must run on the new
thresholds, and THRESH must read back the last value. Each frame but the last
has its last result refused once STATUS has shown the clear before it, so the
later clears find the flag set. STATUS must show each clear, and a frame
whose results differ is named with the write's distance from the clear.

Bad inputs
----------

``make bench-bad`` builds the broken copies in ``build/bench_bad``. Each run
must fail with an error of its own kind and no error outside its scope. It
passed in 2 min 47 s at ``-j4``:

==========================  =================================================  ======
bad input                   change                                             errors
==========================  =================================================  ======
held_column_free, 12/16/18  column sent at once (plusarg), covered/uncovered   1 each
gather_early, 12            ``chain_ready`` tied to 1, internal checks         1
lane_reset, 12 and 18       lane ``sum_base`` without its reset, internal      1 each
stall_clear_alone           clears behind a set sent alone (plusarg)           1
stall_clear_lost            clear of RESULT_STALL dropped as a set starts      3
stall_clear_kept            clear of RESULT_STALL not reset by ``hresetn``     1
thresh_lost                 write during a set with a clear of RESULT_STALL    13
                            not sent
==========================  =================================================  ======

.. code-block:: text

   bad input held_column_free_12: failed as it should, 1 errors, 1 of them: covered: no held triple hands block j over behind block j - 2
   bad input gather_early_12: failed as it should, 1 errors, 1 of them: gather of block 15 wrote an entry with only 13 blocks committed
   bad input lane_reset_18: failed as it should, 1 errors, 1 of them: lane: flags 100 after an edge in reset
   bad input stall_clear_alone: failed as it should, 1 errors, 1 of them: stall clear behind a set: 0 stalls inside the free interval cleared and 19 left set
   bad input stall_clear_lost: failed as it should, 3 errors, 2 of them: last held stall 3.36 ns after a clear behind a set: STATUS reads 0000024d, expected 0000004d
   bad input stall_clear_kept: failed as it should, 1 errors, 1 of them: hresetn 0 cycles after a clear of RESULT_STALL, for 200 cycles, then a stall after its bound: STATUS reads 0000007c, expected 0000027c
   bad input thresh_lost: failed as it should, 13 errors, 2 of them: THRESH written 2 cycles after a clear of RESULT_STALL: 5 of 8 results of its frame differ

The third error of stall_clear_lost is the count of free stalls cleared (0).
The other eleven of thresh_lost are the result sink's, for frames 1 and 2,
whose writes came while the set with the clear was in flight. The writes 1
and 4 cycles after their clears came while another set or no request was in
flight, which the copy does not break.

Figures
-------

=====================================================  ==================  ==================
figure                                                 bb3d6c2             this bench
=====================================================  ==================  ==================
sign-off, lock to mutants at 1.12 GHz, ``-j 4``        5 min 18 s          6 min 21 s
bench, coverage, mutants (s)                           204, 204, 316       259, 261, 379
RTL simulation of the twelve runs                      2.70 s              3.15 s
lines, branches                                        100% of 806, 439    100% of 806, 439
mutants, all and control                               29 of 30, 17 of 20  29 of 30, 17 of 20
sign-off, lock to bench at 1.12 GHz, ``-j 4``          1 min 21 s          1 min 37 s
sign-off, lock to bench at 1.25 GHz, ``-j 4``          1 min 24 s          1 min 26 s
``make bench-internal``, ``BENCH_JOBS=4``              2 min 12 s          2 min 5 s
=====================================================  ==================  ==================

Both mutant runs drew the same 50 mutants, and the same four survive:
``cfg_offline_count``'s reset value with bit 1 inverted, the lane's
``sum_base`` and the scheduler's stage tokens without their reset, and
``!status_armed_c`` stuck at 1 in ``status_online`` (run record "Mutants").
Only the run that caught some mutants differs. Both sign-off runs of this
bench gave SIGNOFF PARTIAL with every chosen check passed, lock included.
``make bench`` in the four-state simulator, ``make bench-internal``, ``make
entries``, ``make cfg-unit`` (20 of 20), ``make bench-rows``, ``make
entries-bad``, ``make bench-rows-bad`` and ``make cfg-unit-bad`` passed.

Not covered
-----------

- CI as a whole was not run. ``make ci`` still lists ``ci-change``, whose copy
  flow applies release 3.2's patches to sources that already hold them, and
  ``make change-sources`` fails on commit bb3d6c2 itself (``rtl.patch does not
  apply``). The timings above are of the targets that changed.
- The internal check of the register file's clock gates covers entries 0 to
  11 only, so entries 12 to 17 go unchecked at 16 and 18 entries.
- The held trials and the hresetn trials were run at seed 1 in sign-off, and
  at seeds 1 to 5 by hand for the clears.
- No bench judges the clear's effect edge E itself. The trials behind a set
  only bracket it, between the latest free stall cleared and the earliest left
  set.
