MARK_ERROR clear
================

The next release makes ``STATUS.MARK_ERROR`` write-one-to-clear, in metal
through spare cells on release 2.0's layout. Release 2.0's RTL, bench and unit
bench stay as they are. The change is ``eco/mark_clear/rtl.patch`` and
``eco/mark_clear/bench.patch``, which ``make change-sources`` applies to a copy
in ``build/change/src`` and which fail on any hunk that needs an offset or
fuzz. The interface describes release 2.1 ("Clearing MARK_ERROR").

What changed
------------

- The AHB slave registers a data-phase flag for a write to STATUS, and bit 8
  of that write requests a clear.
- The crossing keeps the request until the next start of a register set and
  loads it beside the held set, so the clear rides the set's four-phase
  handshake. A pending clear starts a set of the registers' current values.
  PENDING is untouched.
- The core drops MARK_ERROR when it captures a set that carries a clear. A
  mark error at the same edge wins.
- 3 flip-flops (``write_status``, ``clear_request``, ``clear_hold``) and a few
  gates. Synthesis with the release's script and settings gave 24,271 cells
  (24,261 logic cells), 6,283 registers and 10,648.8 um2, against 24,074
  (24,065), 6,280 and 10,642.3 um2 for release 2.0 synthesized beside it. The units of the change grew by 2 cells
  (``u_cfg_cdc``) and 1 cell (``u_ahb_regs``). The other 194 cells are in the
  flattened top, where synthesis of the whole netlist differs from run to run.

A fault of the first patch
--------------------------

The first patch kept a clear across a core reset. During the reset the core
loses its set, the crossing sends the set again, and a clear written after
that waited behind the resent set. It then reached the core one handshake
after the core's first set, by which time the first vectors had been
accepted. The top-level run ``core_reset_mark_clear`` writes a clear 60
cycles into a core reset of 200 cycles and sends a first frame without
``frame_start``. On the first patch:

.. code-block:: text

   ERROR at 17723000: mark error at block 0 after the clear in the core reset: STATUS reads 00000062, the model 00000162
   BENCH FAIL

The clear, written before the mark error happened, had erased it. The fix
drops a clear while the crossing sees the core without a set
(``cfg_valid_h`` low), since the core reset has cleared the flag itself. A
clear already loaded beside a set in flight reaches the core with its first
set after the reset, before any vector. The crossing's unit bench found the
same fault in its random traffic only in seed 1 of seeds 1 to 3 at 800 ps (1
error). A directed case of clears in long core resets, added then, fails it in
seeds 2 and 3 with 4 errors each:

.. code-block:: text

   ERROR: tests/cases/ahb/occ_cfg_tb.sv:160: ... clear reached the core with no write of STATUS bit 8 before its set
   357875 passed, 4 failed

The idle-count comment in ``occ_cfg_cdc.sv`` now gives the 800 ps figures of
the plan (section "1.25 GHz grade"): 8 ``hclk`` cycles (20 ns) against 10.7 ns
and 24 ``clk`` cycles (19.2 ns) against 12.4 ns. They agree with the plan.

The new runs on release 2.0's RTL
---------------------------------

Sign-off allows twelve bench runs, and release 2.0 has twelve. Each new run
therefore runs one of release 2.0's runs whole and then the clears:
``ahb_mark_clear`` (the registers run, then clears in mid-traffic, against
mark errors in the same and the next frame, with a set in flight and among
mark errors at every block), ``core_reset_mark_clear`` (clears in and right
after a core reset) and ``ahb_reset_mark_clear`` (a clear in the first
``hclk`` cycle after ``hresetn``). The changed design files list them in
place of ``ahb``, ``core_reset`` and ``ahb_reset``. Every run checks STATUS
whole against the model, the responses, the read right behind each write, the
results and the registers.

The patched bench on release 2.0's RTL, in Verilator, failed every new run at
both periods (4, 1 and 2 errors). At 800 ps:

