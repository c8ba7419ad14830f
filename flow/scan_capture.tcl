source [file dirname [info script]]/../eco/common.tcl
set_thread_count $::env(THREADS)
load_all_flavours $pnr_dir/12_final.odb
time_with_tree [list read_spef $::env(SPEF)]
set out [open $::env(REPORT) w]
set paths [file rootname $::env(REPORT)].rpt
file delete $paths

# Every path end of a search, one for each endpoint.
proc path_ends {args} {
    set ends [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "no path for $args" }
    return $ends
}

proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

# CAPTURE ACROSS THE CLOCKS
# A capture edge on both clock pins at once, with the shift enable low. Both modes cut hold between
# the clocks, so the cuts are taken off here.
set_case_analysis 0 [get_ports scan_en]
foreach {from to} {clk hclk hclk clk} {
    unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
}

puts $out "Capture edge on clk and hclk at once, shift enable low, uncertainty as signed off"
puts $out [format "%-12s %-7s %-6s %10s %10s %10s  %s" from_to corner check endpoints failing worst_ps "worst endpoint"]
foreach {from to} {hclk clk clk hclk} {
    foreach {delay scene} {min ff min ss max ss} {
        set ends [path_ends -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -scenes $scene]
        set failing 0
        foreach end $ends {
            if {[$end slack] < 0} { incr failing }
        }
        set worst [lindex $ends 0]
        puts $out [format "%-12s %-7s %-6s %10d %10d %10s  %s" "$from>$to" $scene [expr {$delay eq "min" ? "hold" : "setup"}] \
            [llength $ends] $failing [ps [$worst slack]] [get_full_name [$worst pin]]]
    }
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min -scenes ss -format full_clock_expanded \
        -digits 1 >> $paths
}

# SCAN ENABLE
# The shift enable switches between shift and capture, which no mode times since both hold it. It
# launches here from an ideal edge at its pin, with the budgets' driver, against one clock at a
# time. The block's uncertainty is left out, since the top adds its own. A setup figure is the
# time before the capture edge at the clock pin by which the pin must have changed, and a hold
# figure the time after that edge for which it must keep its value.
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty 0 [all_clocks]

puts $out ""
puts $out "Shift enable against the capture edge at the clock pin, without uncertainty"
puts $out [format "%-5s %-7s %-6s %6s %6s  %-22s %-22s %9s  %s" clock corner check pins gates \
    "scan_en at pins, ps" "clock at pins, ps" need_ps "endpoint that sets it"]
set tree {}
foreach clock {clk hclk} {
    set_input_delay 0 -clock $clock [get_ports scan_en]
    foreach {delay scene} {max ss min ss max ff min ff} {
        set ends [path_ends -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay -scenes $scene]
        set gates 0
        set data {}
        set clocks {}
        foreach end $ends {
            if {[string match ICG* [get_property [get_cells -of_objects [$end pin]] ref_name]]} { incr gates }
            set at_clock [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
            lappend data [list [expr {[$end data_arrival_time] * 1e12}] $at_clock [get_full_name [$end pin]]]
            lappend clocks $at_clock
        }
        set data [lsort -real -index 0 $data]
        set clocks [lsort -real $clocks]
        set worst [lindex $ends 0]
        set need [expr {$delay eq "max" ? [$worst target_clk_time] - [$worst slack] : -[$worst slack]}]
        puts $out [format "%-5s %-7s %-6s %6d %6d  %-22s %-22s %9s  %s" $clock $scene [expr {$delay eq "min" ? "hold" : "setup"}] \
            [llength $ends] $gates [format "%.1f to %.1f" [lindex $data 0 0] [lindex $data end 0]] \
            [format "%.1f to %.1f" [lindex $clocks 0] [lindex $clocks end]] [ps $need] [get_full_name [$worst pin]]]

        # The tree's latest arrival at SS and earliest at FF, with the clock's arrival at that register
        if {"$delay $scene" eq "max ss"} { lappend tree [list $clock ss latest {*}[lindex $data end]] }
        if {"$delay $scene" eq "min ff"} { lappend tree [list $clock ff earliest {*}[lindex $data 0]] }
    }
    report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay max -scenes ss -format full_clock_expanded \
        -digits 1 >> $paths
    report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay min -scenes ff -format full_clock_expanded \
        -digits 1 >> $paths
}

puts $out ""
foreach row $tree {
    lassign $row clock scene which arrival at_clock pin
    puts $out [format "%-5s %-3s %-8s scan_en %.1f ps, clock %.1f ps, at %s" $clock $scene $which $arrival $at_clock $pin]
}
close $out
