Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could show.
Each finding below was fixed in the plan, and each names the test or run that
covers it. The state column says what has run so far and on which commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R1
     - serious
     - Read positions were clamped, not the vector. For v = (80, 0) the
       bilateral error must read F1 at p - 28 and F2 at p + 28, and the plan
       read p - 40 and p + 40.
     - The vector is clamped first (vx to 56, vy to 12), every position and
       floor(v/2) follow from it, and a read block past the frame edge is
       moved inside (plan, "Frames, positions and errors").
     - Bench run ``clamp``: the nine vectors of the finding, bit-exact
       against the model.
     - passes (bench at 43e786c on RTL 9641a2b)
   * - R2
     - serious
     - A covered block with candidate (56, 0) read column k - 8 of F0 in
       stage B while the next block's fill replaced it.
     - The scheduler holds ``fill_ready`` until no block can read the slot
       (plan, "Slot reuse"). F0 and F3 first ran one column behind; since R11
       each group carries one column of all four frames.
     - Bench runs ``covered`` and ``uncovered``: fully flagged streams with
       candidates at plus and minus 56 and ``fill_valid`` held high.
     - passes, 76.49 cycles a block (RTL eda97a5)
   * - R3
     - serious
     - Fully flagged streams needed 89 to 105 cycles a block, since stage B
       found no free lane and waited for the previous decision.
     - Stage B has its own accumulator and uses the lane that the base pass
       leaves idle; the left neighbour is scored last.
     - Bench runs ``covered``, ``uncovered`` and ``workload``, each failing
       above 90 cycles a block.
     - passes: workload 65.29, flagged streams 76.49 (RTL eda97a5)
   * - R4
     - serious
     - Padding each row cost about 390 cycles at a row turn, and slot =
       column mod 16 broke at a width of 120 blocks.
     - Slots follow a running column count, and the columns after a row's end
       are the next band's first eight.
     - Bench runs ``workload`` (row and frame turns at 90 cycles a block) and
       ``odd_width`` (a width that is not a multiple of 16), bit-exact.
     - passes (``odd_width`` 21 and 13 wide, ``workload``)
   * - R5
     - serious
     - Blocks at the right edge read row-store words past the frame, and
       band 0 read the previous frame's records.
     - Only neighbours inside the frame count, band 0 reads no row store,
       records count only when written since the frame start or reset, and a
       block with no candidate keeps its own vector.
     - Bench run ``clamp`` (corner and edge blocks, flagged); gate-level runs
       from random starts in sign-off.
     - passes in the bench; sign-off's gate-level runs from random starts and all ones pass on the synthesized and routed netlists (sign-off run 5)
   * - R6
     - serious
     - With ``hresetn`` through a synchronizer, a write in the first
       ``hclk`` cycle after reset was lost with an OKAY response.
     - ``hresetn`` is a synchronous reset of the AHB-side flops, timed as an
       ``hclk`` input.
     - Bench run ``ahb_reset``: a write and a read in the first ``hclk``
       cycle after ``hresetn`` rises.
     - passes
   * - R7
     - serious
     - A core-only reset restored the core's thresholds to defaults while
       ``hrdata`` read the programmed values.
     - A reset clears only the handshake flags, held data waits for its
       acknowledge, the whole set is sent again after either reset, and the
       core accepts no vector before it holds a set.
     - Bench runs ``core_reset`` and ``ahb_reset`` (one a cycle after a
       write), with readback compared against the labels' thresholds.
     - passes (seven core resets, two AHB resets)
   * - R8
     - minor
     - Odd entry counts could not form two banks, and at E = 12 the sixth
       neighbour was a tie with no order.
     - E is 12, 14 or 16 by an assertion, and the plan fixes the neighbour
       priority order.
     - The model's order table; bench run ``ties`` (uniform motion where
       every candidate ties).
     - passes; E = 16 with the assertion seen to stop E = 13
   * - R9
     - serious
     - The units sum to about 27,000 cells, not 48,000, and the window band
       leaves 7.3 um channels at the outline that size gives.
     - The first synthesis counts the cells, E is set within its range, the
       gap is reported, and the floorplan is drawn at the synthesized size.
     - The first synthesis's count by unit and the first placement's
       congestion and picture, in the run records.
     - measured: 21,226 cells, 26,774 short of 48,000; recorded

Second review
-------------