.. code-block:: text

   ERROR at 4561000: clear in the frame of the mark error: STATUS reads 00000141 75.0 ns after the write, expected 00000041 within 69.6 ns
   ERROR at 6518000: clear in mid-traffic with a set in flight: STATUS reads 00000142 75.0 ns after the write, expected 00000042 within 69.6 ns
   ERROR at 19796000: clear after the core resets: STATUS reads 00000163 75.0 ns after the write, expected 00000063 within 69.6 ns
   ERROR at 63806000: clear in the first cycle after hresetn: STATUS reads 00000171, the model 00000071
   BENCH FAIL

On the patched RTL they pass at 800 and 892.85 ps.

Figures
-------

================================================  ==============  ==============  ==============
figure                                            800 ps          892.85 ps       bound
================================================  ==============  ==============  ==============
write to the core's clear, unit bench worst       20.05 ns        22.51 ns        29.6, 30.7 ns
write to STATUS showing the clear, top bench      37.5 ns         37.5 ns         69.6, 70.7 ns
sustained and slowest rate, cycles a block        65.29, 76.49    65.29, 76.49    80 (grade), 90
unflagged latency, cycles                         32              32              34
stream throughput, cycles a block                 80.000          80.000          80
================================================  ==============  ==============  ==============

The unit bench's worst times come from its 20 runs (both synchronizer models,
seeds 1 to 5), which asked for 14,892 clears, 307 of them with the core in
reset. The top bench's figure is the worst over its exact clears, read by
polling STATUS every 2 ``hclk`` cycles. The rates and latency are release
2.0's.

Runs
----

- ``signoff run signoff/cheddar_occ_mark_clear.toml --only
  lock,design,bench,coverage,mutants --out build/signoff/mark_clear_function``:
  design and bench passed (16 of 16), coverage 100% of 796 lines and 100% of
  433 branches, mutants 28 of 30 (93%) and 17 of 20 in control (85%). The
  survivors are release 2.0's five (run record "Mutants"). Two draws fell in
  the new logic, bit 8 of ``hwdata`` stuck at 0 in the clear and
  ``~cfg_valid_h`` stuck at 0 in the set's start, and ``ahb_mark_clear``
  caught both. Lock was not applicable, with no lock folder beside the
  checkout.
- ``signoff run signoff/cheddar_occ_1250_mark_clear.toml --only
  lock,design,bench --out build/signoff/mark_clear_1250_function``: design
  and bench passed (16 of 16) at 800 ps, 65.29 and 76.49 cycles a block and a
  latency of 32 cycles, within the grade's 80 and 34.
- Both runs took 22 min 53 s together on a loaded machine (bench 476 s and
  427 s, mutants 939 s), beside synthesis, the unit bench and the stream
  throughput test.
- ``make change-equivalence``: synthesis, then EQUIVALENT (exit 0) in mode
  replace, with 10 boxes. With release 2.0's netlist in place of the patched
  one, the same job gave NOT-EQUIVALENT (exit 1) on ``hrdata[8]``.
- ``make change-cfg-unit``: 20 of 20 runs passed, and ``make cfg-unit`` on the
  base passed 20 of 20 with its release figures.
- ``make change-bench``: the twelve runs in the four-state simulator passed at
  800 and 892.85 ps.
- ``make change-throughput``: 80.000 cycles a block at both periods.
- The internal checks gain one for the clear: a mark error at an edge leaves
  MARK_ERROR set, and a clear alone drops it. Frame 3 of ``ahb_mark_clear``
  sends a wrong mark on every block while clears follow one another. In a
  build that printed every meeting, a clear met a mark error at the same edge
  4 times at 800 ps and once at 892.85 ps, and the check held each time.

CI
--

``.ci/run`` on fresh clones, with an empty HOME:

- At two jobs, with the copy's runs listed after the release's, CI had passed
  21 min 10 s with the copy's mutants, its grade bench and the layout checks
  still to run, and we stopped it.
- The copy's bench builds are the cause. Verilator compiles the bench module
  into one C++ file, which took 6.4 min for the patched bench against about
  2.5 min for release 2.0's on the same machine, and sign-off builds it for the
  bench, coverage and mutants each.
- At three jobs the copy's first build was still compiling after 9 min, and we
  stopped it to split the copy's two sign-off runs into targets that run side
  by side.
