[[macro]]
name = "fakeram_256x64"

# PORTS IN SHIFT MODE
# The tester's own timing, from the mean clock arrival with the tree's whole insertion allowed for.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [3.65, 6.0]
output_ns = [0.0, 2.35]

# Flops launch the functional outputs on every shift edge, so they keep their functional budgets.
[[timing.port]]
name = ["fill_*", "vec_*", "res_*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
output_ns = [0.0, 1.25]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_request", "u_cfg_cdc.cfg_online", "u_cfg_cdc.status_armed", "u_cfg_cdc.cfg_armed", "u_cfg_cdc.cfg_valid_c", "u_cfg_cdc.status_request", "u_cfg_cdc.status_online"]
reason = "request, acknowledge and online flags of the four-phase handshake between hclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_hold", "u_cfg_cdc.status_hold", "u_cfg_cdc.clear_hold", "u_cfg_cdc.stall_clear_hold"]
reason = "held register set, MARK_ERROR and RESULT_STALL clears and status words, taken only on a synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-flop reset synchronizer"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a zero-wait AHB-Lite slave serves NONSEQ and SEQ alike and answers IDLE and BUSY alike, so only htrans[1] is read"

[power]
mode = "func"
# The sustained workload, which the power goal judges, unless power_run names another, such as
# "+test=rows" for two block rows of an 8K frame at the product's block rate.
workload = "$power_run"
# Bumps on a 50 um array per rail, VDD and VSS half a pitch apart, each fed at the nearest M9
# strap of its net. The points follow the outline and the M9 pitch of the power grid.
sources.VDD = [["M9", 27.16, 25.0], ["M9", 75.16, 25.0], ["M9", 123.16, 25.0], ["M9", 27.16, 75.0], ["M9", 75.16, 75.0], ["M9", 123.16, 75.0], ["M9", 27.16, 125.0], ["M9", 75.16, 125.0], ["M9", 123.16, 125.0]]
sources.VSS = [["M9", 48.16, 50.0], ["M9", 102.16, 50.0], ["M9", 150.16, 50.0], ["M9", 48.16, 100.0], ["M9", 102.16, 100.0], ["M9", 150.16, 100.0]]
