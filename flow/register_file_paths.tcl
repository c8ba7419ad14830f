source [file dirname [info script]]/common.tcl
set odb $::env(ODB)
set report_file $::env(REPORT)
load_design $odb

# A placed database is timed on estimated wires with ideal clocks, a routed one on extracted wires
# with the tree.
if {[string match *final* $odb] || [string match *route* $odb] || [string match *eco* $odb]} {
    time_with_tree [list extract_spef [file rootname $report_file].spef]
} else {
    estimate_parasitics -placement
}

# READ PORTS TO WINDOWS
# The file's read registers feed each window's address generator, whose stage register feeds the
# window's address registers beside the macro pair. The three legs are reported for every window,
# with the distance from the file's region to the window's macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
set region_x [expr {([$region xMin] + [$region xMax]) / 2.0 / $dbu}]
set region_y [expr {([$region yMin] + [$region yMax]) / 2.0 / $dbu}]
set reads [get_cells u_cand_rf.read_data*]

proc worst {args} {
    set ends [find_timing_paths {*}$args -path_delay max -scenes ss]
    if {[llength $ends] == 0} { error "no path for $args" }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set out [open $report_file w]
puts $out [format "%-6s %12s %12s %12s %12s %s" window read_to_gen gen_onward into_macro distance_um macros]
foreach window {f0 f1 f2 f3} {
    set address [get_cells u_addr_$window.stage_*]
    set macros {}
    set distance 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match "*window_$window*" [$inst getName]]} continue
        lappend macros [$inst getName]
        set box [$inst getBBox]
        set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $region_x)}]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $region_y)}]
        set distance [expr {max($distance, $dx + $dy)}]
    }
    set first [worst -from $reads -to $address]
    set second [worst -from $address]
    set third [worst -to [get_pins -of_objects [get_cells $macros] -filter "direction == input"]]
    puts $out [format "%-6s %12.1f %12.1f %12.1f %12.1f %s" $window $first $second $third $distance [join $macros " "]]
    report_checks -path_delay max -scenes ss -from $reads -to $address -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> [file rootname $report_file].rpt
}

# WRITES
# A write must be readable in the next cycle, so the paths into the entries are the other half.
set entries [get_cells u_cand_rf.g_entry*]
puts $out [format "write into the entries %.1f" [worst -to $entries]]
report_checks -path_delay max -scenes ss -to $entries -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> [file rootname $report_file].rpt
close $out
