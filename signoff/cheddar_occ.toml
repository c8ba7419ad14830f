include = ["signoff/cheddar_occ.limits.toml", "signoff/cheddar_occ_block.toml"]
design = "design.json"

[files]
synth = "build/synth/cheddar_occ.v"
def = "build/pnr/12_final.def"
gds = "build/pnr/12_final.gds"
