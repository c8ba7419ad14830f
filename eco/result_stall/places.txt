# The flag sits beside the result port, so that the paths from res_ready and res_valid stay short
# and the runs across the block start and end at registers. The crossing's registers and the
# clear's sit in the cluster beside the register interface and the crossing's own registers.
u_sched.status_word[8] 11
u_cfg_cdc.status_hold[8] 00
u_cfg_cdc.status_word_h[8] 00
u_cfg_cdc.stall_clear_request 00
u_cfg_cdc.stall_clear_hold 00
delay res_ready 2   # hold at FF: the port arrives with the mean clock, the flag 22 ps after it
