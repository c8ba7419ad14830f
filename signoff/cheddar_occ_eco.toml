include = ["signoff/cheddar_occ.limits.toml", "signoff/cheddar_occ_block.toml"]
name = "cheddar_occ-eco"
design = "design.json"

[files]
synth = "build/synth/cheddar_occ.v"
def = "build/eco/12_final.def"
gds = "build/eco/12_final.gds"

# The leakage-recovery ECO swaps cells to another threshold voltage of the same footprint on the
# routed release 1.0 layout. Nothing moves, nothing is added or removed, no wire changes and the
# clock tree keeps its cells.
[frozen]
start = "build/pnr/12_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "threshold-voltage swaps only, on the routed release 1.0 layout"

# LEAKAGE
# At most the macros' 1.289 mW of release 1.0 plus half of its cells' 0.0432 mW, at TT.
[[goal]]
figure = "leakage_power_mw"
max = 1.3106

# No more total power than release 1.0's 56.73 mW on the same workload.
[[goal]]
figure = "power_mw"
max = 56.73
