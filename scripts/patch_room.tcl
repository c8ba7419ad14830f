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
    foreach level $patch_room_levels { set room($class,$level) 0 }
    set worst($class) ""
}
set functional 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e29} continue
    set class [lindex [endpoint_class [get_full_name $pin]] 0]
    if {$kind_of($class) ne "none"} { incr functional }
    incr count($class)
    foreach level $patch_room_levels {
        if {$slack >= $level} { incr room($class,$level) }
    }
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
foreach level $patch_room_levels { set total_room($level) 0 }
foreach kind {patch guard} {
    set kind_count($kind) 0
    foreach level $patch_room_levels { set kind_room($kind,$level) 0 }
}
set out [open $::env(OUT).part w]
puts $out "# $::env(ODB) $::env(SPEF)"
puts $out [format "setup endpoints at SS, functional mode, clk period %.0f ps, share with at least %s ps of slack" \
    [get_property [get_clocks clk] period] [join $patch_room_levels " and "]]
set heading [format "%-24s %-6s %9s" class patch endpoints]
foreach level $patch_room_levels { append heading [format " %9s %7s" "${level}_ps" share] }
puts $out "$heading [format %9s worst_ps]"
proc row {name patch endpoints rooms worst} {
    global patch_room_levels
    set line [format "%-24s %-6s %9d" $name $patch $endpoints]
    foreach level $patch_room_levels room $rooms { append line [format " %9d %7s" $room [share $room $endpoints]] }
    return "$line [format %9s $worst]"
}
foreach class $classes {
    if {$kind_of($class) eq "none"} continue
    set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts $out [row $class [expr {$kind_of($class) eq "patch" ? "yes" : "no"}] $count($class) \
        [lmap level $patch_room_levels { set room($class,$level) }] $shown]
    incr total $count($class)
    incr kind_count($kind_of($class)) $count($class)
    foreach level $patch_room_levels {
        incr total_room($level) $room($class,$level)
        incr kind_room($kind_of($class),$level) $room($class,$level)
    }
}
puts $out [row "patch classes" yes $kind_count(patch) [lmap level $patch_room_levels { set kind_room(patch,$level) }] ""]
puts $out [row "guard classes" no $kind_count(guard) [lmap level $patch_room_levels { set kind_room(guard,$level) }] ""]
puts $out [row "all functional" "" $total [lmap level $patch_room_levels { set total_room($level) }] ""]
foreach class $classes {
    if {$kind_of($class) eq "none"} { puts $out [format "not counted: %s, %d endpoints" $class $count($class)] }
}
close $out
file rename -force $::env(OUT).part $::env(OUT)
