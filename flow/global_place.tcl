source [file dirname [info script]]/common.tcl
load_design $pnr_dir/3_scan_swap.odb

# PLACEMENT
set_dont_use $dont_use
global_placement -timing_driven -density $place_density

write_db $pnr_dir/4_global_place.odb
report_stage 4_global_place 1
