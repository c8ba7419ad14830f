source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
set eco_dir $::env(ECO_DIR)
set out $eco_dir/reports
file mkdir $out

# RELEASE LAYOUT
# Timed as the release flow times it, with the shift enable free, so that the scan paths keep
# their hold targets too.
# The port delays count from the register whose clock arrival is nearest the mean, chosen when the
# constraints are read, so they are read again on the extracted wires, and again before every
# check, since swapped flops move the mean as sign-off will see it. Read once with the wires
# missing, the fill port's paths read up to 3 ps more slack than in a session of one corner, and
# with the reference kept they lost 0.8 ps unseen. The wires are read again after the
# constraints, whose output loads need it.
proc time_as_signed_off {} {
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(START_SPEF)
}
load_all_flavours $::env(START_ODB)
set_propagated_clock [all_clocks]
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
time_as_signed_off
set block [ord::get_db_block]
set db [ord::get_db]

# CELL FIGURES
# Mean leakage at TT and mean delay at SS of every cell, from the kit's tables.
proc read_figures {file} {
    set figures [dict create]
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[llength $line] == 3} { dict set figures [lindex $line 0] [lrange $line 1 2] }
    }
    close $in
    return $figures
}
set tt [read_figures $eco_dir/cells_TT.txt]
set ss [read_figures $eco_dir/cells_SS.txt]

