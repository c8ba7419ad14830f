source [file dirname [info script]]/common.tcl
load_design $pnr_dir/8_tree_repair.odb
set_dont_use $dont_use
set out $pnr_dir/reports/9_global_route
file mkdir $out
file delete $out/congestion.rpt

# GLOBAL ROUTE
# The route must end without overflow: the window channels are some 6 um wide.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out/congestion.rpt -guide_file $pnr_dir/9_global_route.guide
time_with_tree {estimate_parasitics -global_routing}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin_routed
join_region
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
check_antennas -report_file $out/antenna.rpt
check_spares $pnr_dir/spare_cells.txt

write_db $pnr_dir/9_global_route.odb
report_stage 9_global_route
record_overflow 9_global_route
report_clock_tree 9_global_route
