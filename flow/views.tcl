source [file dirname [info script]]/../eco/common.tcl
set view $::env(VIEW)
set corner $::env(CORNER)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)
load_all_flavours $pnr_dir/12_final.odb [list $corner]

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
# The extracted wires, one SPEF for every corner since one set of rules serves them all, are also
# a view. The model is written with the
# shift enable free, as in layout, so that the scan ports keep their arcs. The bounds that stand
# in place of budgets on the reset and scan ports are taken off, since the model would leave those
# ports without arcs. The top times them against its own constraints.
if {$view eq "model"} {
    file copy -force $::env(EXTRACTED) $views/cheddar_occ_$corner.spef
    time_with_tree [list read_spef $views/cheddar_occ_$corner.spef]
    foreach port [all_inputs] { unset_path_exceptions -from $port }
    foreach port [all_outputs] { unset_path_exceptions -to $port }
    write_timing_model -corner $corner -library_name cheddar_occ_$corner $views/cheddar_occ_$corner.lib

    # The model writer leaves out leakage, so the block's own, every cell and macro at this
    # corner, goes into the cell group in the library's unit of 1 pW.
    set leakage 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [sta::db_inst_to_sta $inst]
        if {[$cell liberty_cell] eq "NULL"} continue
        set leakage [expr {$leakage + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
    }
    if {$leakage <= 0} { error "no leakage summed for the model" }
    set model $views/cheddar_occ_$corner.lib
    set in [open $model]
    set text [read $in]
    close $in
    if {![regsub {(\n  cell \("cheddar_occ"\) \{\n)} $text [format "\\1    cell_leakage_power : %.1f;\n" [expr {$leakage * 1e12}]] text]} {
        error "no cell group in $model"
    }
    set out [open $model w]
    puts -nonewline $out $text
    close $out
    puts [format "leakage at %s: %.3f uW" $corner [expr {$leakage * 1e6}]]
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
# The abstract blocks M1 to M7 over the whole die, save an opening around each signal pin on its
# own layer, and keeps the supply pins above them. The M9 straps are the pins that the chip's
# bumps land on. The M8 straps join them, so that the top sees every shape of the upper grid as
# supply metal and none as a blockage.
#
# Each opening is the pin grown by 0.072 um and cut off at the die edge. The router treats the
# obstruction as wide metal, which ASAP7 keeps 0.072 um from a minimum wire on M4 and M5, so a
# top-level wire on the pin's track needs that much room on either side and beyond the pin's inner
# end. With one pitch (0.048 um) the route trial failed on spacing to the obstruction.
set pin_clearance 0.072

# The shapes on metal of a wire shape, a special wire box or a via, as {layer xl yl xh yh}.
proc metal_boxes {shape} {
    if {![$shape isVia]} {
        return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    # A special wire box names its generated via with getBlockVia, a wire shape with getVia.
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {$shape getBlockVia} via]} { set via [$shape getVia] }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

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

    # OPENINGS AT THE PINS
    set die [$block getDieArea]
    set grow [expr {round($pin_clearance * $dbu)}]
    set openings {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend openings [[$box getTechLayer] getName] [list [$bterm getNet] \
                    [expr {max([$box xMin] - $grow, [$die xMin])}] [expr {max([$box yMin] - $grow, [$die yMin])}] \
                    [expr {min([$box xMax] + $grow, [$die xMax])}] [expr {min([$box yMax] + $grow, [$die yMax])}]]
            }
        }
    }

    # The block routes right up to its edge, on the tracks between the pins too. Its metal of
    # other nets inside an opening stays blocked, since the top can't see it.
    set hidden {}
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        set boxes {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $walker begin $wire
            while {[$walker next $shape]} { lappend boxes {*}[metal_boxes $shape] }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] { lappend boxes {*}[metal_boxes $box] }
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {![dict exists $openings $layer]} continue
            foreach opening [dict get $openings $layer] {
                lassign $opening owner xl yl xh yh
                if {$owner eq $net || $x0 >= $xh || $x1 <= $xl || $y0 >= $yh || $y1 <= $yl} continue
                dict lappend hidden $layer [list [expr {max($x0, $xl)}] [expr {max($y0, $yl)}] \
                    [expr {min($x1, $xh)}] [expr {min($y1, $yh)}]]
            }
        }
    }

    # OBSTRUCTION OF THE PIN LAYERS
    set cut {}
    dict for {layer found} $openings {
        set obstruction [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        foreach opening $found {
            set obstruction [odb::subtractSet $obstruction [odb::newSetFromRect {*}[lrange $opening 1 end]]]
        }
        if {[dict exists $hidden $layer]} {
            foreach box [dict get $hidden $layer] {
                set obstruction [odb::orSet $obstruction [odb::newSetFromRect {*}$box]]
            }
        }
        set lines {}
        foreach rect [odb::getRectangles $obstruction] {
            lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$rect xMin] / double($dbu)}] \
                [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
        }
        dict set cut $layer $lines
        set kept [expr {[dict exists $hidden $layer] ? [llength [dict get $hidden $layer]] : 0}]
        puts "abstract: $layer has [llength $found] pin openings, $kept shapes of other nets kept blocked in them"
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
        if {$blockage && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
            set skip [expr {$layer in $upper || [dict exists $cut $layer]}]
            if {[dict exists $cut $layer]} {
                puts $out $line
                puts $out [join [dict get $cut $layer] \n]
            }
        }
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
