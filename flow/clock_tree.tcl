source [file dirname [info script]]/common.tcl
load_design $pnr_dir/6_detail_place.odb
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, as for thin wires. The tree runs on M5 and
# above, so its wires are estimated as M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SPARE FLOPS
# The trunk and the tree builder move every register's clock pin to a new net, which an
# untouchable cell refuses, so the spare flops lose their mark until the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
        lappend spare_flops $inst
        $inst setDoNotTouch 0
    }
}

# MACRO CLOCK GATES
# Each macro's clock comes through a clock gate of its own. The tree builder would give the macros
# a tree of their own, clocked apart from the registers, so the gates leave the net now and join
# the register tree once it is built.
set clock_net [$block findNet clk]
set macro_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [[[$inst findITerm GCLK] getNet] getITerms]
    if {[llength $loads] == 2 && [lsearch -exact [lmap load $loads { [[$load getInst] getMaster] isBlock }] 1] >= 0} {
        lappend macro_gates $iterm
    }
}
if {[llength $macro_gates] != 10} { error "found [llength $macro_gates] macro clock gates, not 10" }
foreach iterm $macro_gates { $iterm disconnect }

# REGISTER MASS
# The centre of every register on clk, behind the clock gates too.
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set loads [[[$inst findITerm GCLK] getNet] getITerms]
    } else {
        set loads [list $iterm]
    }
    foreach load $loads {
        if {![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr registers
    }
}
set centre_x [expr {round($sum_x / $registers)}]
set centre_y [expr {round($sum_y / $registers)}]

# TRUNK
# Buffers at even steps along an L from the clk pin, north first on M7 and then east on M6, with
# the last one at the register mass. Every register and clock gate moves to the last one's net.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set rise [expr {$centre_y - $port_y}]
set length [expr {abs($centre_x - $port_x) + $rise}]
set steps [expr {int(ceil($length / ($trunk_step * $dbu)))}]

set sinks [$clock_net getITerms]
set net $clock_net
set trunk_nets [list $clock_net]
set trunk_cells {}
for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $rise} {
        set x $port_x
        set y [expr {$port_y + $along}]
    } else {
        set x [expr {$port_x + ($centre_x > $port_x ? 1 : -1) * ($along - $rise)}]
        set y $centre_y
    }
    set cell [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_trunk_$step]
    $cell setLocation [expr {max($x, [[$block getCoreArea] xMin])}] [expr {max($y, [[$block getCoreArea] yMin])}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_net_$step]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend trunk_cells $cell
    lappend trunk_nets $net
}
set tap_net $net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
global_connect
detailed_placement
foreach cell $trunk_cells { $cell setPlacementStatus FIRM }
puts [format "trunk: %d buffers over %.1f um from (%.1f, %.1f) to the register mass at (%.1f, %.1f), %d registers" \
    [llength $trunk_cells] [expr {$length / double($dbu)}] [expr {$port_x / double($dbu)}] \
    [expr {$port_y / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $registers]

# Trunk nets take a wide rule on M6 and M7. They reach no register, so the clock layers hold them
# there. ASAP7's width table steps from 0.032 um straight to 0.16 um on these layers, so the rule
# takes 0.16 um, the least wide width, at the spacing that the table gives it. A double width
# would be written as a taper of least width, with no rule at all.
create_ndr -name clock_trunk -width [list M6:M7 $trunk_width] -spacing [list M6:M7 $trunk_spacing]
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
set_dont_touch [lmap cell $trunk_cells { $cell getName }]
set_dont_touch [lmap net [lrange $trunk_nets 0 end-1] { $net getName }]

# TREES
# The tree is built below the trunk, which it keeps, and balances the gated branches against the
# rest. hclk gets a small tree of its own from its pin at the west edge.
clock_tree_synthesis -buf_list $tree_buffers -max_skew $tree_max_skew -apply_ndr none
file mkdir $pnr_dir/reports/7_clock_tree
report_cts -out_file $pnr_dir/reports/7_clock_tree/cts.rpt

# MACROS ON THE TREE
# Each macro's gate stands at the macro's clock pin and drives it through a strong buffer, since a
# macro's clock pin loads as much as 40 flops do. The gate takes its clock from the register leaf
# nearest the pin, at the level that macro_gate_level sets: on the leaf's input net the gate and the
# buffer clock the macro one gate's delay after the registers, and one level further up about when
# the registers are clocked.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
# Only nets that no clock gate feeds may take a macro's gate: one hung below another gate would
# lose the macro's edges whenever that gate is shut.
set ungated {}
set queue [list $tap_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $ungated [$net getName]]} continue
    dict set ungated [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
    }
}
set ungated_leaves {}
foreach leaf $leaves {
    set input_net [[$leaf findITerm A] getNet]
    if {[dict exists $ungated [$input_net getName]]} {
        lappend ungated_leaves $leaf
    }
}
set leaves $ungated_leaves

set hung 0
foreach gate_clock $macro_gates {
    set gate [$gate_clock getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set pin ""
    foreach load [$gated_net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set pin $load }
    }
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set source [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $macro_gate_level} {incr level} {
        set driver ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set source [[$driver findITerm A] getNet]
    }
    if {![dict exists $ungated [$source getName]]} { error "[$gate getName] would hang on the gated net [$source getName]" }
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    $gate_clock connect $source
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clock_macro_[incr hung]]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $gated_net
    set net [odb::dbNet_create $block clock_macro_net_$hung]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "[[$pin getInst] getName] gated by [$gate getName] on [$source getName], %.1f um from the pin, %d levels above the leaf" \
        [expr {$best / double($dbu)}] $level]
}
global_connect
detailed_placement
foreach inst $spare_flops { $inst setDoNotTouch 1 }
check_spares $pnr_dir/spare_cells.txt
write_db $pnr_dir/7_clock_tree.odb
report_stage 7_clock_tree 1
report_clock_tree 7_clock_tree
