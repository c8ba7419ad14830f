Runs
====

Each row is one run that decided something. Timing is at SS for setup and FF
for hold. Placed rows have ideal clocks and placement-estimated wires, rows
after the clock tree a propagated tree, and routed rows wires extracted to a
SPEF file; a sign-off row gives sign-off's own worst figures over every mode.
Overflow is the global router's, in tracks over the capacity it holds back,
and DRC the detailed router's count (sign-off's DRC for sign-off rows). Area is that of all cells and macros. The stand-in runs used a
small netlist of our own with the real ports and SRAMs.

==========================  =======  ====================  ========  =======  =======  ========  ==========  ===================
run                         RTL      stage reached         WNS, ps   TNS, ps  hold,    overflow  DRC         area, um2
                                                                              ps
==========================  =======  ====================  ========  =======  =======  ========  ==========  ===================
stand-in, partial blockage  own      placement failed      \-        \-       \-       \-        not routed  \-
stand-in, SLVT free         own      detailed placement    +62.6     0        -15.3    0         not routed  8,247 (50%)
stand-in, SLVT barred       own      detailed placement    +14.4     0        -14.0    0         not routed  8,242 (50%)
first synthesis, E = 16     90218d7  synthesis             met       \-       \-       \-        \-          10,025
first placement             90218d7  detailed placement    +102.5    0        -5.6     0         not routed  10,776 (56%)
LVT flops in layout         a667d40  detailed placement    +98.1     0        -6.0     0         not routed  10,761 (56%)
register file region        9641a2b  detailed placement    +77.5     0        -4.9     0         not routed  10,752 (56%)
gated nets built apart      9641a2b  clock tree            \-        \-       \-       \-        not routed  \-
trunk end untouchable       9641a2b  clock tree            -997.2    -38,665  -655.7   0         not routed  10,790 (56%)
first route                 9641a2b  detailed route        +89.4     0        +9.2     0         0           10,958 (57%)
sign-off 1, names clash     9641a2b  sign-off, 8 failed    +112.3    0        +8.5     0         0           10,958 (57%)
sign-off 2, sparse grid     9641a2b  sign-off, IR 6.5%     +110.5    0        +5.4     0         0           10,958 (57%)
sign-off 3, denser grid     9641a2b  sign-off PASS         +91.9     0        +9.1     2         0           10,975 (57%)
sign-off 4, GRT a fifth     9641a2b  sign-off PASS         +77.1     0        +8.1     0         0           10,977 (57%)
sign-off 5, region moved    9641a2b  sign-off PASS         +78.6     0        +7.0     0         0           10,985 (57%)
sign-off 6, clean clone     9641a2b  sign-off PASS         +78.6     0        +7.0     0         0           10,985 (57%)
fill by column, routed      eda97a5  ECO stage             +70.5     0        +8.6     0         0           10,956 (57%)
sign-off 7, fill by column  eda97a5  sign-off PASS         +79.3     0        +6.5     0         0           10,956 (57%)
sign-off 8, clean clone     eda97a5  sign-off PASS         +79.3     0        +6.5     0         0           10,956 (57%)
64-bit file, routed         b5e76aa  ECO stage             +34.2     0        +8.3     0         0           11,661 (58%)
sign-off 9, 64-bit file     b5e76aa  sign-off PASS         +35.9     0        +7.0     0         0           11,661 (58%)
sign-off 10, final bench    b5e76aa  sign-off PASS         +35.9     0        +7.0     0         0           11,661 (58%)
sign-off 11, release 1.0    b5e76aa  sign-off PASS         +35.9     0        +7.0     0         0           11,661 (58%)
leakage ECO, half share     b5e76aa  ECO, slack checks     +35.7     0        +8.1     \-        not judged  11,661 (58%)
leakage ECO, four rounds    b5e76aa  ECO, own timing       +25.5     0        +8.6     \-        \-          11,661 (58%)
sign-off 12, leakage ECO    b5e76aa  sign-off PASS         +34.0     0        +8.1     0         0           11,661 (58%)
leakage ECO, seven rounds   b5e76aa  ECO, own timing       +25.1     0        +9.4     \-        \-          11,661 (58%)
sign-off 13, release 1.1    b5e76aa  sign-off PASS (1.0)   +35.9     0        +7.0     0         0           11,661 (58%)
sign-off 14, release 1.1    b5e76aa  sign-off PASS (ECO)   +32.1     0        +8.4     0         0           11,661 (58%)
release 1.0 at 800 ps       b5e76aa  clock tree            -75.4     \-       \-       \-        not routed  \-
grade, first layout         b5e76aa  ECO stage             +16.7     0        +4.8     0         0           11,729 (58%)
sign-off 15, grade          b5e76aa  sign-off, IR 3.31%    +24.6     0        +7.7     0         0           11,729 (58%)
sign-off 16, 1.12 GHz       b5e76aa  sign-off, record      +117.5    0        +7.7     0         0           11,729 (58%)
M5 every 2.7 um             b5e76aa  ECO stage             +21.2     0        +9.2     0         0           11,702 (58%)
fill port slice             8db3708  ECO stage             +31.4     0        +7.7     0         0           11,875 (59%)
sign-off 17, grade          8db3708  sign-off PASS         +31.7     0        +8.3     0         0           11,875 (59%)
sign-off 18, 1.12 GHz       8db3708  sign-off PASS         +124.5    0        +8.3     0         0           11,875 (59%)
sign-off 19, release 2.0    8db3708  sign-off PASS         +31.7     0        +8.3     0         0           11,875 (59%)
sign-off 20, release 2.0    8db3708  sign-off PASS, 1.12   +124.5    0        +8.3     0         0           11,875 (59%)
spare cells, first enable   8db3708  detailed route        +20.0     0        +8.3     0         0           \-
spare cells                 8db3708  ECO stage             +27.7     0        +5.3     0         0           11,940 (59%)
metal change, trial         mark     metal ECO             +19.9     0        +8.3     \-        0           unchanged
metal change, spare base    mark     metal ECO             -63.5     \-       +8.2     \-        0           unchanged
metal change, repairs       mark     metal ECO             +26.5     0        +8.2     \-        0           unchanged
mark clear, synthesis       54ef9c2  synthesis             \-        \-       \-       \-        \-          10,649
spare cells, reviewed kit   8db3708  ECO stage             +17.3     0        +7.1     0         0           11,950 (59%)
sign-off, base, first       8db3708  sign-off, electrical  +28.9     0        +6.3     0         0           11,950 (59%)
base, chains off spares     8db3708  ECO stage             +21.3     0        +5.4     0         0           11,949 (59%)
sign-off 21, 2.1 base       8db3708  sign-off PASS         +24.0     0        +8.2     0         0           11,949 (59%)
sign-off 22, 2.1 base       8db3708  sign-off PASS, 1.12   +116.9    0        +8.2     0         0           11,949 (59%)
metal change on the base    mark     metal ECO             +21.2     0        +8.7     \-        0           unchanged
sign-off 23, 2.1            mark     sign-off, record      +23.9     0        +8.2     0         0           unchanged
sign-off 24, 2.1            mark     sign-off, record      +116.8    0        +8.2     0         0           unchanged
sign-off 25, 2.1, recorded  mark     sign-off PASS         +23.9     0        +8.2     0         0           unchanged
sign-off 26, 2.1, recorded  mark     sign-off PASS, 1.12   +116.8    0        +8.2     0         0           unchanged
sign-off 27, release 2.1    mark     sign-off PASS         +23.9     0        +8.2     0         0           unchanged
sign-off 28, release 2.1    mark     sign-off PASS, 1.12   +116.8    0        +8.2     0         0           unchanged
sign-off 29, 3.0 first      8d72297  sign-off, leakage     +26.2     0        +6.6     0         0           \-
sign-off 30, 3.0 first      8d72297  sign-off PASS, 1.12   +119.1    0        +6.6     0         0           \-
scan_en branch, routed      8d72297  ECO stage             +23.6     0        +8.0     0         0           11,979 (60%)
sign-off 31, 3.0            8d72297  sign-off PASS         +30.4     0        +7.4     0         0           11,979 (60%)
sign-off 32, 3.0            8d72297  sign-off PASS, 1.12   +123.2    0        +7.4     0         0           11,979 (60%)
sign-off 33, release 3.0    8d72297  sign-off PASS         +30.4     0        +7.4     0         0           11,979 (60%)
sign-off 34, release 3.0    8d72297  sign-off PASS, 1.12   +123.2    0        +7.4     0         0           11,979 (60%)
sign-off 35, 3.1            d367380  sign-off PASS         +30.4     0        +7.4     0         0           11,979 (60%)
sign-off 36, 3.1            d367380  sign-off PASS, 1.12   +123.2    0        +7.4     0         0           11,979 (60%)
two-row power, 1.25 GHz     d367380  power and drop        \-        \-       \-       \-        \-          11,979 (60%)
two-row power, 1.12 GHz     d367380  power and drop        \-        \-       \-       \-        \-          11,979 (60%)
sign-off 37, release 3.1    d367380  sign-off PASS         +30.4     0        +7.4     0         0           11,979 (60%)
sign-off 38, release 3.1    d367380  sign-off PASS, 1.12   +123.2    0        +7.4     0         0           11,979 (60%)
metal change 3.2, first     stall    metal ECO             +23.8     0        -4.1     \-        0           unchanged
metal change 3.2, kept      stall    metal ECO             +23.8     0        +8.0     \-        0           unchanged
trial sign-off 3.2, 1.25    stall    sign-off, partial     +29.5     0        +7.8     0         0           11,979 (60%)
sign-off 39, 3.2            stall    sign-off PASS         +29.5     0        +7.8     0         0           11,979 (60%)
sign-off 40, 3.2            stall    sign-off PASS, 1.12   +122.3    0        +7.8     0         0           11,979 (60%)
two-row power 3.2, 1.25     stall    power and drop        \-        \-       \-       \-        \-          11,979 (60%)
two-row power 3.2, 1.12     stall    power and drop        \-        \-       \-       \-        \-          11,979 (60%)
sign-off 41, release 3.2    stall    sign-off PASS         +29.5     0        +7.8     0         0           11,979 (60%)
sign-off 42, release 3.2    stall    sign-off PASS, 1.12   +122.3    0        +7.8     0         0           11,979 (60%)
first route 4.0             bb3d6c2  ECO stage             +27.1     0        +7.4     0         0           11,956 (59%)
sign-off 43, first 4.0      bb3d6c2  sign-off, record      +22.7     0        +7.6     0         0           11,870 (59%)
sign-off 44, first 4.0      bb3d6c2  sign-off, record      \-        \-       \-       0         0           11,870 (59%)
lanes fenced                ea8b562  ECO stage             +26.3     0        +8.5     0         0           12,037 (60%)
recovery, 6.5 ps margin     ea8b562  recovery, own timing  +26.3     0        +8.5     \-        \-          12,037 (60%)
fenced, sign-off stopped    18527d4  sign-off, parasitics  +26.6     0        +8.3     0         0           11,951 (59%)
sign-off 45, 4.0            0aadda7  sign-off PASS         +26.6     0        +8.3     0         0           11,951 (59%)
sign-off 46, 4.0            0aadda7  sign-off PASS, 1.12   +119.4    0        +8.3     0         0           11,951 (59%)
two-row power 4.0, 1.25     0aadda7  power and drop        \-        \-       \-       \-        \-          11,951 (59%)
two-row power 4.0, 1.12     0aadda7  power and drop        \-        \-       \-       \-        \-          11,951 (59%)
sign-off 47, release 4.0    d6a84a2  sign-off PASS         +26.6     0        +8.3     0         0           11,951 (59%)
sign-off 48, release 4.0    d6a84a2  sign-off PASS, 1.12   +119.4    0        +8.3     0         0           11,951 (59%)
==========================  =======  ====================  ========  =======  =======  ========  ==========  ===================

