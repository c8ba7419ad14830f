Design review
=============

The plan was reviewed before design work by engineers who had no part in it.
They worked concrete cases through it and reported only faults they could show.
Each finding below was fixed in the plan, and each names the test or run that
covers it. The state column says what has run so far and on which commit.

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
     - F0 and F3 run one column behind, and the scheduler holds
       ``fill_ready`` until no block can read the slot (plan, "Slot reuse").
     - Bench runs ``covered`` and ``uncovered``: fully flagged streams with
       candidates at plus and minus 56 and ``fill_valid`` held high.
     - passes, 76.58 cycles a block
   * - R3
     - serious
     - Fully flagged streams needed 89 to 105 cycles a block, since stage B
       found no free lane and waited for the previous decision.
     - Stage B has its own accumulator and uses the lane that the base pass
       leaves idle; the left neighbour is scored last.
     - Bench runs ``covered``, ``uncovered`` and ``workload``, each failing
       above 90 cycles a block.
     - passes: workload 65.44, flagged streams 76.58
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
