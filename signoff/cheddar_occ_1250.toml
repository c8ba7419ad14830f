include = ["signoff/cheddar_occ_1250.limits.toml", "signoff/cheddar_occ_block.toml"]
design = "design_1250.json"

# The hand-off layout by default. layout = "pnr" names the routed layout ahead of the leakage
# recovery, whose timing the endpoint comparison reads, and with stage = "6_detail_place" the
# placed layout, whose netlist CI holds to the synthesis and the RTL.
[vars]
layout = "eco"
stage = "12_final"
power_run = "test=workload"

[files]
synth = "build/synth/cheddar_occ.v"
def = "build/$layout/$stage.def"
gds = "build/$layout/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cheddar_occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheddar_occ_shift.sdc"]

# The leakage recovery swaps cells to another threshold voltage of the same footprint on the
# routed layout. Nothing moves, nothing is added or removed, no wire changes and the clock tree
# keeps its cells.
[frozen]
start = "build/pnr/12_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "threshold-voltage swaps only, on the routed layout of the grade"

# LEAKAGE
# At most the macros' 1.289 mW plus half of the cells' 0.0650 mW in the routed layout before the
# recovery (sign-off's leakage_power_mw of 1.3540 at TT, slack and power run of that layout).
[[goal]]
figure = "leakage_power_mw"
max = 1.3215

# A quarter below release 2.1's 64.25 mW on the sustained workload (plan, "Dynamic power").
[[goal]]
figure = "power_mw"
max = 48.0