Records:

- Flow bring-up: channel blockages, SLVT in placement, LVT sequential cells,
  and the floorplan check on bad inputs.
- First synthesis and the entry count: cell counts, the entry count and the
  gap to the plan.
- First placement: outline, stage figures, worst paths and what the RTL should
  change.
- Clock tree: the trunk, gated branches, the macros on the register tree and
  the trunk's wire rule.
- First route: stage figures to the routed layout, extracted wires, the ECO
  stage and other faults met on the way.
- First sign-off: the whole sign-off runs, the static drop and the grid that
  cured it, and the figures of the passing run.
- Own checks: what each project check reads, its figure and the bad input on
  which it was seen to fail.
- Mutants: the draw's result and a reading of each survivor.
- Frame ends and the fill order: the cases of the second review, the change of
  fill order, the fault that each new bench case catches, and the sign-off run
  on the new layout.
- Release 1.0: make signoff, make views and make check-views on a clean clone
  of the release commit.
- The 64-bit register file and the trust rule: the layout of the wider file,
  the paths from its read registers to the windows and into its entries, the
  feed points of the taller core, and sign-off run 9.
- Scan capture and the shift enable: a capture edge on both clock pins, the
  capture rule that followed, and the setup and hold that ``scan_en`` asks at
  the pins against the models' arcs.
