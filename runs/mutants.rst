Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. On the RTL of commit 9641a2b with the
bench of commit 43e786c, the run ``signoff run --only bench,mutants`` caught
27 of 30 (90%) and 16 of 20 (80%). Another 15 draws were set aside by the
command's own rule (a RAM's idle pins, unused reads or scan mode) and drawn
again. One earlier survivor, bit 13 of a re-score, was caught after the bench
gained bright F0 and F3 columns that push scores past 8,192.

After the change of fill order (RTL commit eda97a5) and the second review's
bench cases (bench commit 897e7a8), the recorded sign-off run drew the same
mutants and gave the same result, 90% and 80%, with the same seven survivors.

Trust rule and the survivors
----------------------------

With the trust rule (RTL commit b5e76aa) every neighbour's winning error is
read by the rule, and the bench's ``ties`` run decides results with it. We then
gave each of the seven survivors a test of its own. Where a port can show the
mutant, the test is a directed bench case. Where only an internal point can,
it is a check bound into the RTL's units (below), which sign-off's mutant runs
can't carry.

``signoff run signoff/cheddar_occ.toml --only lock,design,bench,mutants -j 4``
on RTL b5e76aa with the bench of commit 9a2bc12:

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 329 s
   PASS  mutants      2 of 2 items passed, 508 s
   figures: bench_cycles_per_block=65.29 bench_unflagged_latency_cycles=32

=======================  ===========  ============  ==========
run                      all          control       survivors
=======================  ===========  ============  ==========
RTL eda97a5, 897e7a8     27 of 30     16 of 20      7
RTL b5e76aa, 9a2bc12     28 of 30     17 of 20      5
=======================  ===========  ============  ==========

The draw is the same, and 16 draws were again set aside by rule. The whole
sign-off run 10 on the same RTL and bench gave the same 28 of 30 and 17 of
20. The lock
check had no lock folder beside the checkout and was not applicable.

=====================================  ==================================================  ==========
mutant                                 test                                                state
=====================================  ==================================================  ==========
``u_research.result_score[11]``        The winning score reaches the row store and the     caught
inverted                               chain of L, LL and LLL, and the trust rule reads
                                       it in every frame with ``TRUST.ENABLE`` set.
                                       Sign-off caught it in run ``ahb``, and run
                                       ``ties`` fails on it too.
``'b_candidate == b_last'`` stuck at   Runs ``covered`` and ``uncovered`` add an 8-wide    caught
0 in ``u_research.left_waiting``       frame whose F0 and F3 of the last column are held
                                       until block 2 is labelled. Block 2's stage B then
                                       reaches L about eight cycles after block 1's ends,
                                       before block 1 has its result, and the mutant
                                       scores a stale entry there.
``u_cfg_cdc.cfg_offline_count``        Internal check: the register set sender comes       survives
reset value, bit 1 inverted            online 8 ``hclk`` edges after ``hresetn``, at the
                                       first edge at which the receiver has disarmed. The
                                       mutant comes online after 6, inside the lag that
                                       the interface allows.
clock pin of                           Internal check: every gated clock rises only while  survives
``u_lane_ea.u_error_gate`` inverted    ``clk`` is high. In simulation without delays the
                                       error register still takes a stable value half a
                                       cycle later.
``u_lane_ea.sum_base`` loses its       Internal check: every lane flag is 0 after an edge  survives
reset                                  in reset. Run ``core_reset`` has resets that meet
                                       ``stage_base`` high. At the ports nothing shows,
                                       since the first accumulate after a reset rewrites
                                       the error.
``u_sched.stage[*].valid`` loses its   Internal check: every token valid of stage A and    survives
reset                                  stage B is 0 after an edge in reset. Run
                                       ``core_reset`` has resets that meet four valid
                                       tokens. Their reads feed no block.
``'!status_armed_c'`` stuck at 1 in    No run shows it. At the stated ``hclk`` the         survives
``u_cfg_cdc.status_online``            receiver has disarmed before the sender's count of
                                       24 ``clk`` edges ends, so the armed term never
                                       holds the sender. The internal check, which allows
                                       the sender online only after the disarm, passes on
                                       the mutant in every run.
=====================================  ==================================================  ==========

Each internal check was seen to fail on a copy of the RTL with its mutant put
in by hand (the lane gate inverted in all three lanes, and ``sum_base`` without
its reset in all three):

.. code-block:: text

   register set sender: online 6 edges after its reset, not 8
   lane: gated clock 1 rose with the core clock at 0
   lane: flags 100 after an edge in reset
   stage A tokens: flags 0000001111 after an edge in reset
   left neighbour's entry issued before its write

Internal checks
---------------

``tb/occ_internal_checks.sv`` binds the checks into ``occ_anchor``,
``occ_sad_lane``, ``occ_research``, ``occ_cand_rf``, ``occ_sched`` and
``occ_cfg_cdc``. It is not among the bench files of ``design.json``, because
the sign-off bench may not reach inside the design, and its gate-level and
mutant runs see a netlist or a flattened copy in which the units no longer
exist. ``make bench-internal`` builds the bench with it and runs every bench run, and
CI runs that target. It adds the file to the bench's Verilator command:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module cheddar_occ_tb tb/models/*.v <RTL files> model/occ_model_pkg.sv \
     tb/occ_bench_pkg.sv tb/cheddar_occ_tb.sv tb/occ_internal_checks.sv

All 12 runs pass with it on RTL b5e76aa at seed 1. A copy of the RTL whose
lane flag ``sum_base`` lost its reset fails run ``core_reset`` there::

   lane: flags 100 after an edge in reset
