source [file dirname [info script]]/common.tcl
load_design $pnr_dir/4_spare_cells.odb
set block [ord::get_db_block]

# The port or flop output that drives a net, as {port NAME} or {pin ITERM}.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# The clock port behind a flop, through clock gates, buffers and inverters.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind eq ""} { error "[$flop getName] has an undriven clock" }
        set gate [$driver getInst]
        set input ""
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK" || $input eq ""} { set input $iterm }
            }
        }
        set net [$input getNet]
    }
}

# The flop whose data input the output of a synchronizer's first stage reaches.
proc next_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set found {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                } else {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        if {[llength $found] == 1} { return [lindex $found 0] }
        if {[llength $found] > 1} { error "[$flop getName] feeds [llength $found] flops" }
        set nets $next
    }
    error "no second stage found behind [$flop getName]"
}

proc flop_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# UNITS
# A synchronizer's two stages stay together, so that no chain ends on a first stage and the
# first stage feeds only the second.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set followers {}
foreach flop $flops {
    set name [$flop getName]
    foreach pattern $sync_first_stages {
        if {[regexp $pattern $name]} {
            dict set followers $name [next_stage $flop]
            break
        }
    }
}
set seconds [lmap second [dict values $followers] { $second getName }]
puts "synchronizer first stages: [dict keys $followers]"

set units {}
foreach flop $flops {
    set name [$flop getName]
    if {$name in $seconds} continue
    set members [list $flop]
    if {[dict exists $followers $name]} { lappend members [dict get $followers $name] }
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend units [clock_port $flop] [list $x $y $members]
}

# ORDER
# A domain's flops are cut into stripes of equal count from west to east, one a chain. Each
# chain climbs the west half of its stripe and comes back down the east half, in bands that
# alternate direction, so that both ends lie at the south edge.
set band [expr {round(10 * 0.27 * [$block getDbUnitsPerMicron])}]
proc band_order {units band up} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $band}]
        if {!$up} { set row [expr {-$row}] }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set chains {}
dict for {clock bits} $scan_chains {
    if {![dict exists $units $clock]} { error "no flops on clock $clock" }
    set domain [lsort -integer -index 0 [dict get $units $clock]]
    set total [tcl::mathop::+ {*}[lmap unit $domain { llength [lindex $unit 2] }]]
    set count [llength $bits]
    set stripe {}
    set taken 0
    set index 0
    foreach unit $domain {
        lappend stripe $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= ($index + 1) * $total / double($count) && $index < $count - 1} {
            dict set chains [lindex $bits $index] $stripe
            set stripe {}
            incr index
        }
    }
    dict set chains [lindex $bits $index] $stripe
}

# STITCH
set record [open $pnr_dir/scan_chains.txt w]
dict for {bit stripe} $chains {
    set xs [lsort -integer [lmap unit $stripe { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west [lmap unit $stripe { expr {[lindex $unit 0] < $middle ? $unit : [continue]} }]
    set east [lmap unit $stripe { expr {[lindex $unit 0] >= $middle ? $unit : [continue]} }]
    set units [concat [band_order $west $band 1] [band_order $east $band 0]]

    # No chain starts or ends on a spare flop. Its pins are untouchable, so no port buffer could
    # be put ahead of the first, and a spare that a change makes a synchronizer's first stage
    # must feed only its second.
    set spare_units [lmap unit $units { expr {[[lindex $unit 2 0] isDoNotTouch] ? 1 : 0} }]
    set first [lsearch -exact $spare_units 0]
    set last [lsearch -exact -all $spare_units 0]
    if {$first < 0} { error "chain $bit holds only spare flops" }
    set last [lindex $last end]
    if {$last < [llength $units] - 1} {
        set units [concat [lreplace $units $last $last] [list [lindex $units $last]]]
    }
    if {$first > 0} {
        set units [concat [list [lindex $units $first]] [lreplace $units $first $first]]
    }
    set order {}
    foreach unit $units {
        lappend order {*}[lindex $unit 2]
    }

    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$bit"]
        $in_port connect $net
    }
    # Spare flops are untouchable, which also bars a new connection, so the mark is lifted while
    # their scan pins are joined.
    foreach flop $order {
        set spare [$flop isDoNotTouch]
        $flop setDoNotTouch 0
        [$flop findITerm SI] connect $net
        set net [flop_net $flop]
        $flop setDoNotTouch $spare
    }

    # The port buffer that held the output low now takes the last flop.
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    lassign [net_driver [$out_port getNet]] kind driver
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$bit\] is not driven by a buffer"
    }
    [$buffer findITerm A] connect $net

    puts $record "chain $bit [clock_port [lindex $order 0]] [llength $order]"
    foreach flop $order { puts $record "  [$flop getName]" }
}
close $record

# Tie cells that drove only the chain outputs go. The spare clusters keep theirs.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

write_db $pnr_dir/5_scan_stitch.odb
report_stage 5_scan_stitch 1
