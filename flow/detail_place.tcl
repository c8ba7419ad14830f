source [file dirname [info script]]/common.tcl
load_design $pnr_dir/5_scan_stitch.odb
set_dont_use $dont_use

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose
check_spares $pnr_dir/spare_cells.txt

write_db $pnr_dir/6_detail_place.odb
write_def $pnr_dir/6_detail_place.def
report_stage 6_detail_place 1