- Leakage ECO: the threshold-voltage swaps of release 1.1, where they did not
  go and why, leakage by flavour at TT and SS, the endpoint comparison, the
  pictures by flavour, sign-off run 12 and the views' extraction.
- Release 1.1: make signoff on a clean clone of the release commit, both
  configurations (sign-off runs 13 and 14), the project's checks on both
  layouts, the endpoint comparison in sign-off's own timing, make views and
  make check-views.
- 1.25 GHz grade: release 1.0 timed at 800 ps by class, the first layout of
  the grade, the recovery's two readings, the static drop in the window
  channels and the denser M5, the port delays' reference, the fill port's
  slice and sign-off runs 15 to 18.
- Release 2.0: make signoff on a clean clone of the release commit, both
  configurations (sign-off runs 19 and 20), the project's checks, both
  endpoint comparisons, leakage, the abstract, make views and make check-views.
- Release 2.1: make signoff on a clean clone of the release commit, the base's
  hash, both configurations of the changed layout (sign-off runs 27 and 28),
  the project's checks, the change's comparison, the abstract, make views and
  make check-views.
- Spare cells: the spare stage of the base for metal-only changes, its
  coverage and count, the shift enable of the spare flops, flow timing and
  leakage against release 2.0, and the checks on the recovered layout.
