source [file dirname [info script]]/settings.tcl
set pnr_dir $::env(PNR_DIR)
set_thread_count $threads

# The SRAM has one typical view for both corners, and a library name can serve only one, so
# each corner reads a renamed copy.
proc corner_copy {lib corner} {
    global pnr_dir
    set name [file rootname [file tail $lib]]
    file mkdir $pnr_dir/lib
    set copy $pnr_dir/lib/${name}_$corner.lib
    set in [open $lib]
    set text [read $in]
    close $in
    regsub "library *\\( *$name *\\)" $text "library (${name}_$corner)" text
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

# The shift enable stays free in layout, so that it gets a buffer tree and the shift paths from
# each flop to the next scan input get hold repair. Sign-off holds it in each mode.
proc read_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
}

# Every stage reads the libraries of both corners, the design and the functional constraints. The
# views read one corner at a time.
proc load_design {{odb ""} {corners {ss ff}}} {
    global tech_lef cell_lefs macro_lefs macro_libs lib_dir platform_dir
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        # Flops and clock gates stay LVT, so only the combinational SLVT libraries are read.
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
            }
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
        foreach lib $macro_libs { read_liberty -corner $corner [corner_copy $lib $corner] }
    }

    if {$odb eq ""} {
        read_verilog $::env(NETLIST)
        link_design cheddar_occ
    } else {
        read_db $odb
    }
    read_constraints
    source $platform_dir/setRC.tcl
    if {$odb ne ""} { set_routing_layers -signal $::signal_layers -clock $::clock_layers }
}

# Reports of a stage: setup at SS, hold at FF, area and, once placed, routing overflow.
proc report_stage {name {placed 0}} {
    global pnr_dir
    set out $pnr_dir/reports/$name
    file mkdir $out
    if {$placed} { estimate_parasitics -placement }

    report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/setup_ss.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/hold_ff.rpt

    set wns [sta::worst_slack -max -scene ss]
    set tns [sta::total_negative_slack -max -scene ss]
    set hold [sta::worst_slack -min -scene ff]
    set summary [open $out/summary.txt w]
    puts $summary [format "setup_wns_ss_ps %.1f" $wns]
    puts $summary [format "setup_tns_ss_ps %.1f" $tns]
    puts $summary [format "hold_wns_ff_ps %.1f" $hold]
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    puts $summary "cells $cells"
    puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    close $summary
    report_design_area >> $out/summary.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

    if {$placed} {
        file delete $out/congestion.rpt
        set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
        global_route -allow_congestion -congestion_report_file $out/congestion.rpt
        record_overflow $name
    }
}

# Overflow of the global routes, from the router's congestion report of the stage.
proc record_overflow {name} {
    set out $::pnr_dir/reports/$name
    set edges 0
    set overflow 0
    if {[file exists $out/congestion.rpt]} {
        set report [open $out/congestion.rpt]
        foreach line [split [read $report] \n] {
            if {[regexp {congestion:(\d+)} $line -> over]} {
                incr edges
                incr overflow $over
            }
        }
        close $report
    }
    set summary [open $out/summary.txt a]
    puts $summary "overflow_tracks $overflow"
    puts $summary "overflow_gcell_edges $edges"
    close $summary
    return $overflow
}

# Clock arrival at every register and macro clock pin, midway between early and late, by clock
# and corner. Insertion is the latest late arrival and skew the spread of the midway arrivals.
proc report_clock_tree {name} {
    global pnr_dir
    set out $pnr_dir/reports/$name
    file mkdir $out
    set report [open $out/clock.txt w]
    set summary [open $out/summary.txt a]
    foreach clock {clk hclk} {
        set pins [all_registers -clock_pins -rise_clock [get_clocks $clock]]
        foreach scene {ss ff} {
            set arrivals {}
            set latest 0.0
            foreach pin $pins {
                with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
                if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
                    set latest [expr {max($latest, $late)}]
                }
            }
            set arrivals [lsort -real -index 0 $arrivals]
            lassign [lindex $arrivals 0] first first_pin
            lassign [lindex $arrivals end] last last_pin
            puts $report [format "%s %s: %d pins, insertion %.1f ps, midway arrivals %.1f to %.1f ps, skew %.1f ps" \
                $clock $scene [llength $arrivals] $latest $first $last [expr {$last - $first}]]
            puts $report "  earliest $first_pin"
            puts $report "  latest   $last_pin"
            puts $summary [format "${clock}_insertion_${scene}_ps %.1f" $latest]
            puts $summary [format "${clock}_skew_${scene}_ps %.1f" [expr {$last - $first}]]
        }
    }
    close $report
    close $summary
}

# Port budgets follow the tree. The constraints are read again once the clocks are propagated and
# the wires estimated, so that every port counts from the mean arrival at the registers.
proc time_with_tree {parasitics} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    {*}$parasitics
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Repair and tree cells that stand inside the register file region join its group, so that the
# legalizer keeps them there and does not push them out of the fence.
proc join_region {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
                set cell [$inst getBBox]
                set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
                set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                }
            }
        }
    }
}

# Extracted wires reach the timer through a SPEF file, as at sign-off, where couplings count as
# capacitance to ground.
proc extract_spef {file} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $file
    read_spef $file
}

# Every spare cell of the record that the spare stage wrote must stand as it was placed: same
# cell, place and orientation, fixed and untouchable, every gate input and flop D pin on its
# cluster's tie net, which reaches nothing else, gate outputs open and flop pins connected.
proc check_spares {record} {
    set block [ord::get_db_block]
    set faults {}
    set tie_pins [dict create]
    set spares 0
    set in [open $record]
    foreach line [split [read $in] \n] {
        if {[llength $line] != 6} continue
        lassign $line name master x y orient tie
        incr spares
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} { lappend faults "$name is [[$inst getMaster] getName], not $master" }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { lappend faults "$name has moved" }
        if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} { lappend faults "$name is no longer fixed and untouchable" }
        set flop [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {($flop && $pin eq "D") || (!$flop && [$iterm isInputSignal]) || [string match TIELO* $master]} {
                dict incr tie_pins $tie
                if {$net_name ne $tie} { lappend faults "$name/$pin is on '$net_name', not $tie" }
            } elseif {$flop && $net_name eq ""} {
                lappend faults "$name/$pin is open"
            } elseif {!$flop && $net_name ne ""} {
                lappend faults "$name/$pin drives $net_name"
            }
        }
    }
    close $in
    dict for {tie count} $tie_pins {
        set net [$block findNet $tie]
        if {$net eq "NULL"} {
            lappend faults "tie net $tie is gone"
        } elseif {[llength [$net getITerms]] != $count || [llength [$net getBTerms]] || ![$net isDoNotTouch]} {
            lappend faults "tie net $tie has [llength [$net getITerms]] pins, not $count, or has lost its mark"
        }
    }
    if {!$spares} { lappend faults "$record lists no spare cell" }
    foreach fault [lrange $faults 0 19] { puts "SPARE FAULT $fault" }
    if {[llength $faults]} { error "spare cells: [llength $faults] faults against $record" }
    puts "spare cells: $spares as placed, on [dict size $tie_pins] tie nets"
}