# CLOCK TREE
# Buffers, inverters and clock gates reached from the clock ports keep their masters, so the
# tree's insertion and skew stay as signed off.
set tree [dict create]
foreach clock {clk hclk} {
    set queue [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            dict set tree [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
puts "clock tree: [dict size $tree] cells kept"

# SPARE CELLS
# Spares keep their LVT masters, since a metal-only change can't alter a flavour later.
set spare_record [file dirname $::env(START_ODB)]/spare_cells.txt
set spares [dict create]
set in [open $spare_record]
foreach line [split [read $in] \n] {
    if {[llength $line]} { dict set spares [lindex $line 0] 1 }
}
close $in
puts "spare cells: [dict size $spares] kept"

# ENDPOINT TARGETS
# Each endpoint must keep the smaller of its release slack and its limit, setup at SS and hold at
# FF, both taken as the worst over the two corners. The setup limit is the patch allowance for an
# endpoint that a patch may enter and the guard band for any other. Two readings hold targets: the
# flow's, with the shift enable free, which keeps the scan paths' hold, and sign-off's functional
# one, with the enable held low. A constant enable changes which state-dependent arc some cells
# take, and on the grade's layout that read one SAD lane path 13 ps slower than the free reading.
proc reading {view} {
    if {$view eq "functional"} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}

set endpoints [sta::endpoints]
set tolerance 0.001
set setup_limit [dict create]

# SIGN-OFF'S READING
# Sign-off's own timing of the routed layout, functional mode, setup at SS and hold at FF. Where it
# reads an endpoint below this session, that endpoint's guard is held higher here by the
# difference, on top of the reading margin.
set signoff_slack [dict create setup [dict create] hold [dict create]]
foreach {check corner} {setup ss hold ff} {
    set listing [open $::env(SIGNOFF_READING)/func_$corner.txt]
    while {[gets $listing line] >= 0} {
        lassign [split $line "\t"] kind name slack
        if {$kind eq "endpoint"} { dict set signoff_slack $check $name $slack }
    }
    close $listing
    if {![dict size [dict get $signoff_slack $check]]} { error "no endpoint in $::env(SIGNOFF_READING)/func_$corner.txt" }
}
proc reading_margin {check name slack} {
    global signoff_slack guard_reading_margin
    if {![dict exists $signoff_slack $check $name]} { return $guard_reading_margin }
    return [expr {$guard_reading_margin + max(0.0, $slack - [dict get $signoff_slack $check $name])}]
}
set patched_endpoints {}
foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[lindex [endpoint_class $name] 1] eq "patch"} {
        dict set setup_limit $name $patch_allowance
        lappend patched_endpoints $pin
    } else {
        dict set setup_limit $name $setup_guard
    }
}
puts "endpoints: [llength $patched_endpoints] keep the patch allowance, [expr {[llength $endpoints] - [llength $patched_endpoints]}] the guard band"
foreach view {free functional} {
    reading $view
    set endpoint_setup($view) [dict create]
    set endpoint_hold($view) [dict create]
    foreach pin $endpoints {
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "INF" && $setup < 1e29} {
            set limit [dict get $setup_limit $name]
            set margin [reading_margin setup $name $setup]
            set loss [expr {$limit > $setup_guard && $setup < $limit ? $patch_short_loss : $tolerance}]
            set target [expr {min($setup - $loss, $limit + $margin)}]
            set guarded [expr {min($setup - $tolerance, $setup_guard + $margin)}]
            dict set endpoint_setup($view) $name [expr {max($target, $guarded)}]
        }
        if {$hold ne "INF" && $hold < 1e29} {
            set margin [reading_margin hold $name $hold]
            dict set endpoint_hold($view) $name [expr {min($hold - $tolerance, $hold_guard + $margin)}]
        }
    }
    puts [format "release, %s reading: setup %.1f ps, hold %.1f ps" $view [sta::worst_slack -max] [sta::worst_slack -min]]
}
reading free
set release_setup [sta::worst_slack -max]
set release_hold [sta::worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts [format "release: %d endpoints, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [llength $endpoints] $release_setup $release_hold $slew_violations $cap_violations]

# Endpoints below their targets in the first reading that has any. The timer is left in that
# reading, so that the take-back finds the same worst paths.
proc violations {} {
    global endpoints endpoint_setup endpoint_hold
    time_as_signed_off
    foreach view {free functional} {
        reading $view
        set failing {}
        foreach pin $endpoints {
            set name [get_full_name $pin]
            if {[dict exists $endpoint_setup($view) $name] && [get_property $pin slack_max] < [dict get $endpoint_setup($view) $name]} {
                lappend failing [list $pin max]
            }
            if {[dict exists $endpoint_hold($view) $name] && [get_property $pin slack_min] < [dict get $endpoint_hold($view) $name]} {
                lappend failing [list $pin min]
            }
        }
        if {[llength $failing]} { return $failing }
    }
    reading free
    return {}
}

# CANDIDATES
# A cell's class and its twin of each flavour. Candidates are ordered by leakage saved at TT per
# picosecond of delay added at SS, both from the tables.
proc flavour {master} {
    if {[regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base vt]} { return [list $base $vt] }
    return {}
}
proc class_of {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} { return flop }
    if {[string match hold* [$inst getName]]} { return hold_buffer }
    return combinational
}
# Worst setup slack through any pin of the cell.
proc cell_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Room of a cell: the least slack above its limit over its pins. An endpoint pin has its own
# limit, and any other pin the guard band. A swap that takes an endpoint of a patch class below
# its target further on is found by the timer and taken back.
proc cell_room {inst} {
    global setup_limit setup_guard
    set room 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF"} continue
        set name [get_full_name $pin]
        set limit [expr {[dict exists $setup_limit $name] ? [dict get $setup_limit $name] : $setup_guard}]
        set room [expr {min($room, $slack - $limit)}]
    }
    return $room
}

set counts [dict create]
proc count {key} { global counts; dict incr counts $key }

proc candidates {order} {
    global block db tree tt ss original spares
    upvar 1 $order choices
    set list {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$inst getName]
        if {[dict exists $tree $name] || [dict exists $spares $name] || [$inst isDoNotTouch]} continue
        set parts [flavour [$master getName]]
        if {$parts eq ""} continue
        lassign $parts base vt
        set target ""
        foreach choice $choices($vt) {
            set twin ${base}_ASAP7_75t_$choice
            if {[$db findMaster $twin] ne "NULL" && [dict exists $tt $twin] && [dict exists $ss $twin]} {
                set target $twin
                break
            }
        }
        if {$target eq ""} continue
        set saved [expr {[lindex [dict get $tt [$master getName]] 0] - [lindex [dict get $tt $target] 0]}]
        set slower [expr {max(0.5, [lindex [dict get $ss $target] 1] - [lindex [dict get $ss [$master getName]] 1])}]
        if {$saved <= 0} continue
        lappend list [list [expr {$saved / $slower}] $name $target $slower]
    }
    return [lsort -real -decreasing -index 0 [lsort -index 1 $list]]
}

