include = ["signoff/cheddar_occ.limits.toml", "signoff/cheddar_occ_block.toml"]
design = "design.json"

# The hand-off layout, built for the 1.25 GHz grade, signed off here at the 1.12 GHz limits.
[vars]
power_run = "test=workload"

[files]
synth = "build/synth/cheddar_occ.v"
def = "build/eco/12_final.def"
gds = "build/eco/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cheddar_occ_func.sdc"]
vars = { CLK_PERIOD = "892.85" }

[[mode]]
name = "shift"
sdc = ["constraints/cheddar_occ_shift.sdc"]
