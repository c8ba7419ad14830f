source [file dirname [info script]]/common.tcl
load_design $pnr_dir/9_global_route.odb
set out $pnr_dir/reports/10_detail_route
file mkdir $out

# DETAILED ROUTE
# Signals and clocks keep to M2 to M7, reaching down to the M1 pins. M8 and M9 carry only power.
set_propagated_clock [all_clocks]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/route_drc.rpt -verbose 1

# ANTENNAS
# The rules come from the technology LEF. A repair is routed again and checked once more.
if {[check_antennas -report_file $out/antenna.rpt]} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/route_drc.rpt -verbose 1
    check_antennas -report_file $out/antenna.rpt
}

# FILL
# Every gap in the rows gets a filler, so that wells and implants run unbroken. Taps stay.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_spares $pnr_dir/spare_cells.txt

write_db $pnr_dir/10_detail_route.odb
time_with_tree [list extract_spef $pnr_dir/10_detail_route.spef]
report_stage 10_detail_route
report_clock_tree 10_detail_route