proc swap {name master} {
    global block db
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $master]
}

# Cells of the batch on the worst path to a failing endpoint, or else on the nets of that path.
proc inst_of {pin} {
    set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} { return "" }
    return [$inst getName]
}
proc path_cells {pin check batch} {
    set path [lindex [find_timing_paths -to $pin -path_delay $check -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} { return {} }
    set on_path {}
    set beside {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set inst [inst_of $point_pin]
        if {[dict exists $batch $inst]} { dict set on_path $inst 1 }
        dict for {name -} [net_cells $point_pin $batch] { dict set beside $name 1 }
    }
    if {[dict size $on_path]} { return [dict keys $on_path] }
    return [dict keys $beside]
}
proc net_cells {pin batch} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return $found }
    foreach other [get_pins -quiet -of_objects $net] {
        set inst [inst_of $other]
        if {[dict exists $batch $inst]} { dict set found $inst 1 }
    }
    return $found
}

proc neighbour_cells {pin check batch} {
    set path [lindex [find_timing_paths -to $pin -path_delay $check -group_path_count 1 -endpoint_path_count 1] 0]
    set found {}
    set cells [list [inst_of $pin]]
    if {$path ne ""} {
        foreach point [get_property $path points] { lappend cells [inst_of [get_property $point pin]] }
    }
    foreach name [lsort -unique $cells] {
        if {$name eq ""} continue
        foreach cell_pin [get_pins -quiet -of_objects [sta::db_inst_to_sta [[ord::get_db_block] findInst $name]]] {
            dict for {other -} [net_cells $cell_pin $batch] { dict set found $other 1 }
        }
    }
    return [dict keys $found]
}

# Cells of the batch anywhere in the endpoint's fan-in cone or on its nets. The timer gives a pin
# the worst slew of all its arcs, so a slower cell on a side input reaches the path through the
# slew of a later pin.
proc cone_cells {pin batch} {
    set found {}
    foreach cone_pin [get_fanin -to $pin -flat] {
        dict for {name -} [net_cells $cone_pin $batch] { dict set found $name 1 }
    }
    return [dict keys $found]
}

proc batch_flops {batch} {
    set flops {}
    dict for {name change} $batch {
        if {[[[[ord::get_db_block] findInst $name] getMaster] isSequential]} { lappend flops $name }
    }
    return $flops
}

# Pins over a slew or capacitance limit, from the timer's report.
proc electrical_pins {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} { lappend pins $pin }
        }
    }
    return $pins
}