- MARK_ERROR clear: the change as patches on a copy, the fault of the first
  patch across a core reset, the new runs failing on release 2.0's RTL, the
  clear's times, and sign-off's function checks and the equivalence on the
  copy.
- Dynamic power: release 2.1 rebuilt and its power by cause, the macro clock
  gates' place in the tree, the shift enable's branch to the ``hclk``
  registers, the recovery with the patch allowance and its first form that
  missed the leakage goal (sign-off runs 29 and 30), and power by cause
  against release 2.1 (sign-off runs 31 and 32).
- Release 3.0: the fold proof, make signoff on a clean clone of the release
  commit, the project's checks, the recovery's comparisons, the abstract,
  make views and make check-views.
- Release 3.1: the two-row workload at the product's rate, power of both
  workloads at both periods (sign-off runs 35 and 36 and the two-row power
  runs), the register file at 12, 16 and 18 entries and the index width that
  18 needed, the renamed runs, and make signoff on a clean clone of the
  release commit (sign-off runs 37 and 38).
- First synthesis and the entry count, "Correction": the count at 18 entries
  and the reason for keeping 16.
- RESULT_STALL flag: release 3.2's change made in metal through release
  3.0's spares, the read data that 8,192 patterns missed, the flag held beside
  the result port, the hold delay on the tap of ``res_ready``, every run and
  touched net against the plan's reach, and sign-off runs 39 and 40 (rows
  "metal change 3.2", "sign-off 39" and "sign-off 40").
- Release 3.2: make signoff on a clean clone of the release commit (sign-off
  runs 41 and 42), the two-row power on the final netlist at both periods,
  views and CI.
- Release 4.0: the fold of RESULT_STALL and its proof, the revised spare
  clusters, the SAD lanes' fence, sign-off's reading in the leakage recovery,
  the room for a patch and its leakage cost, sign-off runs 43 to 46, a trial
  metal-only change on the new base, and the release run.
