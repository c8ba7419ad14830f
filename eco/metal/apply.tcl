source [file dirname [info script]]/../common.tcl
set_thread_count $::env(THREADS)
set out $pnr_dir/reports
file mkdir $out

# BASE LAYOUT
load_all_flavours $::env(START_ODB)
set_propagated_clock [all_clocks]
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(START_SPEF)
set block [ord::get_db_block]

# Names come from the Verilog netlist, where brackets in an escaped name are plain.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

# CHANGES
# One change a line: "net NAME" creates a net, "disconnect INSTANCE PIN" and
# "connect INSTANCE PIN NET" move a pin. Nothing else in the database changes.
set in [open $::env(CHANGES)]
set changes {}
foreach line [split [read $in] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    lappend changes $line
}
close $in
if {[llength $changes] == 0} {
    error "the change list is empty: the new netlist's function is the base's, and there is nothing to apply"
}

# Nets whose pins change, named before the change, and the pins on them.
set touched [dict create]
foreach change $changes {
    switch [lindex $change 0] {
        disconnect {
            set net [[[find_inst [lindex $change 1]] findITerm [lindex $change 2]] getNet]
            if {$net ne "NULL"} { dict set touched [$net getName] 1 }
        }
        connect {
            set net [find_net [lindex $change 3]]
            if {$net ne "NULL"} { dict set touched [$net getName] 1 }
        }
    }
}

# Worst setup at SS and hold at FF through every pin of the touched nets.
proc touched_pins {} {
    set pins {}
    foreach name [dict keys $::touched] {
        set net [find_net $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            if {$pin ne "" && $pin ne "NULL"} { lappend pins $pin }
        }
    }
    return $pins
}
proc report_touched {tag} {
    set pins [touched_pins]
    set summary [open $::out/summary.txt a]
    foreach {check scene} {max ss min ff} {
        set file $::out/${tag}_[expr {$check eq "max" ? "setup_ss" : "hold_ff"}].rpt
        set paths [find_timing_paths -through $pins -path_delay $check -scenes $scene -group_path_count 1000 -endpoint_path_count 1]
        set worst INF
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "INF" || $slack < $worst} { set worst $slack }
        }
        report_checks -through $pins -path_delay $check -scenes $scene -group_path_count 20 -sort_by_slack -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $file
        puts $summary [format "%s_%s_worst_ps %s (%d endpoints)" $tag [expr {$check eq "max" ? "setup_ss" : "hold_ff"}] \
            [expr {$worst eq "INF" ? "none" : [format %.1f $worst]}] [llength $paths]]
    }
    close $summary
}
file delete $out/summary.txt
report_touched before

# CHANGES APPLIED
# Spares are marked do-not-touch so that no repair removes them. The mark is lifted for the pin
# moves of this change alone and set again after them.
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}
set released {}
global_route -start_incremental
set created 0
foreach change $changes {
    lassign $change verb first second third
    switch $verb {
        net {
            if {[find_net $first] eq "NULL"} {
                odb::dbNet_create $block $first
                incr created
            }
            dict set touched $first 1
        }
        disconnect {
            set inst [find_inst $first]
            release $inst
            set iterm [$inst findITerm $second]
            if {[$iterm getNet] ne "NULL"} { release [$iterm getNet] }
            $iterm disconnect
        }
        connect {
            set net [find_net $third]
            if {$net eq "NULL"} { error "no net $third" }
            set inst [find_inst $first]
            release $inst
            release $net
            set iterm [$inst findITerm $second]
            if {[$iterm getNet] ne "NULL"} { error "$first/$second is still on [[$iterm getNet] getName]" }
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        default { error "unknown change: $change" }
    }
}
foreach object $released { $object setDoNotTouch 1 }
puts "changes: [llength $changes], nets created: $created, nets touched: [dict size $touched]"

# ROUTING
# Only the touched nets lose their wires and are routed again. Fill, taps and every cell stay,
# and antennas are only reported, since a repair would add diodes.
set rerouted 0
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# OUTPUTS
# Written before the extraction, which would drop the router's patches.
write_db $pnr_dir/12_final.odb
write_def $pnr_dir/12_final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $pnr_dir/12_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/12_final.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $pnr_dir/12_final.spef
report_touched after

set summary [open $out/summary.txt a]
puts $summary "changes [llength $changes]"
puts $summary "nets_created $created"
puts $summary "nets_rerouted $rerouted"
puts $summary [format "setup_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
puts $summary [format "hold_ff_ps %.1f" [sta::worst_slack -min -scene ff]]
close $summary
