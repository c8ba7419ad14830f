source [file dirname [info script]]/../flow/settings.tcl
set_thread_count 1

# LIBRARIES OF ONE CORNER
# Every flavour, flops included, since the leakage ECO leaves RVT and LVT cells of either kind.
# SIMPLE RVT at FF comes in two equal releases; the older one is read.
set tag [string toupper $::env(CORNER)]
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef] $macro_lefs] { read_lef $lef }
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $macro_libs { read_liberty $lib }

# DESIGN
read_def $::env(DEF)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# BUFFERS TO EACH SINK
# The walk goes from the clock port through buffers, inverters and clock gates, and counts the
# buffers and inverters, and apart the clock gates, on the way to every other pin it reaches.
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach clock {clk hclk} {
    set depths [dict create]
    set seen [dict create]
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on the clock port $clock" }
    set queue [list [list [$port getNet] 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth gates
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
                set gate [string match ICG* $master]
                set step [expr {$gate ? 0 : 1}]
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$depth + $step}] [expr {$gates + $gate}]]
                    }
                }
            } else {
                dict set depths "[$inst getName]/[[$iterm getMTerm] getName]" [list $depth $gates]
            }
        }
    }

    # ARRIVALS
    # Register and macro clock pins of the clock, at the latest rising arrival with the derates
    # of the constraints.
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set depth [expr {[dict exists $depths $key] ? [dict get $depths $key] : {-1 0}}]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { set arrival none }
        puts $out "sink\t$clock\t[get_full_name $pin]\t$arrival\t[join $depth \t]"
    }
}
puts $out "done"
close $out
