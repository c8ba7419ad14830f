include = ["signoff/cheddar_occ.limits.toml", "signoff/cheddar_occ_block.toml"]
design = "design_result_stall.json"

# The hand-off layout of release 3.0 with STATUS.RESULT_STALL made in metal through its spare cells,
# signed off at the 1.12 GHz limits.
[vars]
power_run = "test=workload"

[files]
synth = "build/change/synth/cheddar_occ.v"
def = "build/change/layout/12_final.def"
gds = "build/change/layout/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cheddar_occ_func.sdc"]
vars = { CLK_PERIOD = "892.85" }

[[mode]]
name = "shift"
sdc = ["constraints/cheddar_occ_shift.sdc"]

# The layout keeps the spares' names. The change's register map (build/change/metal/registers.json)
# makes spare_00_dff_hclk_0 the RTL's u_cfg_cdc.stall_clear_hold and spare_00_dff_clk_2 its
# u_cfg_cdc.status_hold[8].
[[crossing]]
scheme = "qualified"
from = ["spare_00_dff_hclk_0", "spare_00_dff_clk_2"]
reason = "held clear of RESULT_STALL, loaded with the register set, and the flag's bit of the held status word, each taken only on its synchronized request"

# Cells and their places stay, with the fill, and only the wiring above them changes.
[frozen]
start = "build/eco/12_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "metal-only change through spare cells"
