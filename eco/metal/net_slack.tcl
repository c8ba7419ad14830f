source [file dirname [info script]]/../common.tcl
set_thread_count $::env(THREADS)

# BASE LAYOUT
# Timed as the leakage recovery times it, on its extracted wires.
load_all_flavours $::env(START_ODB)
set_propagated_clock [all_clocks]
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(START_SPEF)

# SLACK OF EVERY SIGNAL NET
# Worst setup slack at SS through the net's driver, and the driver's cell, so that a patch taps
# nets with room for the load that it adds.
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set slack ""
    set master ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin ne "" && $pin ne "NULL"} { set slack [get_property $pin slack_max] }
    }
    if {$slack eq ""} {
        foreach bterm [$net getBTerms] {
            set port [get_ports -quiet [$bterm getName]]
            if {$port ne ""} {
                set slack [get_property $port slack_max]
                set master "<port>"
            }
        }
    }
    if {$slack eq "" || $slack eq "INF" || $slack > 1e29} { set slack 1e9 }
    puts $out [format "%s %s %.1f" [$net getName] $master $slack]
}
close $out