# ROUNDS
# Each round offers every cell that could still take a slower twin, ordered by leakage saved per
# picosecond added. A batch takes only cells whose slack above the guard band, or above the patch
# allowance where it applies, leaves room for the swap's delay, times them incrementally, and takes
# back the batch's cells on the worst path of every endpoint that broke its target until none does.
# Later rounds let one swap use more of a cell's room, and offer SLVT cells that could not go to
# RVT a swap to LVT.
set report [open $out/swaps.txt w]
set round 0
foreach plan $swap_rounds {
    lassign $plan share slvt_twin
    incr round
    array set order [list L {R} SL [list $slvt_twin] R {}]
    set list [candidates order]
    set swapped_in_round 0
    set tried 0
    set start 0
    while {$start < [llength $list]} {
        set batch [dict create]
        while {$start < [llength $list] && [dict size $batch] < $swap_batch} {
            lassign [lindex $list $start] - name target slower
            incr start
            set inst [$block findInst $name]
            set room [expr {[cell_room $inst] * $share}]
            if {$room < $slower * 1.05} continue
            dict set batch $name [list [[$inst getMaster] getName] $target]
        }
        if {![dict size $batch]} break
        incr tried [dict size $batch]
        dict for {name change} $batch { swap $name [lindex $change 1] }

        # Take back until every endpoint meets its target and no electrical limit breaks.
        set steps 0
        while {1} {
            set failing [violations]
            set electrical [expr {[sta::max_slew_violation_count] > $slew_violations || \
                [sta::max_capacitance_violation_count] > $cap_violations}]
            if {![llength $failing] && !$electrical} break
            incr steps
            if {$steps > 200} { error "round $round: batch did not settle" }
            set back {}
            foreach item $failing {
                lassign $item pin check
                set cells [path_cells $pin $check $batch]
                if {![llength $cells]} {
                    # No batch cell on the worst path or its nets: the change came through a
                    # clock leaf, where a swapped flop's clock pin loads the same net as the
                    # path's own flops, so the batch's cells on any net of the path's cells go.
                    set cells [neighbour_cells $pin $check $batch]
                    puts "round $round: [get_full_name $pin] ($check) has no batch cell on its path, [llength $cells] beside it"
                }
                if {![llength $cells]} {
                    set cells [cone_cells $pin $batch]
                    puts "round $round: [get_full_name $pin] ($check) has [llength $cells] batch cells in its fan-in cone"
                }
                if {![llength $cells]} {
                    # Nor in its cone: a port's path moved with the mean clock arrival that its
                    # delay counts from, which the batch's flops shift through their clock pins.
                    set cells [batch_flops $batch]
                    puts "round $round: [get_full_name $pin] ($check) moved with the mean clock arrival, [llength $cells] flops of the batch go"
                }
                foreach name $cells { dict set back $name "$check [class_of [$block findInst $name]]" }
            }
            if {$electrical} {
                foreach pin [electrical_pins] {
                    foreach name [dict keys [net_cells $pin $batch]] { dict set back $name "electrical [class_of [$block findInst $name]]" }
                }
            }
            if {![dict size $back]} {
                error "round $round: [llength $failing] endpoints fail with no swapped cell near their paths"
            }
            dict for {name why} $back {
                swap $name [lindex [dict get $batch $name] 0]
                dict unset batch $name
                count "taken back for $why"
            }
        }
        dict for {name change} $batch {
            puts $report "$round $name [lindex $change 0] [lindex $change 1] [class_of [$block findInst $name]]"
            incr swapped_in_round
        }
        puts [format "round %d: %d of %d candidates tried, %d kept so far, setup %.1f ps, hold %.1f ps" \
            $round $start [llength $list] $swapped_in_round [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    puts "round $round: $swapped_in_round swaps kept of $tried tried, share $share, SLVT to $slvt_twin"
    dict set counts "kept in round $round" $swapped_in_round
}
close $report

# WHAT STAYED
# Every cell that could still take another flavour is listed with its class and the slack that
# kept it, so the run record can say where the swaps did not go.
set left [open $out/left.txt w]
array set order {L {R} SL {R} R {}}
foreach item [candidates order] {
    lassign $item - name target
    set inst [$block findInst $name]
    puts $left [format "%s %s %s %s %.1f" $name [[$inst getMaster] getName] $target [class_of $inst] [cell_slack $inst]]
}
close $left

set summary [open $out/summary.txt w]
reading functional
puts $summary [format "functional_setup_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
puts $summary [format "functional_hold_ff_ps %.1f" [sta::worst_slack -min -scene ff]]
reading free
puts $summary [format "setup_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
puts $summary [format "hold_ff_ps %.1f" [sta::worst_slack -min -scene ff]]
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
set flavours [dict create]
foreach inst [$block getInsts] {
    set parts [flavour [[$inst getMaster] getName]]
    if {$parts ne "" && [[$inst getMaster] getType] eq "CORE"} { dict incr flavours [lindex $parts 1] }
}
dict for {vt number} $flavours { puts $summary "cells_$vt $number" }
dict for {key number} $counts { puts $summary "[string map {{ } _} $key] $number" }
close $summary

check_spares $spare_record

# OUTPUTS
# The database, DEF and netlist are written before the extraction, which would drop the router's
# patches. No wire changes, since every twin has the same footprint and pins.
write_db $eco_dir/12_final.odb
write_def $eco_dir/12_final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $eco_dir/12_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/12_final.spef
