source [file dirname [info script]]/eco_layout.tcl
source [file dirname [info script]]/../eco/settings.tcl

# SETUP SLACK BY ENDPOINT CLASS
# Functional mode at SS, with the mode's own case analysis. Endpoints that the constraints leave
# unconstrained (unused macro outputs, an unused input) are not counted.
set classes {}
foreach entry $endpoint_classes {
    lassign $entry class kind
    lappend classes $class
    set kind_of($class) $kind
    set count($class) 0
    set room($class) 0
    set worst($class) ""
}
set functional 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e29} continue
    set class [lindex [endpoint_class [get_full_name $pin]] 0]
    if {$kind_of($class) ne "none"} { incr functional }
    incr count($class)
    if {$slack >= $patch_allowance} { incr room($class) }
    if {$worst($class) eq "" || $slack < $worst($class)} { set worst($class) $slack }
}

# A layout whose constraints time no functional endpoint has nothing to report.
if {$functional == 0} {
    error "no functional endpoint has a setup slack in $::env(ODB) with $::env(SDC)"
}

# TABLE
proc share {part whole} {
    if {$whole == 0} { return "-" }
    return [format "%.1f%%" [expr {100.0 * $part / $whole}]]
}
set total 0
set total_room 0
foreach kind {patch guard} {
    set kind_count($kind) 0
    set kind_room($kind) 0
}
set out [open $::env(OUT).part w]
puts $out "# $::env(ODB) $::env(SPEF)"
puts $out [format "setup endpoints at SS, functional mode, clk period %.0f ps, with at least %s ps of slack" \
    [get_property [get_clocks clk] period] $patch_allowance]
puts $out [format "%-24s %-6s %9s %9s %7s %9s" class patch endpoints "with room" share worst_ps]
foreach class $classes {
    if {$kind_of($class) eq "none"} continue
    set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts $out [format "%-24s %-6s %9d %9d %7s %9s" $class [expr {$kind_of($class) eq "patch" ? "yes" : "no"}] \
        $count($class) $room($class) [share $room($class) $count($class)] $shown]
    incr total $count($class)
    incr total_room $room($class)
    incr kind_count($kind_of($class)) $count($class)
    incr kind_room($kind_of($class)) $room($class)
}
puts $out [format "%-24s %-6s %9d %9d %7s" "patch classes" yes $kind_count(patch) $kind_room(patch) \
    [share $kind_room(patch) $kind_count(patch)]]
puts $out [format "%-24s %-6s %9d %9d %7s" "guard classes" no $kind_count(guard) $kind_room(guard) \
    [share $kind_room(guard) $kind_count(guard)]]
puts $out [format "%-24s %-6s %9d %9d %7s" "all functional" "" $total $total_room [share $total_room $total]]
foreach class $classes {
    if {$kind_of($class) eq "none"} { puts $out [format "not counted: %s, %d endpoints" $class $count($class)] }
}
close $out
file rename -force $::env(OUT).part $::env(OUT)
