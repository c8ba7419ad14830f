First synthesis and the entry count
===================================

The first synthesis of the whole core (RTL at commit 90218d7) is the count
that sets ``CAND_ENTRIES``. Synthesis ran at SS with LVT as the base flavour,
registers kept by name and polarity, and no scan flops. The netlist meets
892.85 ps by the synthesis estimate of the layout.

Counts
------

==========================  ===========  =========  =========
figure                      E = 12       E = 14     E = 16
==========================  ===========  =========  =========
cells                       20,214       20,823     21,226
registers                   4,962        5,022      5,082
area with macros, um2       9,936        9,975      10,025
==========================  ===========  =========  =========

At E = 16 the sign-off's size check counts ``logic_cells`` = 21,217 (buffers
and ties aside) and ``synth_cells`` = 21,226. SLVT takes 267 cells (1.3%).

Two entries move the count by about 400 cells, so the accepted range cannot
close the gap to the planned 48,000. We keep E = 16, which is nearest and is
the RTL's value. The remaining gap is 26,774 cells (the design is 44% of the
plan), and no logic is added. The outline follows the real area, which is what
the plan asks.

By unit
-------

A second build keeps every module, so that its cells can be counted by unit.
It has 22,320 cells, 5% more than the flat build, since no logic is shared
across module borders.

=========================================  =======
unit                                       cells
=========================================  =======
``occ_anchor``                             7,618
window pairs (``occ_window``, four)        4,314
``occ_sched``                              2,215
``occ_cand_rf``                            2,040
SAD lanes (``occ_sad_lane``, three)        1,888
``occ_research``                           1,385
address generators (four)                  739
``occ_fill``                               671
``occ_row_store``                          472
``occ_cfg_cdc``                            428
``occ_ahb_regs``                           338
``occ_classify``                           121
synchronizers, clock gates, wrappers, top  91
=========================================  =======

Against the plan's estimate, the anchor store is larger (7,600 against 6,000)
and the register file, lanes and address generators are far smaller
(2,000 against 4,900, 1,900 against 3,300 and 740 against 2,000). The hold
buffers, repair and clock tree of the plan's last row come only in layout.

The 64-bit register file
------------------------

The third review (design review, R19 and R20) widened the register file's
entries from 30 to 64 bits and gave the row store's labels and errors a use.
``make units`` on the RTL of commit b5e76aa counts 25,645 cells, against
22,458 for the same command on the RTL of commit eda97a5 just before:

=========================================  =========  =========
unit                                       eda97a5    b5e76aa
=========================================  =========  =========
``occ_anchor``                             7,613      7,625
window pairs (``occ_window``, four)        4,312      4,313
``occ_cand_rf``                            2,025      3,695
``occ_sched``                              2,230      2,318
``occ_research``                           1,337      2,012
read origins (``occ_origin``, eight)       \-         511
SAD lanes (``occ_sad_lane``, three)        2,062      2,003
address generators (four)                  746        421
``occ_row_store``                          476        951
``occ_cfg_cdc``                            427        508
``occ_ahb_regs``                           339        408
``occ_fill``                               668        667
``occ_classify``                           124        124
synchronizers, clock gates, wrappers, top  99         89
total                                      22,458     25,645
=========================================  =========  =========

The flat netlist of ``make synth`` has 23,278 cells (23,269 logic cells by
sign-off's count) and 6,016 registers, against 20,054 and 5,086. All 1,024
storage flops of the file stand in it (``u_cand_rf.g_entry[*].value[*]``),
with 172 read registers. The work moved from the address generators, which
now only select a stored origin, to the eight origin units before the write.
The row store and the re-search unit grew with the records that they now
carry to the trust rule.

Grouped as the plan estimated them, the units of ``make units`` compare as
below. Layout's share comes from the routed release 1.0 layout (28,132 cells
less the flat netlist's 23,278).

===============================================================================  =====  ========
unit                                                                             plan   measured
===============================================================================  =====  ========
candidate register file                                                          4,900  3,695
anchor store                                                                     6,000  7,625
three SAD lanes                                                                  3,300  2,003
window pairs (alignment shifters and read registers)                             2,600  4,313
address generators and read origins                                              2,000  932
scheduler, re-search, classifier, fill, row store, AHB-Lite, crossing, wrappers  3,500  7,077
hold buffers, repair and clock tree (layout)                                     5,000  4,854
===============================================================================  =====  ========

The design is still about half of the planned 48,000 cells (23,269 logic
cells, 48%), and no logic is added to reach a size.

Commands
--------

- ``make synth`` for the flow's netlist and ``make units`` for the count by
  unit.
- The other entry counts came from the same synthesis command with the
  entry count given (``CAND_ENTRIES`` of the Makefile), each written to a
  folder of its own so that the flow's netlist stayed as it was.

Correction: the count at 18 entries
-----------------------------------

Added for release 3.1. The counts above stop at 16 entries, and the sentence
that calls 16 the count nearest the planned 48,000 cells is wrong by the
table's own trend: every two entries add cells, so 18 entries would come
nearer. The synthesis of the current RTL (commit d367380, which sizes the
register file's indices from the entry count so that 18 entries work at all)
at 800 ps gives:

======================================  ========  ========  ========  ========
figure                                  E = 12    E = 14    E = 16    E = 18
======================================  ========  ========  ========  ========
cells (macros aside)                    23,477    23,818    24,239    24,933
logic cells (sign-off's ``size``)       23,468    23,809    24,230    24,924
registers                               6,027     6,155     6,283     6,283
area with macros, um2                   10,520.5  10,584.7  10,651.5  10,666.0
======================================  ========  ========  ========  ========

18 entries give the count nearest the requirements' estimate, 51.9% of it
against 50.5% at 16, and still nowhere near it. 16 is kept for the reason
that the plan ("Candidate register file") gives and this record did not. A
block lists at most eight neighbours, so each bank of 16 entries holds a
whole list. At 18 each bank has a ninth entry that nothing fills: synthesis
removes the two entries (the register count does not move), and the
five-bit index adds 694 cells that serve no function. The requirements'
rule of 16 cycles plus four an entry gives a fully flagged block 88 cycles
at 18 entries, over the 1.25 GHz grade's 80. In this design the block still
takes 80 cycles at 18, since the ninth entries stay empty (``make entries``
measures 64.000, 80.000 and 80.000 cycles a block at 12, 16 and 18 entries),
so 18 would buy nothing but cells.

The counts come from ``make synth CAND_ENTRIES=N SYNTH=build/synth_N`` on
commit d367380's RTL. At 16 that netlist is byte for byte the one before the
index change (sha256 eb1b47ed...), so the hand-off layout stands.