- Bench gaps of release 4.0: the gather that waits for block j - 2 at 12
  entries, the internal checks at every entry count, three more cases of the
  clear of RESULT_STALL, their bad inputs, and sign-off's function checks on
  the new bench.

CI
--

``.ci/run`` on a fresh clone of commit d6a84a2 (release 4.0), with only the
system's PATH in the environment, ran ``make -j4 ci`` in 9 min 20 s and
passed, while the release run built the layout on the same machine. It ran
sign-off's lock, design, bench, coverage and mutant checks at 1.12 GHz and
its lock, design and bench checks at 1.25 GHz on ``rtl/`` again, since the
changed copy and its checks left the build, and the bench with its internal
checks at 12, 16 and 18 entries. The lock folder was linked beside that
clone a few seconds after it started, so its first sign-off run, at
1.12 GHz, found no lock and judged ``lock`` not applicable; the other runs
passed ``lock``. On a fresh clone of commit 49fb14c, which changes only
documents after the release, with the lock beside it from the start,
``.ci/run`` passed in 10 min 10 s with nothing else on the machine, and every
sign-off run passed ``lock``.

``.ci/run`` on a fresh clone of commit c9ee7b0 (release 3.2), with only the
system's PATH in the environment, ran ``make -j4 ci`` in 11 min 24 s and
passed, while the release run's ``make signoff`` built the base on the same
machine. Besides release 3.1's list it ran sign-off's design, bench, coverage
and mutant checks on the changed copy at 1.12 GHz and its bench at 1.25 GHz,
the equivalence check of the copy's synthesis against its RTL and the
crossing's unit bench on the copy. Release 3.1's own coverage and mutants
left CI for ``make signoff-base``, since its RTL and bench stay as signed off.
On a fresh clone of commit f376afa, which changes only documents and run
records after the release, ``.ci/run`` passed in 11 min 27 s with nothing else
on the machine.

``.ci/run`` on a fresh clone of commit 34e7603 (release 3.1), with an empty
environment but for the system's PATH, ran ``make -j4 ci`` in 8 min 32 s and
passed, with nothing else on the machine. Besides release 3.0's list it ran
the two-row run at both periods and the bench and stream test at 12, 16 and
18 entries. The first try, on commit 7d2cd1d, stopped in synthesis, since
nothing set ``FLOW_HOME``; ``.ci/run`` now sets it and ``PDK_ROOT`` to the
machine's folders where the runner leaves them unset.

``.ci/run`` on a fresh clone of commit 881501b (release 3.0), with an empty
HOME and only the system's PATH, ran ``make -j4 ci`` in 6 min 47 s and passed,
with nothing else on the machine: sign-off's design, bench, coverage and mutant
checks at 1.12 GHz and its bench at 1.25 GHz (the lock check had no lock
beside the clone and was not applicable), the flow to detailed placement with
the spare stage, the early sign-off, sign-off's ``equiv`` and ``rtl`` on the
placed layout, the project's equivalence check and checks on the placed
design, the bench's internal checks, the stream throughput test and the
crossing's unit bench.

``.ci/run`` on a fresh clone of commit a2cfabb (release 2.1 with its run
records), with an empty HOME and only the system's PATH, ran ``make -j4 ci``
in 10 min 17 s and passed, with nothing else on the machine.

``.ci/run`` on a fresh clone of commit e617641, with an empty HOME and only
the system's PATH, ran ``make -j4 ci`` in 13 min 2 s and passed, with two
whole sign-off runs on the machine beside it: the base's bench at both
periods, the changed copy's bench, coverage and mutants at 1.12 GHz and bench
at 1.25 GHz, the equivalence of the changed copy's synthesis and of the
base's placed netlist with its spares (EQUIVALENT, exit 0, both), the flow to
detailed placement with the spare stage, the early sign-off, the project's
checks on the placed design (spare coverage among them), the stream
throughput test and the crossing's unit bench on both.

``.ci/run`` on a fresh clone of commit dcdd1bc, with an empty HOME, ran
``make -j4 ci`` in 17 min 13 s and passed, the patched copy of the MARK_ERROR
clear among its steps (run record "MARK_ERROR clear"). At two jobs the same
steps passed 21 min.