- At four jobs (commit dcdd1bc), ``make -j4 ci`` passed in 17 min 13 s (82 min
  of CPU), with another sign-off run of the machine beside it. The copy's
  mission run took bench and coverage 570 s and mutants 866 s, and its
  synthesis and equivalence about 1 min.

``make change-bench-internal`` is outside CI. Its runs passed at both periods
in a build of our own with the same internal checks.

Review of the specification
---------------------------

A review of the interface's clear (design review R64 to R72) found its rules
stated on internal edges, two rules for a clear around a core reset, nothing on
STATUS during a core reset and no outcome for a clear across ``hresetn``. Every
finding could be stated for the RTL as it is, so ``rtl.patch`` did not change.
The interface now gives each rule from port edges with a free band, and the
plan gives the 65-bit word. Two of the proposed fixes were wrong for the RTL:

- "A clear ending before the first ``vec_ready`` rise has no effect" fails when
  ``rst_n`` is low for fewer than 3 ``hclk`` cycles while a set is in flight.
  The core takes that set as soon as its reset ends, ``cfg_valid_c`` is low for
  a cycle or two, the crossing may not see it, and it keeps the clear.
- "The general bound applies in the first cycle after ``hresetn``" is 1.8 ns
  short at 800 ps. Such a clear rides the default set, which reaches the core
  11 ``hclk`` and 8 ``clk`` cycles after the release edge R, against 8 ``hclk``
  and 12 ``clk`` cycles after W = R + 1.

The first case is derived from the RTL and no bench produces it.

New checks
~~~~~~~~~~

The checks run inside the three runs of the change. Each failed on release
2.0's RTL or on a broken copy of the patched RTL in the build folder (never
committed), in the four-state simulator at 800 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - check (run)
     - fails on
     - first error
   * - errors before, inside and after the clear's interval (``ahb_mark_clear``)
     - release 2.0
     - ``mark error -2.28 ns after the clear: STATUS reads 00000145``
   * - same
     - clear delayed by 40 ``clk`` cycles
     - ``mark error 34.52 ns after the clear: STATUS reads 00000045, expected 00000145``
   * - word writes only (``ahb_mark_clear``)
     - a clear on a write of any size
     - ``after writes of STATUS bit 8 answered with ERROR: STATUS reads 00000045, expected 00000145``
   * - a read behind a write on every register (``ahb_mark_clear``)
     - release 2.0
     - ``after the clear of the write and read pairs: STATUS reads 00000145, expected 00000045``
   * - THRESH 1 to 4 cycles after a clear (``ahb_mark_clear``)
     - a write during the clear's set is not sent
     - ``frame 1 block (1, 0): got 3cffdffe (vx -2 vy -3 label 0 winner 15 first 0 last 0), expected 02ffdffe (vx -2 vy -3 label 2 winner 0 first 0 last 0)``
   * - STATUS in every cycle of a 2 us core reset (``core_reset_mark_clear``)
     - the ``hclk`` side keeps STATUS while the sender is offline
     - ``STATUS at 20909.48 ns, 15.72 ns after rst_n fell, reads 0000013c, expected 0``
   * - clears around V (``core_reset_mark_clear``)
     - release 2.0
     - ``clear 14.98 ns after V, first vector's error: STATUS reads 00000146, expected 00000046``
   * - same
     - clears dropped for 6 ``hclk`` cycles more
     - ``clear 14.88 ns after V, first vector's error: STATUS reads 00000146, expected 00000046``
   * - ``hresetn`` 0 to 30 cycles after a clear (``ahb_reset_mark_clear``)
     - a clear kept across ``hresetn``
     - ``hresetn 0 cycles after a clear, for long: STATUS reads 00000077, expected 00000177``
   * - a clear in each of the 12 cycles after ``hresetn`` (``ahb_reset_mark_clear``)
     - clears dropped while the crossing is offline
     - ``clear in cycle 1 after hresetn: STATUS reads 00000177, expected 00000077``
   * - same, with a mark error just after the bound
     - clear delayed by 40 ``clk`` cycles
     - ``clear in cycle 1 after hresetn, then a mark error after its bound: STATUS reads 00000077, expected 00000177``
   * - the unit bench's bounds (``make change-cfg-unit``)
     - clears dropped while the crossing is offline
     - ``clear written at 1984.950 ns not taken by the core within 32.15 ns (20 of 20 runs failed)``

