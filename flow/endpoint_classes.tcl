source [file dirname [info script]]/common.tcl
set odb $::env(ODB)
set report_file $::env(REPORT)
set slack_limit $::env(SLACK_LIMIT)
load_design $odb

# A placed database is timed on estimated wires, with the tree once it is built. A routed one is
# timed on extracted wires.
if {[string match *final* $odb] || [string match *route* $odb] || [string match *eco* $odb]} {
    time_with_tree [list extract_spef [file rootname $report_file].spef]
} elseif {[string match {*[789]_*} [file tail $odb]]} {
    time_with_tree {estimate_parasitics -placement}
} else {
    estimate_parasitics -placement
}

# Functional mode, as signed off, with the shift enable held low.
set_case_analysis 0 [get_ports scan_en]

# CLASSES
# An endpoint's class follows its path: a port at either end, the register file's entries as
# the end, the register file's read registers or a macro as the start, the SAD lanes' registers as
# the end, and the rest as control.
proc path_class {path} {
    set start [get_full_name [[$path startpoint] instance]]
    set end_pin [$path pin]
    set end [get_full_name $end_pin]
    if {[get_property [$path startpoint] is_port] || [get_property $end_pin is_port]} { return port }
    if {[string match u_cand_rf.g_entry* $end]} { return rf_write }
    if {[string match u_cand_rf.* $start]} { return rf_read }
    if {[string match *u_macro $start] || [string match *fakeram* [get_property [[$path startpoint] instance] ref_name]]} {
        return macro_read
    }
    if {[string match u_lane_* $end]} { return sad }
    return control
}

# Every constrained endpoint's worst path, to give each class its worst slack; the count is of
# those below the limit.
set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6]
set classes {port rf_write rf_read macro_read sad control}
foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set example($class) ""
}
foreach path $paths {
    set class [path_class $path]
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < $slack_limit} { incr count($class) }
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "[get_full_name [$path startpoint]] -> [get_full_name [$path pin]]"
    }
}

set out [open $report_file w]
puts $out [format "setup endpoints at SS below %s ps, clk period %s ps" $slack_limit $::clk_period]
puts $out [format "%-11s %6s %10s  %s" class count worst_ps "worst path"]
foreach class $classes {
    set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts $out [format "%-11s %6d %10s  %s" $class $count($class) $shown $example($class)]
}
set below 0
foreach class $classes { incr below $count($class) }
puts $out [format "total %d below the limit, of %d endpoints" $below [llength $paths]]
close $out
report_checks -path_delay max -scenes ss -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > [file rootname $report_file].rpt
