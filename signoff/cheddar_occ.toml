include = "signoff/cheddar_occ.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cheddar_occ.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/cheddar_occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheddar_occ_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[power]
mode = "func"