With the patched RTL the runs print, at 800 and 892.85 ps:

=============================================  ===================  ===================
figure                                         800 ps               892.85 ps
=============================================  ===================  ===================
window errors cleared, free, set again         7, 5, 12             4, 11, 9
errors in the free interval left set           5 of 5               11 of 11
clears around V beyond V + 3 hclk, within      7, 15                8, 14
within, taken or dropped                       1, 14                0, 14
first tag after a 2 us core reset              35.90 ns             37.76 ns
bound for it, 31 clk + 9 hclk                  47.3 ns              50.2 ns
unit bench, clear to the core, worst           24.96 ns             24.96 ns
=============================================  ===================  ===================

The unit bench's worst time now includes clears written before the first set
after ``hresetn``, which are held to the later of their own bound and R + 11
``hclk`` + 8 ``clk`` cycles. Its clears that must arrive start 3 ``hclk`` and 1
``clk`` cycles after the core's first set instead of 4 ``hclk`` cycles.

Bench build
~~~~~~~~~~~

Verilator inlines every task into the process that calls it, so the bench's
main sequence was one coroutine of 148,000 lines of C++. Each run of the change
is now an initial block of its own, which the main sequence starts and waits
for, and its body sits in an if. The first sign-off run of that layout failed
to compile, because sign-off splits long functions
(``--output-split-cfuncs 1000``) and put a fork and its join in two parts:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 185 s
           error run: make exited with 2: Vbench_cheddar_occ_tb__7.cpp:4639:101: error: '__Vfork_6__sync' was not declared in this scope

The if keeps each run one function, which that option does not split. Built
with sign-off's options, side by side on a loaded machine:

=====================================  ==============
bench                                  C++ compile
=====================================  ==============
release 2.0                            148 s
patched, before                        449 s
patched, runs in their own blocks      150 s (started 3 min later)
=====================================  ==============

Runs after the review
~~~~~~~~~~~~~~~~~~~~~

- ``signoff run signoff/cheddar_occ_mark_clear.toml --only
  lock,design,bench,coverage,mutants``: design and bench passed (16 of 16),
  coverage 100% of 796 lines and 433 branches, mutants 28 of 30 (93%) and 17 of
  20 in control (85%) with release 2.0's five survivors. Bench 336 s, coverage
  216 s, mutants 448 s, 7 min 31 s in all, against 476 s and 939 s before. The
  runs simulate 4.7 s together, against a budget of 40 s.
- ``signoff run signoff/cheddar_occ_1250_mark_clear.toml --only
  lock,design,bench``: design and bench passed (16 of 16) at 800 ps, 65.29 and
  76.49 cycles a block and a latency of 32, in 3 min 7 s.
- Lock was not applicable in both, with no lock folder beside the checkout.
- ``make change-bench``: the twelve runs pass in the four-state simulator at
  800 and 892.85 ps. ``make change-bench-internal`` passes its twelve runs, and
  in two runs a clear met a mark error at one edge, and its check held.
- ``make change-cfg-unit`` and ``make cfg-unit``: 20 of 20 runs each.
- ``make ci-change`` as a whole, the equivalence and CI on a fresh clone were
  not run again. The RTL did not change.

Not checked
-----------

- The layout of the change does not exist yet, so nothing after synthesis was
  run: no gate-level bench, crossings, frozen comparison, timing or sign-off of
  the changed layout.
- The top-level bench can't tell a clear that takes effect at the edge of a
  mark error from one a cycle later, so only the internal check judges that
  edge, and it runs outside sign-off.
- A clear written within 8 ``hclk`` and 12 ``clk`` cycles before ``hresetn``
  may be lost, and no bench judges which, only that it is never late.
- No bench makes a core reset pass unseen by the crossing (``rst_n`` low for
  fewer than 3 ``hclk`` cycles with a set in flight). The two-cycle resets of
  ``core_reset_mark_clear`` meet no set in flight.
- ``ahb_mark_clear`` starts each frame after a clear and a THRESH write as soon
  as PENDING reads 0. It does not sweep the frame start across the write,
  because the bench can't predict which set such a frame uses.
