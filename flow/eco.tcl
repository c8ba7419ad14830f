source [file dirname [info script]]/common.tcl
load_design $pnr_dir/10_detail_route.odb
set_dont_use $dont_use
set block [ord::get_db_block]
set out $pnr_dir/reports/11_eco
file mkdir $out
set extract [list extract_spef $pnr_dir/11_eco.spef]
time_with_tree $extract
file copy -force $pnr_dir/10_detail_route.odb $pnr_dir/11_eco.odb
file mtime $pnr_dir/11_eco.odb [clock seconds]

# ROUNDS
# A round repairs what the extracted wires show, then routes again only the nets whose pins
# changed. The stage starts from the routed database every time, so it can be run again, and it
# changes nothing where timing is met. Each round's database is written before the extraction,
# which would drop the router's patches.
proc setup_slack {} { sta::worst_slack -max -scene ss }
proc hold_slack {} { sta::worst_slack -min -scene ff }
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup [expr {[setup_slack] < $setup_target}]
    set hold [expr {[hold_slack] < $hold_target}]
    if {!$setup && !$hold} break
    puts [format "eco round %d: setup %.1f ps at SS, hold %.1f ps at FF" $round [setup_slack] [hold_slack]]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }

    remove_fillers
    global_route -start_incremental
    if {$setup} { repair_timing -setup -setup_margin $setup_target -few_cells }
    if {$hold} { repair_timing -hold -hold_margin $hold_margin_routed }
    join_region
    detailed_placement

    # Wires of the nets on new, resized or moved cells are taken up and routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco round $round: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/route_drc.rpt -verbose 1
    if {[check_antennas -report_file $out/antenna.rpt]} {
        repair_antennas -ratio_margin $antenna_margin
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $out/route_drc.rpt -verbose 1
    }
    filler_placement $fill_cells
    global_connect
    write_db $pnr_dir/11_eco.odb
    time_with_tree $extract
}
check_placement -verbose
check_antennas -report_file $out/antenna.rpt
if {[catch { check_spares $pnr_dir/spare_cells.txt } message]} {
    file delete $pnr_dir/11_eco.odb
    error $message
}

report_stage 11_eco
report_clock_tree 11_eco
