source [file dirname [info script]]/eco_layout.tcl

# RUNS AND TOUCHED NETS OF A METAL-ONLY CHANGE
# One corner a session: setup at SS, hold at FF. With CHANGES the session reads the changed
# layout and reports every run of the patch, a driver and a load that the change connected, with
# the net's wire and capacitance and the worst path through the load. Every session reports the
# worst slack through the pins of each net in NETS, so that the base and the changed layout can be
# compared net by net.
set check [dict get {ss max ff min} $::env(CORNER)]
set block [ord::get_db_block]
set out [open $::env(OUT).part w]
puts $out "# $::env(ODB) $::env(SPEF) $::env(CORNER)"

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc worst_through {pins} {
    set paths [find_timing_paths -through $pins -path_delay $::check -group_path_count 1000 -endpoint_path_count 1]
    set worst INF
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    }
    return [list $worst [llength $paths]]
}

# RUNS
if {[info exists ::env(CHANGES)] && $::env(CHANGES) ne ""} {
    set in [open $::env(CHANGES)]
    set lines [split [read $in] \n]
    close $in
    set runs 0
    foreach line $lines {
        lassign $line verb instance pin net
        if {$verb ne "connect"} continue
        set iterm [[find_inst $instance] findITerm $pin]
        if {[$iterm isOutputSignal]} continue
        set db_net [$iterm getNet]
        set driver ""
        foreach other [$db_net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        set wire 0.0
        if {[$db_net getWire] ne "NULL"} {
            set wire [expr {[[$db_net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
        }
        set load_pin [sta::db_to_sta_pin $iterm]
        if {$driver eq ""} {
            set from [lindex [$db_net getBTerms] 0]
            set from_name [$from getName]
            lassign [$from getFirstPinLocation] ok fx fy
        } else {
            set from_name [pin_name $driver]
            lassign [[$driver getInst] getLocation] fx fy
        }
        lassign [[$iterm getInst] getLocation] tx ty
        set distance [expr {(abs($fx - $tx) + abs($fy - $ty)) / double([$block getDbUnitsPerMicron])}]
        lassign [worst_through [list $load_pin]] slack count
        puts $out [format "run\t%s\t%s\t%s\t%.1f\t%.1f\t%s\t%d" [$db_net getName] $from_name [pin_name $iterm] \
            $distance $wire $slack $count]
        puts $out "report begin [pin_name $iterm]"
        sta::with_output_to_variable text { report_net -digits 2 [sta::db_to_sta_net $db_net] }
        puts $out $text
        sta::with_output_to_variable text {
            report_checks -through $load_pin -path_delay $check -format full -fields {cap slew input_pin} -digits 1
        }
        puts $out $text
        puts $out "report end"
        incr runs
    }
    puts $out "runs $runs"
}

# TOUCHED NETS
set in [open $::env(NETS)]
set names [lsearch -all -inline -not [split [read $in] \n] {}]
close $in
foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
        puts $out "net\t$name\tabsent"
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin ne "" && $pin ne "NULL"} { lappend pins $pin }
    }
    lassign [worst_through $pins] slack count
    puts $out "net\t$name\t$slack\t$count"
}
puts $out "done [llength $names]"
close $out
file rename -force $::env(OUT).part $::env(OUT)
