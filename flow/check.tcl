source [file dirname [info script]]/common.tcl
load_design $::env(ODB)
set block [ord::get_db_block]
set faults {}

# ENDPOINTS
# An endpoint that the timer calls unconstrained passes only if a delay bound reaches it, as
# from the asynchronous reset.
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints }
foreach line [split $setup \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} continue
    with_output_to_variable path { report_checks -to [get_pins $pin] -format end }
    if {![regexp {MET|VIOLATED} $path]} { lappend faults "unconstrained endpoint $pin" }
}

# MACROS
# Inside the core, on the manufacturing grid, mirrored at most, and clear of each other.
set core [$block getCoreArea]
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "macro $name is rotated" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# SUPPLIES
# Every supply pin sits on its net, and each net is one piece that reaches its pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Before legalization the cells are off their rails, so only the grid and macros are judged.
set stage {}
if {[catch { check_placement }]} { set stage -floorplanning }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net {*}$stage } message]} { lappend faults "grid $net: $message" }
}

foreach fault [lrange $faults 0 49] { puts "FAULT $fault" }
if {[llength $faults]} { error "[llength $faults] faults in [file tail $::env(ODB)]" }
puts "check passed: endpoints, macros and supplies"
