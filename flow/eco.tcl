source [file dirname [info script]]/common.tcl
load_design $pnr_dir/10_detail_route.odb
set_dont_use $dont_use
set block [ord::get_db_block]
set out $pnr_dir/reports/11_eco
file mkdir $out
set extract [list extract_spef $pnr_dir/11_eco.spef]
time_with_tree $extract

# ROUNDS
# Each round repairs what the extracted wires show, then routes again only the nets whose pins
# changed. The round starts from the routed database every time, so the stage can be rerun.
proc misses {} {
    expr {[sta::worst_slack -max -scene ss] < $::setup_target || [sta::worst_slack -min -scene ff] < $::hold_target}
}
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $eco_rounds && [misses]} {incr round} {
    puts [format "eco round %d: setup %.1f ps at SS, hold %.1f ps at FF" $round \
        [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getMaster] }

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_target
    repair_timing -hold -hold_margin $hold_margin_routed
    join_region
    detailed_placement

    # Wires of the nets on new, resized or moved cells are taken up and routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} continue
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
    time_with_tree $extract
}
check_placement -verbose
check_antennas -report_file $out/antenna.rpt

write_db $pnr_dir/11_eco.odb
time_with_tree $extract
report_stage 11_eco
report_clock_tree 11_eco
