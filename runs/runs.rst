Runs
====

Each row is one run that decided something. Timing is at SS for setup and FF
for hold, with ideal clocks and placement-estimated wires; no run is routed
yet, so there is no DRC count. Overflow is the global router's, in tracks over
capacity, on the placed design. Area is that of all cells and macros. The
stand-in runs used a small netlist of our own with the real ports and SRAMs.

==========================  =======  ===================  ========  =======  =======  ========  ==========  ===================
run                         RTL      stage reached        WNS, ps   TNS, ps  hold,    overflow  DRC         area, um2
                                                                             ps
==========================  =======  ===================  ========  =======  =======  ========  ==========  ===================
stand-in, partial blockage  own      placement failed     \-        \-       \-       \-        not routed  \-
stand-in, SLVT free         own      detailed placement   +62.6     0        -15.3    0         not routed  8,247 (50%)
stand-in, SLVT barred       own      detailed placement   +14.4     0        -14.0    0         not routed  8,242 (50%)
first synthesis, E = 16     90218d7  synthesis            met       \-       \-       \-        \-          10,025
first placement             90218d7  detailed placement   +102.5    0        -5.6     0         not routed  10,776 (56%)
LVT flops in layout         a667d40  detailed placement   +98.1     0        -6.0     0         not routed  10,761 (56%)
==========================  =======  ===================  ========  =======  =======  ========  ==========  ===================

Records:

- flow_bring_up.rst: channel blockages, SLVT in placement, LVT sequential
  cells, and the floorplan check on bad inputs.
- first_synthesis.rst: cell counts, the entry count and the gap to the plan.
- first_placement.rst: outline, stage figures, worst paths and what the RTL
  should change.

CI
--

``make ci`` from a clean build (RTL a667d40, 8 threads) took 4 min 51 s and
passed: sign-off's lock, design and bench checks (36 s of bench), synthesis,
the flow through detailed placement with its checks, the floorplan check, the
early sign-off run (about 3 min) and the equivalence check (about 45 s).

Open
----

- The crossings check fails on the reset: synthesis folds the test-mode bypass
  of ``occ_reset_sync`` into an OA222 that also takes ``rst_n`` through a
  consensus term, so with ``scan_mode`` held at 0 the raw reset still reaches
  about 400 flops structurally. The bypass must be a kept cell in the RTL.
- The locked limits give port budgets only in the functional mode and none for
  the scan ports. The chain ports (both modes) and the functional ports in the
  shift mode are therefore bounded by ``set_max_delay`` without a hold check,
  in place of clocked budgets.
