include = ["signoff/cheddar_occ.limits.toml", "signoff/cheddar_occ_block.toml"]
design = "design_mark_clear.json"

# The hand-off layout with the MARK_ERROR clear made in metal through its spare cells, signed
# off here at the 1.12 GHz limits.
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

# The change made the spare flop spare_07_dff_hclk_1 the RTL's u_cfg_cdc.clear_hold (the register
# map that the metal-only change writes beside its patch).
[[crossing]]
scheme = "qualified"
from = ["spare_07_dff_hclk_1"]
reason = "held clear of MARK_ERROR, loaded with the register set and taken only on its synchronized request"

# Cells and their places stay, with the fill, and only the wiring above them changes.
[frozen]
start = "build/eco/12_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "metal-only change through spare cells"
