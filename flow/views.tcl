source [file dirname [info script]]/common.tcl
set view $::env(VIEW)
set corner $::env(CORNER)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)
load_design $pnr_dir/12_final.odb [list $corner]

# The constraints as timed, and beside them the arrival at this corner of each register clock pin
# that a port delay counts from, so that the delays can be written as numbers.
proc write_timed {name} {
    global views corner
    file mkdir $views/timed
    set timed $views/timed/$name.sdc
    write_sdc -map_hpins $timed
    set in [open $timed]
    set text [read $in]
    close $in
    set references {}
    foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references [list $clock $pin] 1
    }
    set out [open $views/timed/$name.arrivals w]
    foreach reference [dict keys $references] {
        lassign $reference clock pin
        with_output_to_variable report { report_arrival -scene $corner -digits 3 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            error "no rising arrival of $clock at $pin"
        }
        puts $out [list $clock $pin $early $late]
    }
    close $out
}

# TIMING MODEL
# The extracted wires go through a SPEF file, which is also a view. The model is written with the
# shift enable free, as in layout, so that the scan ports keep their arcs. The bounds that stand
# in place of budgets on the reset and scan ports are taken off, since the model would leave those
# ports without arcs. The top times them against its own constraints.
if {$view eq "model"} {
    time_with_tree [list extract_spef $views/cheddar_occ_$corner.spef]
    foreach port [all_inputs] { unset_path_exceptions -from $port }
    foreach port [all_outputs] { unset_path_exceptions -to $port }
    write_timing_model -corner $corner -library_name cheddar_occ_$corner $views/cheddar_occ_$corner.lib
    write_timed model_$corner
}

# CONSTRAINTS OF A MODE
# The mode's own constraints are read again on the extracted tree, so that each port delay counts
# from a register's clock pin as at sign-off, with the mode's driving cells and held inputs.
if {$view eq "constraints"} {
    set_propagated_clock [all_clocks]
    read_spef $views/cheddar_occ_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_timed $::env(MODE)_$corner
}

# LAYOUT VIEWS
# The abstract blocks M1 to M7 over the whole die and keeps the supply pins above them. The M9
# straps are the pins that the chip's bumps land on. The M8 straps join them, so that the top
# sees every shape of the upper grid as supply metal and none as a blockage.
if {$view eq "layout"} {
    set abstract $views/cheddar_occ.lef
    write_abstract_lef -bloat_occupied_layers $abstract.full
    set top_signal [lindex [split $signal_layers -] end]
    set upper {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_signal] getRoutingLevel]} {
            lappend upper [$layer getName]
        }
    }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set joining [lrange $upper 0 end-1]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni $joining} continue
                dict lappend straps "$net $layer" [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
                    [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
    }

    set in [open $abstract.full]
    set lines [split [read $in] \n]
    close $in
    set out [open $abstract w]
    set pin ""
    set blockage 0
    set skip 0
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {}
        if {[regexp {^  OBS} $line]} { set blockage 1 }
        if {$blockage && [regexp {^    LAYER (\S+) ;} $line -> layer]} { set skip [expr {$layer in $upper}] }
        if {$blockage && [regexp {^  END} $line]} { set blockage 0; set skip 0 }
        if {$skip} continue
        puts $out $line
        if {$pin in {VDD VSS} && [regexp {^    PORT} $line]} {
            foreach layer $joining {
                if {![dict exists $straps "$pin $layer"]} continue
                puts $out "      LAYER $layer ;"
                puts $out [join [dict get $straps "$pin $layer"] \n]
            }
            set pin ""
        }
    }
    close $out
    file delete $abstract.full

    write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $views/cheddar_occ.v
}
