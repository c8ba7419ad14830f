source [file dirname [info script]]/common.tcl
load_design $pnr_dir/7_clock_tree.odb
set_dont_use $dont_use
time_with_tree {estimate_parasitics -placement}

# SETUP AND HOLD
# Setup is repaired at SS and hold at FF, both corners loaded. The hold margin covers the SRAM
# inputs' 50 ps of hold and the flat view of the block at the top.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_region
detailed_placement
check_placement -verbose
check_spares $pnr_dir/spare_cells.txt

write_db $pnr_dir/8_tree_repair.odb
report_stage 8_tree_repair 1
report_clock_tree 8_tree_repair
