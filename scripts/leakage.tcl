source [file dirname [info script]]/eco_layout.tcl

# CLOCK TREE
# From each clock port through buffers, inverters and clock gates, as the clock check walks it.
set block [ord::get_db_block]
set tree [dict create]
foreach clock {clk hclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on the clock port $clock" }
    set queue [list [$port getNet]]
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

# LEAKAGE OF EVERY CELL
# Taps, endcaps and fill have no Liberty cell in the kit, so they are only counted by master. Any
# other cell without one is listed as unlinked, which fails the report.
set scene [sta::cmd_scene]
set physical [dict create]
set out [open $::env(OUT).part w]
puts $out "# $::env(ODB) $::env(CORNER)"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set cell [[sta::db_inst_to_sta $inst] liberty_cell]
    if {$cell eq "NULL"} {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
            dict incr physical $master_name
        } else {
            puts $out "unlinked\t$name\t$master_name"
        }
        continue
    }
    if {[$master isBlock]} {
        set class macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        set class physical
    } elseif {[dict exists $tree $name]} {
        set class tree
    } elseif {[get_property $cell is_sequential]} {
        set class flop
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set class hold
    } else {
        set class logic
    }
    set leakage [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 2]
    puts $out "cell\t$name\t$master_name\t$class\t$leakage"
}
dict for {master_name count} $physical { puts $out "physical\t$master_name\t$count" }
puts $out "done [llength [$block getInsts]]"
close $out
file rename -force $::env(OUT).part $::env(OUT)