A second reading of the plan against the requirements, after the first full
pass, gave five more cases (R10 to R14). Each got a directed bench case that
asserts its own port-level fact besides the bit-exact compare, and each case
was seen to fail on a copy of the design with the matching fault put in (run
records, "Frame ends and the fill order"). The fill-order change that R11 led
to was then reviewed on its own (R15 to R18).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R10
     - serious
     - Block j could gather block j - 2's vector (LL) before it was final,
       when block j - 2 was still in a long re-search while block j - 1
       skipped it, and score a stale candidate.
     - Already in the design: the gather of block j waits until block j - 2
       has committed, and L is written only after block j - 1 has. The plan
       now states it.
     - Bench runs ``covered`` and ``uncovered``: triples of flagged, normal
       and flagged blocks at a band's end, paced so that block j is labelled
       while block j - 2 is still in stage B, and content where only LL can
       give block j its winner.
     - passes; a copy whose gather does not wait fails 8 blocks in each run
   * - R11
     - serious
     - A frame's last blocks waited for the next frame's fill: F0 and F3 of
       the last column came after 32 beats of the next frame, and every block
       waited for column j + 7. A frame store that waits for a frame's last
       result before the next frame never gets it.
     - Each fill group carries F1, F2, F0 and F3 of one column, and a block
       waits only for the columns of its band that its reads reach.
     - Bench run ``stalls``: three frames sent one at a time, each after the
       last result of the one before, with no column after the last. The old
       wait for column j + 7 stops there with 7 results missing.
     - fixed in eda97a5; passes
   * - R12
     - serious
     - At power-up ``hresetn`` can stay low for 2 us after ``rst_n`` rises,
       and a frame could start on an unknown register set.
     - Already in the design: ``vec_ready`` stays 0 until a set received
       since the core's reset is held, and the first frame takes it. The fill
       does not use the set, so ``fill_ready`` is not held.
     - Bench run ``ahb_reset``: ``hresetn`` low for 2 us after ``rst_n``
       rises, ``vec_ready`` checked 0 on every edge, the first frame bit-exact
       on the default set.
     - passes; a copy without the hold fails it
   * - R13
     - serious
     - After a core reset in the middle of an F2 column, a frame store that
       resumed where it stopped would fill the wrong windows and rows for
       good, and the fill port can't detect it.
     - Interface rule: after a core reset the frame store restarts at beat 0
       of group 0 and the estimator at block (0, 0).
     - Bench run ``core_reset``: a reset at beat 8 of an F2 column in band 1,
       both sources restarting, the frames after it bit-exact.
     - passes; a bench that resumes instead fails it
   * - R14
     - minor
     - "Moved to the edge, which repeats the edge pixels" describes two
       different results (e_ea of 0 or 1,440 in the worked case).
     - The plan states that the whole read block moves inside the frame and
       no pixel is repeated, with the worked example.
     - Bench run ``clamp``: the example at the left edge and mirrors at the
       right and bottom edges, with the errors as constants.
     - passes
   * - R15
     - serious
     - With frames that pause between them, a core whose ``FRAME_SIZE``
       differs from the sources' framing (an ``hresetn`` at a non-default
       size) ends its frame elsewhere and waits for columns that never come.
     - Interface and integration notes: pausing between frames holds only
       while the sizes match, a size changes between frames once PENDING
       reads 0, and after ``hresetn`` software writes the size again and
       restarts both streams with a core reset.
     - A rule for the sources, stated in the interface; no bench case.
     - stated
   * - R16
     - minor
     - The restart rule after a core reset contradicted the stream rule that
       a source holds valid and data until the transfer.
     - A core reset ends every offered transfer (interface, "Stream
       handshakes").
     - Bench run ``core_reset`` (the sources drop their offers at the reset).
     - stated
   * - R17
     - minor
     - The interface's 34-cycle latency bound did not exclude fill beats on
       F1 and F2 during the block's reads, which can add up to 32 cycles.
     - The bound now excludes them, as the requirement does.
     - Bench run ``latency`` (vectors offered only while the fill is held).
     - passes, 32 cycles
   * - R18
     - minor
     - With ``hclk`` stopped while ``hresetn`` is low at power-up, the
       handshake's request flag is never reset and could pass an unknown set.
     - Integration rule: ``hresetn`` low for at least 8 ``hclk`` cycles
       before ``rst_n`` is released.
     - Every bench run starts that way.
     - stated

Third review
------------

A review of the signed-off design against the requirements found that the
candidate register file and the row store were not yet the specified ones,
with a few weaker points in the constraints and the bench (R19 to R24). The
change that R19 and R20 led to was then reviewed on its own by a reviewer who
had no part in it, from the requirements and the plan alone (R25 to R33).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R19
     - serious
     - The requirement's register file has 16 entries of 64 bits. The design
       held 30 bits an entry, less than half the width of the unit that the
       requirements name as the main timing risk.
     - Entries of 64 bits in two formats: the own entry holds the vector and
       its four read origins in F1 and F2, computed before the write; a
       candidate entry holds the vector, its origins in F0 and F3 and the
       neighbour's label and errors. Every storage flop has a reader.
     - Synthesis by unit (all 1,024 storage flops kept); ``make
       register-file-paths``; the region check; every bench run; sign-off.
     - fixed in 7a5b578
   * - R20
     - serious
     - The row store wrote each block's label, winning error and bilateral
       error and returned only the vector, so logic wrote what nothing read
       (the mutant on bit 11 of the winning score survived for that reason).
     - The trust rule (``TRUST`` register) reads all three fields of every
       neighbour, from the row store and from the chain of the current row.
     - Bench run ``ties``: frames with ``ENABLE`` set until every branch of
       the rule has decided a result from L, LL, LLL and the row store, and a
       frame that keeps its ``TRUST`` after the next set arrives.
     - fixed in b5e76aa; passes
   * - R21
     - moderate
     - In shift mode ``scan_in`` and ``scan_out`` were bounded by
       ``set_max_delay`` with hold cut, so no hold was checked at a chain's
       first and last flop at FF. A minimum input delay of 0 would miss hold
       at the first flop of chain 0 by about 22 ps.
     - Input and output delays, maximum and minimum, on each chain's clock at
       the tester budget that the plan derives ("Clocks, modes and test").
     - Sign-off's ``slack`` in shift mode: ``scan_in`` hold +3,628 ps and
       ``scan_out`` hold +56.8 ps at FF on the layout of RTL eda97a5; the
       whole shift mode +8.1 ps at FF in the release run.
     - fixed in 0639563
   * - R22
     - moderate
     - The check that the full-rate alternating frame depends on LL failed at
       bench seeds 12 and 16, where a stale LL tied on the uncovered ramp.
     - Band 0 of that frame carries only vectors at plus and minus 56, so a
       stale LL can't tie. The check itself is unchanged.
     - Seeds 1 to 32 of runs ``covered`` and ``uncovered``: a stale LL
       changes 14 to 18 of 18 results at every seed.
     - fixed in 5e2f6ac
   * - R23
     - moderate
     - Seven mutants survived with readings and no test.
     - A directed case for each mutant that a port can show, an internal
       check for each that only an internal point can, and the rest listed
       with the reason.
     - Bench runs ``ties`` (bit 11 of the winning score) and ``covered``
       and ``uncovered`` (an 8-wide frame that makes stage B wait at L);
       ``make bench-internal`` for the clock-gate polarity, the resets of
       ``sum_base`` and of the stage valids, and the set sender's count.
     - two caught by sign-off, four only by the internal checks, one
       listed (mutant record)
   * - R24
     - minor
     - A run record named a slack target without its figure, and this page
       said that people reviewed the plan.
     - Reworded.
     - \-
     - fixed in 427e0a9
   * - R25
     - serious
     - At band 0, column 1 the list holds only L, in entry 0, which also held
       the block's own entry; the plan did not say that the write of L could
       not overwrite it during the base pass.
     - Already in the design: L is written only once the block has started
       stage B, after its last base-pass read. The plan now says so.
     - Bench runs ``covered`` and ``uncovered``: every block is flagged, so
       block (1, 0) of every frame scores L alone.
     - passes
   * - R26
     - moderate
     - The plan did not say which ``TRUST`` setting a block's stage B uses;
       the last blocks of a frame could take the next frame's set.
     - Each block captures the thresholds, ``TRUST`` and its distances to the
       frame's edges at the start of its stage A.
     - Bench run ``ties``: a frame whose blocks keep its ``TRUST`` after the
       next set has arrived.
     - passes
   * - R27
     - moderate
     - With ``ENABLE`` set the lowest candidate no longer always wins, which
       the requirement states.
     - The plan marks the rule as going beyond the requirement. At its reset
       value the requirement's rule holds exactly.
     - Bench runs ``workload``, ``latency``, ``covered``, ``uncovered``,
       ``clamp``, ``odd_width``, ``wide`` and ``stalls`` run with ``ENABLE``
       clear, bit-exact to the requirement's rule.
     - stated
   * - R28
     - moderate
     - The outline and the region's size were those of the 30-bit file; the
       wider file alone would put the start at 53.8%.
     - The floorplan stage derives both from the synthesized netlist: core
       161.7 x 124.5 um at 52.9%, region 7.6% of the core.
     - ``make check``, the region check.
     - passes
   * - R29
     - minor
     - "The saturation loses nothing that the limit can use" is false at a
       limit of 8191, and the strict test also drops a refit that only ties
       its bilateral error.
     - The rule is defined on the saturated errors, and the plan says what
       the saturation and the strict test leave out.
     - Bench run ``ties``: errors at and above 8191, and equal errors.
     - passes
   * - R30
     - minor
     - Two trust bits computed at the write would decide the rule as well as
       the 28 bits of label and errors.
     - No change: the entry is 64 bits by the requirement, and with two bits
       26 would carry nothing. The compares sit after the read, off the write
       of L. The plan gives the reason.
     - \-
     - stated
   * - R31
     - minor
     - The own entry's column slot repeats bits of the block number that the
       scheduler holds.
     - Kept, so that every input of a generator's stage register comes from
       its read port. The plan gives the reason.
     - \-
     - stated
   * - R32
     - minor
     - The split of a negative offset into word slot and pixel was not
       defined.
     - The plan defines slot as floor(x/8) and pixel as x mod 8.
     - Bench run ``clamp``: the first review's vectors, (-1, -1) and
       (-57, 0) among them, bit-exact.
     - passes
   * - R33
     - minor
     - The README still said 30 bits an entry.
     - README updated.
     - \-
     - fixed

Review of release 1.0
---------------------

A review of the release 1.0 documents against the constraints, the sign-off
configuration and the hand-off views found four more faults (R34 to R37).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R34
     - moderate
     - The integration notes bounded ``scan_in`` and ``scan_out`` to 5 ns in
       shift mode with no hold check, where the shift constraints give them
       the tester budgets with hold at FF, and gave ``scan_en`` a 400 ps
       budget, which its case analysis makes time nothing. The README said
       that the models had no arc for ``scan_en``; they have setup and hold
       arcs on both clocks. A top that trusted the README had nothing to time
       the switch of ``scan_en`` into capture with.
     - The notes state each mode's constraints on the scan ports, list the
       arcs of every port in the models, and give the setup and hold that
       ``scan_en`` asks at the pins. The README lists ``scan_mode`` and
       ``htrans[0]`` as the only inputs without arcs.
     - ``make scan-capture`` on the release 1.0 database: on ``clk`` 149.0 ps
       of setup and 165.7 ps of hold at SS, 75.3 and 95.5 ps at FF, within
       about 10 ps of the models' arcs.
     - fixed in 9a00b44
   * - R35
     - moderate
     - In shift mode both clock pins carry the tester clock, and at SS
       ``clk`` inserts 277.1 ps against 80.1 ps on ``hclk``. A capture edge
       on both pins lets the ``clk`` registers fed from ``hclk`` take the
       value launched by the same edge, and no mode checks hold between the
       clocks. The documents gave no capture rule.
     - One clock is pulsed per capture cycle, the other pin held low. The plan
       ("Clocks, modes and test") and the integration notes ("Test") give the
       rule, its reason and what it leaves untested.
     - ``make scan-capture``: with both pins pulsed all 67 such registers miss
       hold, by up to 128.9 ps at SS and 85.1 ps at FF, and the 12 in the
       other direction keep it by 110.1 ps at FF. No capture patterns are
       generated, so the rule is not simulated.
     - stated in ecf1de6
   * - R36
     - minor
     - The plan kept the requirements' estimate of about 48,000 cells, and
       the locked limits planned 96,000, while the design synthesizes to
       23,269 logic cells at 16 entries and no entry count in the accepted
       range closes the gap.
     - The plan is corrected to 23,300 logic cells with the estimate and the
       reason for the gap ("Size"). The locked ``cells`` is 46,600 and the
       outline is locked as a goal on ``die_area_um2``, 21,150 to
       21,600 um2.
     - Sign-off's ``size`` check and goals. The release 1.0 build has 23,269
       logic cells and a die of 21,379 um2, and both configurations of the
       release 1.1 run pass ``size`` and ``goals`` under the corrected limits.
     - fixed in 0881d40 and 95c82be
   * - R37
     - minor
     - The open list of the run records still said that the scan ports were
       bounded by ``set_max_delay`` without a hold check in both modes.
     - Reworded to the constraints as they stand since 0639563 (R21).
     - \-
     - fixed in 6a6e9a9

Leakage ECO
-----------

The leakage-recovery ECO of release 1.1 changed the cells of the hand-off
layout, and its views showed one more fault (R38).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R38
     - moderate
     - The hand-off SPEF came from the layout tool's extraction, which gives
       9.7% more wire capacitance than sign-off's on the same routed layout
       (38.45 against 35.06 pF). With the slower RVT cells of the ECO, the
       standalone ``func`` constraints on that SPEF read 26.5 ps of setup
       slack at SS against sign-off's 34.0 ps, so a top level would time the
       block 7.5 ps pessimistic and differently from its sign-off.
     - The views' SPEF comes from OpenROAD's extraction with sign-off's
       rules on the routed DEF (35.06 pF, equal to sign-off's), and the
       timing models are written on it.
     - ``make check-views``: 38.9 ps against sign-off's 34.0 ps, within its
       5 ps, and 34.7 ps against 32.1 ps on the release 1.1 layout. It now
       also fails on a netlist cell that no library read describes, which
       hid the RVT cells' paths on its first run.
     - fixed in bf97c30

Review of release 1.1
---------------------

A review of release 1.1's documents gave four minor findings (R39 to R42). The
fixes are in the documents. The one that changes the release run takes effect
with release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R39
     - minor
     - The README said that releases 1.0 and 1.1 were tagged and told the
       reader to check out ``release-1.0``, but a fresh clone holds no tag,
       so ``git tag -l`` prints nothing and that checkout fails.
     - The README names each release by its commit (a67740f, 309d02b) where
       it says how to build it, and no document claims a tag.
     - A search of the README, the documents and the run records for "tag"
       finds only the frame tag of the interface.
     - fixed in 97adadc
   * - R40
     - minor
     - The README carried two pictures and a release section ahead of the
       targets table, at 226 lines.
     - The README keeps the design, the routed layout, release 1.1's figures
       against the targets with the run that gave them, the open items, how
       to build and the releases by commit (95 lines). The pictures by
       threshold voltage are shown and explained in the run record "Leakage
       ECO", the cells by unit against the plan in "First synthesis and the
       entry count", and the RTL's history since freeze in "Release 1.0".
     - \-
     - fixed in c14c91a, deab55a, 97adadc and 8645495
   * - R41
     - minor
     - The plan based part of the 10 ps hold guard on flat timing at a
       chip's top level reading hold inside a block 4 to 6 ps worse than the
       block alone, which no run of this project shows.
     - Only the 1.2 ps between the ECO's timing and sign-off's is given as
       measured. The rest of the guard is an allowance for the block's place
       in the chip's flat timing and for hold into the macros, stated as not
       measured (plan, "Leakage recovery").
     - none, since the block has not been timed flat in a chip
     - fixed in a0eef81
   * - R42
     - minor
     - ``make compare-endpoints-signoff`` reads the two sign-off runs that
       ``make signoff`` has just made but was not part of it, so a release
       run could pass with an ECO endpoint below its target in sign-off's own
       timing.
     - The release run includes the comparison, and fails when it fails. The
       README and the run record "Leakage ECO" say so.
     - ``make signoff`` of release 2.0, where it passed
     - fixed

1.25 GHz grade
--------------

The plan's section on the 1.25 GHz grade was reviewed by a reviewer who had no
part in it and read only the requirements and the plan. Two findings were
serious and six minor (R43 to R50).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R43
     - serious
     - A stream of interior, fully flagged blocks keeps F0 or F3 busy 16 + 64
       = 80 cycles a block, against 80.4 at 1.25 GHz and the limit of 80. A
       full frame of them averages about 79.7. The bench's slowest run (76.49)
       can't be that stream, so no run measured the case, and one lost cycle
       a flagged block (a stage B that held for beats into the other window)
       would break the limit.
     - The plan states that stage B holds only for beats into the window it
       reads (``occ_research``: ``hold`` is a beat into F0 or F3 as the
       block's side selects), and that the next block's stage B starts the
       cycle after the last read. An own throughput test runs a long stream
       of fully flagged blocks at the full width.
     - ``make throughput``, in CI: 80.000 cycles a block at 800 and
       892.85 ps, every result equal to the model's
     - fixed; the stream sits at the limit and is listed as open
   * - R44
     - serious
     - The fix given for the register file's write path, the fenced region
       beside the lanes, was already in release 1.0's floorplan and in the
       -28.5 ps measured at 800 ps, and the fallback named no change.
     - The plan gives Vt and sizing on the write selects and the origin
       arithmetic as the fix, and names the shallower write path (origins
       formed while the previous block scores) as the reserve. The grade's
       layout closed the class at +37.5 ps placed and +40.9 ps routed, so the
       reserve is not built.
     - sign-off of the grade
     - fixed
   * - R45
     - minor
     - The fill port's 490 ps budget leaves about 245 ps for eleven gates of
       column accounting that took 237 ps plus 74 ps of buffers at 892.85 ps,
       and the register slice was left to be decided after layout, which
       would change the interface late.
     - The slice is in the RTL (plan, "Fill port"; interface specification,
       fill port). Without it the grade's first layout closed the path
       (+34.0 ps in sign-off) but kept it as the worst class, under the
       leakage recovery's guard, and the recovery could not hold a port's path
       that moves with the mean clock arrival. With it the port's worst path
       is +64.1 ps routed, and the locked bench passes at both periods with
       unchanged rates.
     - sign-off of the grade; the bench at 800 and 892.85 ps
     - fixed
   * - R46
     - minor
     - The crossing's idle counts (8 ``hclk``, 24 ``clk`` cycles) must be
       derived again if a clock changes, and the grade did not.
     - Derived at 800 ps: the ``clk`` sender needs 12.4 ns and waits 19.2 ns,
       the ``hclk`` sender needs 10.7 ns and waits 20 ns. The counts stand.
     - the derivation in the plan; ``make cfg-unit`` (in CI) at 800 and
       892.85 ps, where every acknowledge follows a capture
     - fixed
   * - R47
     - minor
     - The window budget table gave F1 and F2 16 fill cycles, but the two
       hold together, so the pair loses 32 cycles a block and stage A has
       about 18 cycles to spare at 1.25 GHz, not 44.
     - Table corrected to 32 fill cycles and 52 in all.
     - \-
     - fixed
   * - R48
     - minor
     - The plan gave 47 of 56 mW to the ten SRAMs while the drop counts them
       at 1.5 mW each, and gave no power or drop at 1.25 GHz.
     - The plan says that sign-off's power takes the SRAMs' internal power
       from their Liberty view and the drop the specification's 1.68 mW, and
       gives the grade's power. The drop is measured on the grade's layout.
     - sign-off ``power`` and ``ir`` of the grade
     - fixed
   * - R49
     - minor
     - The 52.9% starting utilisation was release 1.0's figure, while the die
       is now fixed and synthesis at 800 ps could add cells.
     - The plan gives the grade's own synthesis with the fill port's slice
       (3,763 um2, 53.6%) and the floorplan check's allowance of one point.
     - ``make check`` in CI
     - fixed
   * - R50
     - minor
     - The budgets at 800 ps left out the 5% derates, about 17 ps on the
       unshared tree and 5% of the data path.
     - Budgets restated with the derates.
     - \-
     - fixed

Review of release 2.0
---------------------

A review of release 2.0's documents gave three minor findings (R51 to R53).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R51
     - minor
     - The interface specification's port table gave ``clk`` as the core
       clock at 1.12 GHz, while the layout is built and signed off at
       1.25 GHz and at 1.12 GHz.
     - The port table gives both.
     - \-
     - fixed
   * - R52
     - minor
     - The README said that the commits after release 2.0 change only
       documents and run records, but they also changed CI, the crossing's
       unit bench and its make target.
     - The README lists what they changed.
     - \-
     - fixed
   * - R53
     - minor
     - ``occ_cfg_cdc.sv`` derived the crossing's idle counts at 1.12 GHz
       (11.1 ns, 12.7 ns) while the plan derives them at 800 ps.
     - The comment gives the 800 ps figures, with the RTL change of release
       2.1, so that release 2.0's RTL stays as signed off.
     - ``make change-sources`` applies it; the base RTL
       is unchanged
     - fixed

Spare cells
-----------

The plan's section on spare cells was reviewed by a reviewer who had no part
in it and read only the requirements and the plan. Three findings were
serious and seven minor (R54 to R63).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R54
     - serious
     - D bounded only the run from the tap to the cluster. A patch from one
       corner to the other spans about 286 um, 372 ps or more, and "anywhere
       in the block" could not hold.
     - The class is stated with a reach of 60 um between tap and load (two
       runs of D through one cluster), with the cost of each further 30 um
       through a spare ``BUFx4f`` (about 31 ps), which every cluster now
       carries. Deeper or longer cones start from a spare register.
     - The change's timing of its touched paths (+118.4 ps
       at SS, 46 nets) and sign-off runs 23 and 24 of
       the changed layout. Release 3.2's RESULT_STALL
       flag is the trial across the block: from the
       result port (cluster 11) to the register interface
       (cluster 00), about 112 um each way through a gate
       in cluster 05, each run and touched net timed by
       ``make patch-reach`` (run record "RESULT_STALL
       flag").
     - fixed; trial made in release 3.2
   * - R55
     - serious
     - The load that a tap adds was not budgeted: 5.8 fF on an x1 driver adds
       about 30 ps to every path through the tapped net, and the leakage
       recovery leaves endpoints at its 25 ps guard.
     - The tap is one of the three costs of a patch, and every path through a
       tapped net counts. Where a path has too little room the patch taps
       further upstream or at a stronger driver.
     - The change counts a tap on a net below 100 ps of
       setup slack as ten cells and reports the paths
       through touched nets (run record "Metal-only
       change"); sign-off runs 23 and 24.
     - fixed
   * - R56
     - serious
     - An added term in a register-file entry's enable (the worst class,
       +35 ps) costs about 84 ps through a spare gate and two runs, and a
       clock gate's enable is checked against the gate's earlier clock.
     - The plan names the classes that a term can't enter (register file
       write, SAD lanes, fill port, clock-gate enables) and gives each
       class's share of endpoints with more than 125 ps.
     - \-
     - fixed
   * - R57
     - minor
     - The gate delays behind D were taken at a 10 ps input slew, while a
       spare gate sits at the end of a 30 um run, and compare and select
       gates are slower.
     - Re-derived at a 40 ps input slew with ``NAND2x1``, ``XOR2x1`` and
       ``AOI22x1`` (33 to 39 ps a level), two levels in the cluster, 135 ps in
       all, and D stays 30 um.
     - \-
     - fixed
   * - R58
     - minor
     - The count left out the window band's channels, whose north ends lie
       42 um from the rows, and a 3-bit counter did not fit a cluster's two
       ``clk`` flops.
     - About 22 clusters, one in each channel, three ``clk`` flops each; the
       spare check fails above D.
     - ``make check-spares`` on the base: 20 clusters,
       29.3 um, and its bad inputs
     - fixed
   * - R59
     - minor
     - The number of ``hclk`` spare flops was not derived, and a spare used as
       a synchronizer's first stage could end a chain or feed another flop's
       scan input.
     - Four ``hclk`` flops in each cluster within D of a register on
       ``hclk``. A new synchronizer takes two spare flops that follow each
       other in the chain, and no chain ends on a spare.
     - The stitch starts and ends no chain on a spare
       (sign-off ``electrical`` caught a chain that did);
       the base's chains hold 14 pairs of ``hclk`` and
       37 of ``clk`` spares of one cluster in a row;
       ``make check-scan``
     - fixed
   * - R60
     - minor
     - Hold at FF was not budgeted for a patch's new paths.
     - An allowance of about 30 ps of delay at FF between leaves, from the
       cluster's buffers or inverter pair.
     - Hold at FF of the change's touched paths
       (+18.1 ps) and sign-off runs 23 and 24 (+8.2 ps)
     - fixed
   * - R61
     - minor
     - The spare check compared ties with the placement stage, which every
       patch changes.
     - The check leaves out the spares that a patch lists as used and
       measures the coverage of the unused clusters.
     - ``make checks-change`` with the change's list, and
       its bad input (one used spare left off)
     - fixed
   * - R62
     - minor
     - The list of what a patch may not do left out another master of the
       same footprint, a flipped cell, the layers that may change and
       antenna diodes.
     - All four stated.
     - Sign-off ``frozen`` with ``base_layers`` on the changed layout
     - fixed
   * - R63
     - minor
     - "73.7% of the 13,358 endpoints" counted the scan inputs, which have
       about 10 ns of slack in their own mode.
     - Functional mode only: 50.4% of 7,078 endpoints, with the share by
       class.
     - \-
     - fixed

MARK_ERROR clear
----------------

The specification's change was reviewed by a reviewer who had no part in it
and read only the requirements, the plan and the specification. Four findings
were serious and five minor (R64 to R72).

The bench runs that cover them were named ``ahb_mark_clear``,
``core_reset_mark_clear`` and ``ahb_reset_mark_clear`` in release 2.1. Since
release 3.1 they are named after what they test: ``registers``, ``core_reset``
and ``ahb_reset``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R64
     - serious
     - The rule was stated on internal events (the edge at which the clear
       takes effect, an error found before it, a row for both at one edge).
       A vector without frame_start accepted at the last ``clk`` edge before
       the write's data phase ends could not be judged at the ports.
     - The core checks the mark at the edge that accepts the vector. From W,
       the edge that ends the data phase, an error accepted up to 1 ``hclk``
       and 2 ``clk`` cycles later is cleared (the fastest path, later than the
       "before W" that was proposed), one accepted more than 8 ``hclk`` and 12
       ``clk`` cycles later sets MARK_ERROR, and in between the order is free.
       The same-edge row is gone. The top bench brackets the bound and the
       unit bench measures it.
     - ``registers``: 24 errors at random phase from 12 ns before W to
       15 ns after the bound, STATUS read about 28 ``hclk`` cycles later;
       ``make change-cfg-unit``
     - fixed
   * - R65
     - serious
     - The section dropped a clear ending within 4 ``hclk`` cycles after the
       core's first set, and the row allowed it to take effect. A short
       reset, the first vector at the first ``vec_ready`` edge and a clear
       2 ``hclk`` cycles later got MARK_ERROR 1 from one and 0 from the
       other. The crossing learns of the set 2 to 3 cycles late.
     - One rule from V, the first ``vec_ready`` rise. Ending more than 3
       ``hclk`` cycles after V, the clear keeps its bound. Ending earlier, it
       is dropped, taken before V, or taken within its bound counted from the
       later of W and V. The proposed "no effect before V" is not true: a
       reset with ``rst_n`` low for fewer than 3 ``hclk`` cycles that meets a
       set in flight can pass unseen by the crossing, which then keeps the
       clear and sends it after the first set. After a longer reset it holds.
     - ``core_reset``: 22 clears from 10 ``hclk`` cycles before V
       to 10 after, in two-cycle and 200-cycle resets, with an error at the
       first vector and one after the bound
     - fixed
   * - R66
     - serious
     - "Lag at most 16 ``hclk`` cycles, a core reset clears both" said
       nothing of STATUS while the status sender is offline. MARK_ERROR 1,
       ``rst_n`` low for 2 us, a clear at 1 us and a read at 1.5 us.
     - STATUS reads FRAME_TAG 0 and MARK_ERROR 0 from 3 ``clk`` and 5
       ``hclk`` cycles after ``rst_n`` falls until the core's first word
       after the reset crosses, by 31 ``clk`` and 9 ``hclk`` cycles after
       ``rst_n`` rises. PENDING is unchanged.
     - ``core_reset``: STATUS read in every ``hclk`` cycle through
       a core reset of 2 us with a clear at 1 us
     - fixed
   * - R67
     - serious
     - "May be lost" gave no outcome for a clear that is not lost. A clear,
       ``hresetn`` low 1 ``hclk`` cycle later for 2 us, and a vector without
       frame_start in that time.
     - The clear takes effect within its bound or is lost, and the first set
       after the release carries only clears written after it (the waiting
       flag is reset by ``hresetn`` and the held bit is loaded only at a
       start).
     - ``ahb_reset``: ``hresetn`` 0 to 30 ``hclk`` cycles after a
       clear, for 3 cycles, 0.5 us and 2 us, with an error in the reset and
       one after the bound
     - fixed
   * - R68
     - minor
     - "A read of a register written in the previous transfer returns the new
       value" contradicted the read of STATUS right behind a clear.
     - The row covers THRESH, FRAME_SIZE and TRUST, and PENDING behind them.
       A read of STATUS behind a write of STATUS is unchanged, since the
       clear must cross to the core and back.
     - ``registers``: a write and a read right behind it on every
       register
     - fixed
   * - R69
     - minor
     - "Both get an OKAY response" held for every write of STATUS, while a
       byte, halfword or unaligned write gets ERROR and changes nothing.
     - "A word write to STATUS", and a write answered with ERROR clears
       nothing.
     - ``registers``: byte writes at 0x8 and 0x9, halfword, doubleword
       and unaligned writes at 0x9 and 0xA, with MARK_ERROR still 1 30
       ``hclk`` cycles later
     - fixed
   * - R70
     - minor
     - "The same set as without the clear" is false at 800 ps when a THRESH
       write ends 1 ``hclk`` cycle after a clear on an idle crossing. The
       write waits behind the clear's handshake, and a frame starting 20 ns
       later uses the old set.
     - The clear occupies the handshake like a write and can delay a later
       write by one handshake, with PENDING 1 meanwhile, but never changes a
       register value. The frame-start row decides which frame uses the
       write.
     - ``registers``: THRESH written 1 to 4 ``hclk`` cycles after a
       clear, each frame starting as soon as PENDING reads 0 and depending on
       the new thresholds
     - fixed
   * - R71
     - minor
     - The plan's set was one 64-bit word, and the clear needs a 65th bit and
       an ``hclk`` flag for a waiting clear.
     - The plan's "Configuration and status" gives the 65-bit word, the flag,
       when the flag is cleared, and what resets do to it.
     - ``make cfg-unit``, ``make change-cfg-unit``; sign-off's crossing
       check of the changed layout (runs 23 and 24: the held clear's spare
       flop, one qualified crossing)
     - fixed
   * - R72
     - minor
     - "Idle for some cycles" could not be checked, and the clear after
       ``hresetn`` had its own 100-cycle bound beside the general one.
     - 8 ``hclk`` cycles offline. The proposed "general bound applies" is not
       true: a clear in the first two cycles after R rides the default set,
       which reaches the core 11 ``hclk`` and 8 ``clk`` cycles after R, up to
       1.8 ns after W + 8 ``hclk`` + 12 ``clk``. That bound is stated for
       them and for the defaults, in place of 100 cycles, and later clears
       keep their own.
     - ``ahb_reset``: a clear in each of the cycles 1 to 12 after
       R, with an error before it and one just after its bound; the unit
       bench holds clears before the first set after ``hresetn`` to it
     - fixed

Review of release 2.1
---------------------

A review of release 2.1 gave one finding serious for the hand-off, one against
the design and one minor (R73 to R75).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R73
     - serious (hand-off)
     - The README's opening paragraph broke off mid-word and ran into the
       "Targets and results" heading, so it showed no layout picture, and
       the "Open" list ended with a repeated fragment of its ``scan_en``
       item.
     - The README opens with the design, one small picture of the hand-off
       layout and the table of targets, and each open item appears once.
     - The README of the release 3.0 commit
     - fixed
   * - R74
     - serious (design)
     - The leakage recovery spent slack down to its 25 ps guard, so half of
       the functional endpoints kept less than the spare plan's 125 ps
       patch allowance and the worst paths sat at +24 ps. A spare plan
       whose class a later stage removes holds only on paper.
     - The recovery keeps min(slack before it, 125 ps) on every endpoint
       class that the spare plan lets a patch enter, and the 25 ps guard on
       the others (register file write, SAD lanes, fill port, clock-gate
       enables, macro inputs), at 1.3 uW more cell leakage at TT on release
       2.1's layout. The plan gives each class's share from the hand-off
       layout.
     - ``make patch-room`` on the hand-off layout (run record "Release
       3.0"); sign-off's ``leakage_power_mw`` goal
     - fixed
   * - R75
     - minor
     - The sustained workload's frames are 20 to 23 blocks wide and 4 high,
       so the row store's high macro is never enabled in it, unlike in an
       8K row of 480 blocks, and the power figures rest on that workload.
     - The plan ("Dynamic power") states the workload's sizes, that the
       figures belong to it, and an estimate of what a full-width row and
       the product's rate would change.
     - Bench run ``wide`` (frames 300 blocks wide) checks the high macro's
       function; no power run covered a full-width row in release 3.0, since
       the bench was locked for that release
     - fixed (documents); power at full width measured in release 3.1 (R85)

Dynamic power
-------------

The plan's section "Dynamic power" was reviewed before the macro clock gates
were signed off, by a reviewer who had no part in it and read only the
requirements and the plan. Three findings were serious and three minor (R76 to
R81). The reviewer worked a read in the first cycle that a gate opens, a fill
beat meeting a read, a core reset during an access, the register file's
write-then-read, scan shift and capture and ``hresetn`` alone, and found no
fault in them.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R76
     - serious
     - At 1.345 pJ on each rising edge a macro's clock pin draws 1.68 mW at
       1.25 GHz, not the table's 3.364 mW, and the saving would then be
       10.7 mW and the estimate 53.4 mW, over the goal. The section also
       contradicted "1.25 GHz grade" on whether sign-off adds the stated
       1.68 mW to the Liberty power.
     - The view charges 1.345 pJ on the rising and on the falling edge
       (2.69 pJ a cycle, 3.364 mW), as sign-off's per-instance figures show.
       Both sections say that sign-off takes the view's internal power and
       adds the stated figure for each macro. The net saving is given once.
     - Sign-off's power check of the hand-off layout, by cause against
       release 2.1 (run record "Dynamic power")
     - fixed
   * - R77
     - serious
     - Nothing kept a macro's gate off a clock net that another gate feeds.
       Hung below a SAD lane's gate, the F1 gate would get no edge for a
       fill beat while the lanes are idle, and the beat would be lost.
     - A macro gate hangs only on a net that no other gate feeds: the flow
       stops otherwise, and ``make check-clock`` fails where a macro clock
       pin passes any gate but its own.
     - ``make check-clock`` on the hand-off layout; ``make checks-bad``
       case ``macro_gate`` (a macro gate hung below a register file
       entry's gate fails with "passes 2 clock gates")
     - fixed
   * - R78
     - serious
     - The power workload covers about 266 blocks, under one 8K band, and
       never reaches column 256, so nothing in it exercises the row store's
       high macro or its select.
     - The plan states the workload's sizes and that the figures belong to
       it. The high macro's select is checked by the bench run ``wide``
       (frames 300 blocks wide, two bands) against the model, on the RTL
       and on the final netlist in sign-off.
     - Bench run ``wide`` (sign-off ``bench`` and ``gatesim``)
     - fixed (function); power at full width measured in release 3.1 (R85)
   * - R79
     - minor
     - With the gates every macro's ``enable`` is a clock gate's enable,
       which the spare plan lets no patch enter, and a patch that drives a
       macro input needs about 100 ps of hold delay at FF, which a
       cluster's buffer pair does not give. The section said the gates
       added nothing to the spare plan.
     - The spare plan lists macro enables and macro inputs outside the
       class, and the leakage recovery keeps only the guard band on them.
     - ``make patch-room`` classes
     - fixed
   * - R80
     - minor
     - 99% of the saving is the view's charge on edges without an access,
       which a compiled memory largely does not draw, and the figures were
       not marked as estimates.
     - The section marks the power figures and the goal's as estimates on
       the typical-only view and gives the logic's own share of the saving.
     - README and run record "Dynamic power"
     - fixed
   * - R81
     - minor
     - "Clock tree" still hung the macro pins on register leaves, "Clocks,
       modes and test" listed the gates without the macros', and the
       section named a bare ``ICGx1`` where the requirements put clock
       gates behind wrappers.
     - Both sections describe the macro gates, which are ``occ_clock_gate``
       wrappers inside the SRAM wrapper, and the macro's arrival is given
       against the registers' (hung one level up so that it matches).
     - ``make check-clock`` (skew with the macro pins counted)
     - fixed

Review of release 3.0
---------------------

A review of release 3.0 gave four minor findings (R82 to R85). Each of them
leaves the hand-off layout as it was.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R82
     - minor (record)
     - The run record "First synthesis and the entry count" counted 12, 14
       and 16 entries and called 16 the count nearest the requirements'
       48,000 cells, though its own trend of about 200 cells an entry puts
       18 nearer. It did not give the reason for which 16 is kept.
     - The record and the plan's "Size" give the count at 18 entries
       (24,924 logic cells against 24,230 at 16), say that 18 is the count
       nearest the estimate, and keep 16: by the requirements' rule a fully
       flagged block would take 16 + 4 x 18 = 88 cycles, over the grade's
       80, and in this design the two extra entries hold nothing, since a
       block lists at most eight neighbours. The record keeps its text and
       adds the correction under a heading of its own.
     - Synthesis at 12, 14, 16 and 18 entries (run record "First synthesis
       and the entry count", "Correction"); ``make entries`` measures 64,
       80 and 80 cycles a block at 12, 16 and 18 entries
     - fixed
   * - R83
     - minor (process)
     - The plan's "Dynamic power" section and its review rows (R76 to R81)
       landed in commit c4ffc21, after the macro clock gates' RTL in
       8d72297. The section was reviewed before the gates were signed off,
       but the history shows the RTL first.
     - No change to release 3.0. For the next change of the architecture,
       the plan's section and its review rows land in a commit of their own
       before the RTL.
     - The history of release 3.2 (plan, specification and review rows in
       0ff2b70 before the RTL patch in c93d016) and of release 4.0 (R95)
     - fixed
   * - R84
     - minor (style)
     - The clock tree stage kept the ungated register leaves with ``lmap``
       and a ``continue`` inside ``expr``, which reads poorly to the next
       engineer who edits the stage.
     - A plain loop over the leaves.
     - ``make``: the clock tree stage's database and the hand-off DEF
       (b357ad90f7d5) are unchanged
     - fixed
   * - R85
     - minor
     - Carried from R75 and R78: the power figures rest on a workload of
       frames 20 to 23 blocks wide, which never reaches the row store's
       high macro and runs faster than the product.
     - Bench run ``rows``: two block rows of an 8K frame, 480 blocks wide,
       at the product's block rate, measured by sign-off's power check at
       both periods beside the sustained workload (plan, "Dynamic power").
     - ``make signoff-rows`` and ``make power-workloads`` (run record
       "Release 3.1"): 39.86 mW at 800 ps and 34.50 mW at 892.85 ps, the
       high macro accessed in 0.86% and 0.77% of cycles
     - fixed

Review of release 3.2's change
------------------------------

The specification of ``STATUS.RESULT_STALL`` and its patch plan were reviewed
before the RTL patch by a reviewer who had no part in them and read only the
requirements and the plan. Two findings were serious and five minor (R86 to
R92). The review of release 3.1 added two minor findings (R93, R94).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R86
     - serious
     - The reach section allows a patch 135 ps on a path, and the leakage
       recovery keeps only the smaller of the slack and 125 ps on the patch
       classes, without the 25 ps guard. Two runs of 30 um and two levels
       (133 ps) on an endpoint that the recovery brought to 125 ps end at
       -8 ps. The corner-to-corner figure was 300 ps where the plan's own
       figures give about 370 ps.
     - The plan states the gap. A patch on release 3.0's layout shows the
       slack of every path through its tapped nets, and the next all-layer
       build keeps 160 ps on the patch classes (plan, "Reach and distance").
       The corner-to-corner figure is corrected.
     - ``make patch-reach``: worst setup at SS through the 72 touched
       nets 91.0 ps after the change (94.8 ps before); release 4.0's
       recovery keeps 160 ps (``make patch-room``, run record "Release
       4.0")
     - fixed
   * - R87
     - serious
     - The row for an access in the first ``hclk`` cycle after a reset said
       that a read after ``rst_n`` returns 0. After a core reset shorter than
       3 ``clk`` and 5 ``hclk`` cycles the read may still return the old
       RESULT_STALL, so a bench written from the row would fail a correct
       design.
     - The row gives 0 only when ``rst_n`` fell 3 ``clk`` and 5 ``hclk``
       cycles or more before the read's address phase ends, and the old bit
       or 0 otherwise (interface, "Where requests meet").
     - Bench run ``core_reset``: the reads after each core reset
     - fixed
   * - R88
     - minor
     - The hold argument for the tap of ``res_ready`` used the allowance for
       a path between registers. From the port there is no clock to output,
       and the flag's leaf is 22 ps late, so the path needs about 37 ps and
       the cells give 33 ps. The section was cited wrongly.
     - The plan derives the need from the port (plan, "Release 3.2's
       patch"), and the tap passes cluster 11's two ``BUFx2``. A first layout
       without them missed hold by 4.1 ps.
     - ``make patch-reach``: hold at FF through the delayed tap
     - fixed
   * - R89
     - minor
     - The table of runs left out most runs of the patch (feedbacks of the
       muxes, the strobes and the read data's inputs), so a driver with two
       runs was predicted at the load of one. Two figures were wrong (35.4 um
       gives 37 ps; cluster 05 is 57 um from cluster 00).
     - The plan's table keeps the main runs and says that each prediction is
       the least that a run costs. ``make patch-reach`` tables all 75 runs
       with their wire, load and delays in sign-off's extraction. The
       figures are corrected.
     - ``make patch-reach`` (run record "RESULT_STALL flag")
     - fixed
   * - R90
     - minor
     - The taps of ``res_ready`` (34.5 um) and of the capture strobe (36 um)
       lie beyond D, and the plan gave no slack for the paths that already
       use those nets.
     - The plan gives the worst setup through each before the change, and
       the run record after it.
     - ``make patch-reach``: the buffered ``res_ready`` 94.8 ps before the
       change, the strobe's copy 210.5 ps
     - fixed
   * - R91
     - minor
     - The sign-off configurations name two spare flops, and the patch uses
       five. Equivalence and the crossing check might not find the other
       three, and a constraint naming the held registers would not match.
     - No change. Sign-off pairs the new registers with their spares by
       itself, the crossing check needs only the flops that start a
       crossing, and the constraints bound every path between the clocks by
       clock. The plan says so.
     - Sign-off ``equiv`` and ``crossings`` on the changed layout
     - no fault shown; covered
   * - R92
     - minor
     - The plan did not say what the spare check does on a patched layout,
       where the partly used clusters no longer count as complete.
     - The check reports the coverage of the clusters that remain whole and
       does not fail on it; the figure says how far the next patch must
       reach (plan, "Placement, ties and outputs").
     - ``make checks-change``: the farthest row site 69.6 um from a whole
       cluster after the change
     - fixed
   * - R93
     - minor (documents)
     - The plan's "Size" gave 23,269, 24,065 and 24,230 logic cells for the
       same 16-entry design without saying which release each belongs to.
     - "Size" gives the current count (24,230, release 3.1's RTL at 800 ps)
       and names the release and run of the others.
     - The plan's "Size" against sign-off's ``size`` figure
     - fixed
   * - R94
     - minor (record)
     - The run record "Release 3.1" quoted the two-row run's result check
       from the RTL run, not from sign-off's gate-level run on the final
       netlist.
     - The record of release 3.2's release run quotes the result line of
       sign-off's own activity run at both periods.
     - Run record "Release 3.2"
     - fixed

Review of release 4.0's spare plan
----------------------------------

The revised section "Spare cells and metal-only changes" was reviewed before
the flow changed by a reviewer who had no part in it and read only the
requirements and the plan, with the kit's Liberty tables to recompute its
figures. The reviewer worked release 3.2's patch again on the revised
clusters (it fits in four clusters and leaves a whole interface cluster within
D of every ``hclk`` register), a second flag of the same kind after it (it
fits, with a longer tap on the core side), a tap on an x1 driver at the kept
160 ps, and a hold path from a port into a spare flop. Four findings were
serious and seven minor (R97 to R107). The review of release 3.2 added two
minor findings (R95, R96), and the first sign-offs of release 4.0's layout three
more (R108 to R110).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 22 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R95
     - minor (documents)
     - R83 stayed "open until then" after release 3.2, whose history shows
       the plan, specification and review rows (0ff2b70) before the RTL
       patch (c93d016), the case that R83 waited for.
     - R83 is closed with those commits named. Release 4.0's plan section
       and these rows land in a commit of their own before its flow changes.
     - The history of release 4.0
     - fixed
   * - R96
     - minor (documents)
     - The README had grown to about 15,200 characters, with the build of
       each release in turn, where a short README is asked for.
     - The README keeps the current release's build, the table of targets,
       the open items and the releases table. Each older release's build
       detail is in its run record.
     - The README
     - fixed
   * - R97
     - serious
     - The class promised a tap and a load within 60 um of each other, but
       D from every site does not put two sites within D of one cluster. On
       the grid a tap at (91, 0) and a load at (31, 0) share no cluster
       within D; the best one gives runs of 37.4 and 50.1 um, 158 ps.
     - The class is a tap and a load within D of one complete cluster, which
       sites up to about 25 um apart are sure of. Farther pairs take a
       ``BUFx4f`` hop, and every patch is timed run by run (plan, "Reach and
       distance").
     - ``make patch-reach`` on each patch (release 3.2: every run of the
       75 tabled)
     - fixed (documents)
   * - R98
     - serious
     - The kept slack bounds the paths already through the tapped net and
       the driven pin, not the new path from one to the other. A tapped net
       at 520 ps joined to a pin whose inputs arrive at 150 ps with 443 ps
       after them misses by 338 ps, though both endpoints keep 160 ps.
     - The plan says so. The patched layout is timed with every path
       through each run, and a run whose new path misses taps an earlier
       net.
     - ``make patch-reach``: worst setup through each load in sign-off's
       extraction (release 3.2: 225.8 ps at worst through a new run)
     - fixed (documents)
   * - R99
     - serious
     - The tap's 8.5 ps a femtofarad is not the worst x1 driver. The kit
       gives 7.2 ps a femtofarad for ``AOI211x1`` and far more for the
       outputs of ``FAx1``, whose tap at 30 um would end below 0.
     - A patch takes no tap on ``FAx1`` (440 cells in release 4.0) or
       ``AOI211x1`` (7 cells), and taps after their next stage or upstream.
       Every other x1 cell that the layout uses gives 4.8 to 5.2 ps a
       femtofarad of its own delay between 6 and 12 fF.
     - The hand-off netlist's cell count and the kit's tables (run record
       "Release 4.0"); the driver column of ``make patch-reach`` on a patch
     - fixed (documents)
   * - R100
     - serious
     - The hold allowance between registers left out the flop's hold time
       and took 20 ps of clock to output; with 6.7 ps of hold time and the
       kit's 35 ps at FF the need is 22 ps, and release 3.2 measured the
       ``BUFx2`` pair at about 18 ps, so "the pair or the inverter pair"
       does not cover it.
     - Such a path takes the pair and at least one spare level (about
       26 ps); an inverter pair alone does not serve.
     - Sign-off's hold at FF on a patched layout, and the hold column of
       ``make patch-reach``
     - fixed (documents)
   * - R101
     - minor
     - The 7 ps for a route longer than its Manhattan length had no
       measured basis.
     - Release 3.2's 13 new nets from a spare to one load, of 15 to 57 um,
       routed at 0.96 to 1.04 times their Manhattan length. The worst case
       of the class with both runs a tenth longer keeps 15 to 23 ps of the
       guard.
     - ``make patch-reach`` of release 3.2 (run record "RESULT_STALL flag")
     - fixed (documents)
   * - R102
     - minor
     - The plan took a spare gate's input as 0.6 fF, which only ``INVx1``
       has. ``NAND2x1`` has 0.96 fF, ``OAI22x1`` up to 1.16 fF and
       ``XOR2x1`` 1.47 fF, which makes the tap 49 to 54 ps.
     - The table takes 1.0 fF and names the ``XOR2x1`` case (about 145 ps
       by the table, 137 ps by the kit's tables).
     - The kit's tables
     - fixed (documents)
   * - R103
     - minor
     - The rule of "up to about 25 ps" for a port's path into a spare flop
       held only for release 3.2's two-level cone, and left out the derate
       of the capture leaf (about 8 ps at FF). A one-level cone covers
       about 13 ps.
     - The plan gives the need as a sum: the leaf's offset, its derate,
       uncertainty, hold time and margin, against each cone's delay.
     - Sign-off's hold at FF on a patched layout (release 3.2: +14.2 ps)
     - fixed (documents)
   * - R104
     - minor
     - The count took three interface clusters from a 60 um square, whose
       corners lie 60 um from its centre, and left out the crossing's
       ``clk`` side, where release 3.2's tap of the capture strobe ran
       36 um.
     - The count is the stage's, which adds interface clusters until each
       register on ``hclk`` has three within D. The crossing's registers on
       ``clk`` need two complete clusters of either kind within D, so that a
       change there leaves one, and the spare check holds them to it. Three
       interface clusters for them as well took nine clusters in a trial.
     - ``make check-spares`` on the base and its bad inputs (run record
       "Release 4.0")
     - fixed
   * - R105
     - minor
     - The plan said that 160 ps costs the swaps of endpoints with 135 to
       185 ps of slack; it bars every swap that would take a patch-class
       endpoint with more than 125 ps below 160 ps.
     - Reworded, and the cost is measured: the same recovery at 125 ps on
       the same routed layout.
     - ``make room-cost`` (run record "Release 4.0")
     - fixed
   * - R106
     - minor
     - Counts: 444 and 454 spares both called release 2.1's, 657 of 24,174
       given as 2.5%, the clusters' ``scan_en`` buffers left out, and "one
       more ``OAI22x1``" where an interface cluster has two more.
     - Corrected: 454 were the first kit's in release 2.1's trial, 2.7%,
       the buffers named, two more.
     - The plan against ``make check-spares``
     - fixed (documents)
   * - R107
     - minor
     - A new synchronizer needs two spare flops that follow each other in a
       chain, but nothing kept them so; and "outside the cells" barred the
       via onto an M1 pin.
     - The spare check fails where a complete cluster has no two flops of
       one clock next to each other in a chain (all 29 in the working build
       have them). The routing rule says "onto the cells' pins but never
       through a cell's own shapes".
     - ``make check-spares``, and its bad input
     - fixed
   * - R108
     - minor
     - Global placement of release 4.0's netlist left the SAD lanes 11.0 um
       west of the register file's region, where the requirements put the
       region beside the lanes and the check allows 10 um (release 3.0:
       2.3 um). Nothing but their nets held the lanes there.
     - The lanes get a fence of their own against the region's west edge,
       of its height, at half density (plan, "Floorplan").
     - ``make check-region`` on the placed and the hand-off layout
     - fixed
   * - R109
     - minor
     - The recovery held its guard 1.5 ps above 25 ps in its own timing, but
       sign-off read a fill port path of release 4.0 5.0 ps below it and
       the hold of a scan input 3.2 ps below, so sign-off's endpoint
       comparison found ``u_fill_slice.data[57]`` at +22.66 ps against
       +25 ps and one hold endpoint below its guard 0.11 ps lower.
     - The recovery holds each endpoint's guard higher by the amount that
       sign-off's timing of the routed layout reads it below the layout
       tool, and by 1.5 ps (plan, "Leakage recovery"). A single margin of
       6.5 ps, the largest difference seen, cost 5 uW of cell leakage at TT
       in a trial and was not kept.
     - ``make compare-endpoints-signoff`` in ``make signoff``
     - fixed
   * - R110
     - minor
     - The buffer that drives ``scan_en`` to the ``hclk`` registers and its
       net were both named ``shift_enable_hclk``. Sign-off's reader took the
       net's nodes in other nets' coupling for pins of the buffer, dropped
       them, and failed ``parasitics`` on the layout with the lane fence
       ("partial parasitics"), where the first layout had passed by chance.
     - The buffer is ``shift_enable_hclk_buffer``; no other instance of the
       hand-off DEF shares a net's name.
     - Sign-off ``parasitics`` on the hand-off layout
     - fixed