``.ci/run`` on a fresh clone of commit 11dceee, with an empty HOME and only
the system's PATH, ran ``make -j2 ci`` in 9 min 10 s and passed, the
crossing's unit bench at both periods now among its steps. On the release
commit 734adb8 it ran in 8 min 4 s and passed: sign-off's lock, design, bench, coverage and mutant checks with the
1.12 GHz configuration and the bench at 800 ps with the grade's, the bench's
internal checks, the stream throughput test (80.000 cycles a block at both
periods), the flow to detailed placement with its checks, the early sign-off
run with the grade's configuration, the equivalence check (EQUIVALENT, exit 0)
and the project's checks on the placed design.

``.ci/run`` on a fresh clone of commit e2c9b27 (release 1.1 with its
integration tables), with an empty HOME and only the system's PATH, ran
``make -j2 ci`` in 10 min 29 s and passed.

``.ci/run`` on a fresh clone of the release commit a67740f, with an empty
HOME, ran ``make -j2 ci`` in 11 min 34 s and passed: sign-off's lock, design,
bench, coverage and mutant checks, the bench's internal checks, the flow to
detailed placement with its checks, the early sign-off run, the equivalence
check (EQUIVALENT, exit 0) and the project's checks on the placed design.

Earlier, ``.ci/run`` on a fresh clone of commit 3cecb5c (RTL eda97a5), with an empty
HOME, ran ``make -j2 ci`` in 5 min 10 s of wall time and passed (4 min 7 s on
commit 3102733 before the second review's bench cases):

- sign-off's lock, design, bench, coverage and mutant checks on 6 threads,
  beside
- synthesis, the flow through detailed placement with its checks, the
  floorplan check, the early sign-off run, the equivalence check of the placed
  netlist (EQUIVALENT, exit 0), and the register file region, SLVT, scan shift,
  reset and feed point checks on the placed design.

Layout
------

From a clean checkout, ``make gds`` (synthesis, every layout stage, the GDS
and the pictures) took 2 min 17 s on 8 threads and wrote a final DEF identical
to the one that sign-off run 5 passed. ``make views`` then writes the hand-off
views in 16 s.

``make signoff`` on a clean clone of commit 0b055f8 (sign-off run 8) took
22 min 34 s. It rebuilt a final DEF identical to that of sign-off run 7, gave
SIGNOFF PASS with the recorded figures (29 checks passed, the record check
among them), 100% of lines and branches covered, and every project check
passed. The clone before it, of commit 3cecb5c, gave the same SIGNOFF PASS,
but the project's floorplan check could not read the floorplan DEF, which only
``make check`` wrote, and failed. ``make signoff`` now writes it first.

Open
----

- The crossings check failed on the reset while synthesis folded the
  test-mode bypass of ``occ_reset_sync`` into the flops' reset logic (the raw
  reset reached 396 flops). The bypass is now an instantiated gate, kept by
  synthesis, and crossings passes in every sign-off run above.
- The locked limits give port budgets only in the functional mode. Since
  commit 0639563 (design review, R21) the sign-off configuration adds the
  shift mode's: the tester budgets on the scan ports and the functional
  budgets on the functional outputs, with setup checked at SS and hold at FF
  (shift hold +8.1 ps at FF in the release 1.0 run). Only the chain ports in
  the functional mode, and the functional inputs, ``rst_n`` and the paths
  between the clocks in the shift mode, stay bounded by ``set_max_delay``
  without a hold check, since the mode deselects the pins that they reach, or
  nothing reads them (``scan_out`` in the functional mode).
- Both modes hold ``scan_en``, so no run times its switch between shift and
  capture, and neither mode checks hold between ``clk`` and ``hclk`` on a
  capture edge at both pins. ``make scan-capture`` gives both on the layout
  of release 1.1, beside the release 1.0 figures (integration notes, "Test").
- Metal-only change: the stage that makes a change of function in the metal
  through spare cells, its strategies and checks, the tap that broke setup on
  the spare base and the repair of a register's own feedback that replaced it
  (rows "metal change", RTL with the mark clear change).
