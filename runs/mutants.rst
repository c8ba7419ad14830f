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

The seven survivors, and our reading of the RTL on why no test at the ports
reaches them. These readings are reasoning, not proofs:

=====================================  ===========================================================
mutant                                 reason it survives
=====================================  ===========================================================
``u_research.result_score[11]``        The winning score is stored only in the row-store record's
inverted                               winning-error field, which no output and no candidate reads.
                                       The plan keeps the field in the record.
``u_cfg_cdc.cfg_offline_count``        The sender's hold-off after ``hresetn`` becomes 5 cycles
reset value, bit 1 inverted            longer. The bench sees the same set arrive a few cycles
                                       later, inside the lag the interface allows.
``u_anchor.g_slot[0].u_gate.clk``      Simulation has no delays, and the lane's error register
inverted at a lane's clock gate        still captures a stable value half a cycle apart.
``u_lane_ea.sum_base`` loses its       The flag is rewritten before any accumulate reads it after
reset                                  a core reset, in every reset position the bench tried (five
                                       four-edge resets at different pipeline points).
``u_research.left_waiting`` compare    At E = 16 the left neighbour's entry is always written
stuck at 0                             before stage B reaches it, so the wait never binds.
``u_sched.stage[*].valid`` loses its   A stale valid issues reads whose data no block uses, and
reset                                  the next block start clears the pipeline.
``u_cfg_cdc.status_online`` armed      The status sender comes online a cycle earlier after a
term stuck at 1                        reset; the bench's 16-cycle read lag covers it.
=====================================  ===========================================================

These are listed weaknesses of the bench. The design and the draw were not
changed to remove them.
