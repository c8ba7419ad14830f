Scan capture and the shift enable
=================================

A review of release 1.0 (design review, R34 and R35) found two things about
capture that no sign-off mode measures. Both modes hold ``scan_en``, so its
switch between shift and capture is never timed, and both cut hold between
``clk`` and ``hclk``, while in shift mode the tester drives both pins. ``make
scan-capture`` times both on the routed database and SPEF of the release 1.0
build (routed DEF sha256 2407a0091b2e), with the shift constraints and 4
threads, in 6 s.

Capture across the clocks
-------------------------

With ``scan_en`` at 0 and the cuts between the clocks taken off, an edge on
both pins gives:

.. code-block:: text

   from_to      corner  check   endpoints    failing   worst_ps  worst endpoint
   hclk>clk     ff      hold           67         67      -85.1  u_cfg_cdc.u_sync_cfg_request.meta$_DFF_P_/D
   hclk>clk     ss      hold           67         67     -128.9  u_cfg_cdc.u_sync_status_armed.meta$_DFF_P_/D
   clk>hclk     ff      hold           12          0      110.1  u_cfg_cdc.u_sync_status_request.meta$_DFF_P_/D
   clk>hclk     ss      hold           12          0      198.6  u_cfg_cdc.u_sync_status_online.meta$_DFF_P_/D

The 67 registers are the first stages of the ``cfg_request``, ``cfg_online``
and ``status_armed`` synchronizers and the 64 bits of ``cfg_word_c``. At SS
the ``hclk`` register's clock arrives at 66.1 ps and its output reaches the
synchronizer at 141.4 ps, while ``clk`` reaches that synchronizer at 255.4 ps.
The cause is the difference of the trees, 277.1 ps of insertion on ``clk``
against 80.1 ps on ``hclk`` at SS in the release 1.0 run. Hold buffers on 67
paths of a crossing that every mode cuts would serve only the tester, so we
pulse one clock per capture cycle instead (plan, "Clocks, modes and test"). In the other direction the
later ``clk`` tree delays the launch, and hold is kept by 110.1 ps at FF.

Shift enable
------------

From an ideal edge at the ``scan_en`` pin, with the budgets' driver and no
uncertainty, against one clock at a time:

.. code-block:: text

   clock corner  check    pins  gates  scan_en at pins, ps    clock at pins, ps        need_ps  endpoint that sets it
   clk   ss      setup    5851     26  116.7 to 290.6         129.3 to 229.1             149.0  u_anchor.g_slot[2].u_gate.u_icg/SE
   clk   ss      hold     5851     26  98.0 to 235.3          151.3 to 267.2             165.7  u_reset_sync.stage[0]$_DFF_P_/SE
   clk   ff      setup    5851     26  68.8 to 173.0          76.1 to 137.5               75.3  u_anchor.g_slot[2].u_gate.u_icg/SE
   clk   ff      hold     5851     26  58.3 to 141.9          88.4 to 158.7               95.5  u_reset_sync.stage[0]$_DFF_P_/SE
   hclk  ss      setup     191      0  90.3 to 138.9          64.6 to 66.8               119.0  u_ahb_regs.hrdata[2]$_SDFFE_PP0P_/SE
   hclk  ss      hold      191      0  76.9 to 115.9          77.3 to 80.1                12.5  u_ahb_regs.t_match[4]$_SDFFE_PP0P_/SE

The Liberty models of the same build carry setup and hold arcs for ``scan_en``
on both clocks, which the README had listed as missing. Read at zero
transition they give 148.0 and 163.6 ps on ``clk`` at SS and 75.0 and 94.7 ps
at FF, within about 10 ps of the figures above, so the top can time the
switch with the models.

==============================  ===========================  ==========================================
item                            before                       after
==============================  ===========================  ==========================================
capture across the clocks       no rule, not timed           one clock a cycle; both at once fails hold
                                                             on 67 registers by up to 128.9 ps
``scan_en`` switch at the top   "no arcs in the models"      arcs on both clocks; 149.0 ps setup and
                                                             165.7 ps hold on ``clk`` at SS
==============================  ===========================  ==========================================

Not covered: no capture patterns have been generated or simulated, the TT
corner is timed only by the models, and the figures are those of the release
1.0 database.
