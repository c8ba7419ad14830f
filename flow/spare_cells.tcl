source [file dirname [info script]]/common.tcl
load_design $pnr_dir/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($spare_reach * $dbu)}]

# ROWS
# Row pieces by row index, each {x0 x1 orient}. Rows are cut at the macros' halos already.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    dict lappend rows $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

# KEEP-OUTS
# Spans of each row that a cluster may not take: fixed cells (taps), macros with their halos,
# hard placement blockages and exclusive regions. Soft blockages only keep global placement out
# of the channels, so a cluster may stand there.
set halo [expr {round($macro_halo * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set taken [dict create]
proc take {x0 y0 x1 y1} {
    global taken core row_height
    set first [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
    set last [expr {($y1 - 1 - [$core yMin]) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} { dict lappend taken $index [list $x0 $x1] }
}
foreach box $keep_out { take {*}$box }

# A span of one row is free when a row piece holds it and nothing taken overlaps it.
proc span_free {index x0 x1} {
    global rows taken
    if {![dict exists $rows $index]} { return 0 }
    set held 0
    foreach piece [dict get $rows $index] {
        if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} { set held 1 }
    }
    if {!$held || ![dict exists $taken $index]} { return $held }
    foreach span [dict get $taken $index] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
    }
    return 1
}

# CLUSTER LAYOUT
# The cells of a cluster are dealt into its rows, widest first, each to the row with the least
# width so far. An interface cluster has more rows, so that both kinds fit the channels.
set kinds {}
set plain_kinds {}
foreach {kind master plain interface} $spare_cells {
    set width [[$db findMaster $master] getWidth]
    for {set number 0} {$number < $interface} {incr number} { lappend kinds [list $kind $master $number $width] }
    for {set number 0} {$number < $plain} {incr number} { lappend plain_kinds [list $kind $master $number $width] }
}
proc deal {cells rows} {
    set fill [lrepeat $rows 0]
    set layout [lrepeat $rows {}]
    foreach cell [lsort -integer -decreasing -index 3 $cells] {
        set row 0
        for {set index 1} {$index < $rows} {incr index} {
            if {[lindex $fill $index] < [lindex $fill $row]} { set row $index }
        }
        lset layout $row [concat [lindex $layout $row] [list $cell]]
        lset fill $row [expr {[lindex $fill $row] + [lindex $cell 3]}]
    }
    return [list $layout [tcl::mathfunc::max {*}$fill]]
}
lassign [deal $kinds $spare_interface_rows] full_layout interface_width
lassign [deal $plain_kinds $spare_rows] plain_layout plain_width

proc fits {index x rows width} {
    for {set row 0} {$row < $rows} {incr row} {
        if {![span_free [expr {$index + $row}] $x [expr {$x + $width}]]} { return 0 }
    }
    return 1
}

# CANDIDATES
# Points on a 3 um grid over the core. Each takes the nearest free footprint within 3 um of the
# point, centred on it where it can.
set step [expr {round(3.0 * $dbu)}]
set offsets {}
for {set rows_off -11} {$rows_off <= 11} {incr rows_off} {
    for {set sites_off -55} {$sites_off <= 55} {incr sites_off 2} {
        set distance [expr {abs($rows_off) * $row_height + abs($sites_off) * $site_width}]
        if {$distance <= $step} { lappend offsets [list $distance $rows_off $sites_off] }
    }
}
set offsets [lsort -integer -index 0 $offsets]
proc footprints {rows width} {
    global core step row_height site_width offsets
    set height [expr {$rows * $row_height}]
    set found {}
    for {set py [expr {[$core yMin] + $step / 2}]} {$py < [$core yMax]} {incr py $step} {
        for {set px [expr {[$core xMin] + $step / 2}]} {$px < [$core xMax]} {incr px $step} {
            set base_index [expr {($py - [$core yMin] - $height / 2) / $row_height}]
            set base_x [expr {[$core xMin] + (($px - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
            foreach offset $offsets {
                lassign $offset - rows_off sites_off
                set index [expr {$base_index + $rows_off}]
                set x [expr {$base_x + $sites_off * $site_width}]
                if {[fits $index $x $rows $width]} {
                    set y [expr {[$core yMin] + $index * $row_height}]
                    lappend found [list $index $x $y [expr {$x + $width}] [expr {$y + $height}]]
                    break
                }
            }
        }
    }
    return [lsort -unique $found]
}
set candidates [footprints $spare_rows $plain_width]
set interface_candidates [footprints $spare_interface_rows $interface_width]

# TARGETS
# Row sites sampled every 0.54 um along each row and kept one to a 0.54 um square, so that
# every site lies within 1.35 um of a target. The cover aims 1.7 um inside the reach, which also
# allows for the cells of a cluster filling its footprint short of its edge.
set sample [expr {round(0.54 * $dbu)}]
set targets {}
set seen [dict create]
dict for {index pieces} $rows {
    set y [expr {[$core yMin] + $index * $row_height + $row_height / 2}]
    foreach piece $pieces {
        lassign $piece x0 x1
        set xs {}
        for {set x $x0} {$x < $x1} {incr x $sample} { lappend xs $x }
        lappend xs $x1
        foreach x $xs {
            set key [list [expr {$x / $sample}] [expr {$y / $sample}]]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend targets [list $x $y]
        }
    }
}
set aim [expr {$reach - round(1.7 * $dbu)}]

# REGISTERS ON HCLK
# The registers behind the hclk port, through its buffers, inverters and clock gates.
set hclk_registers {}
set queue [list [[$block findBTerm hclk] getNet]]
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend hclk_registers $inst }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
if {![llength $hclk_registers]} { error "spare cells: no register found on hclk" }

# COVER
# Greedy: the candidate that covers most targets still open is taken, until every target is
# covered. A taken footprint is kept out of the later ones.
set bin [expr {round(6.0 * $dbu)}]
set bins [dict create]
set number 0
foreach target $targets {
    lassign $target x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $number
    incr number
}
proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}
}
set gain {}
set covers {}
set covered_by [lrepeat [llength $targets] {}]
set number 0
foreach candidate $candidates {
    set box [lrange $candidate 1 4]
    lassign $box x0 y0 x1 y1
    set list {}
    for {set bx [expr {($x0 - $aim) / $bin}]} {$bx <= ($x1 + $aim) / $bin} {incr bx} {
        for {set by [expr {($y0 - $aim) / $bin}]} {$by <= ($y1 + $aim) / $bin} {incr by} {
            if {![dict exists $bins [list $bx $by]]} continue
            foreach target [dict get $bins [list $bx $by]] {
                if {[box_distance $box {*}[lindex $targets $target]] <= $aim} {
                    lappend list $target
                    lset covered_by $target [concat [lindex $covered_by $target] $number]
                }
            }
        }
    }
    lappend covers $list
    lappend gain [llength $list]
    incr number
}
set open_targets [llength $targets]
set covered [lrepeat [llength $targets] 0]
set chosen {}
while {$open_targets > 0} {
    set best -1
    set best_gain 0
    set number 0
    foreach value $gain {
        if {$value > $best_gain} {
            set best $number
            set best_gain $value
        }
        incr number
    }
    if {$best < 0} { error "spare cells: $open_targets row site samples are beyond the reach of any free footprint" }
    set candidate [lindex $candidates $best]
    lappend chosen [concat $candidate plain]
    foreach target [lindex $covers $best] {
        if {[lindex $covered $target]} continue
        lset covered $target 1
        incr open_targets -1
        foreach other [lindex $covered_by $target] { lset gain $other [expr {[lindex $gain $other] - 1}] }
    }
    lassign $candidate - x0 y0 x1 y1
    set number 0
    foreach other $candidates {
        lassign $other - ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} { lset gain $number -1 }
        incr number
    }
}
puts [format "spare cells: %d clusters cover %d row site samples from %d candidate footprints, aim %.2f um" \
    [llength $chosen] [llength $targets] [llength $candidates] [expr {$aim / double($dbu)}]]

# INTERFACE COVER
# Only interface clusters hold hclk flops, and every register on hclk needs spare_hclk_cover of
# them within the reach. While one is short, the free interface footprint within the reach of
# most short registers is added.
set register_points {}
foreach register $hclk_registers {
    set box [$register getBBox]
    lappend register_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set short [lrepeat [llength $register_points] $spare_hclk_cover]
set nearby {}
foreach candidate $interface_candidates {
    set served {}
    set number 0
    foreach point $register_points {
        if {[box_distance [lrange $candidate 1 4] {*}$point] <= $aim} { lappend served $number }
        incr number
    }
    if {[llength $served]} { lappend nearby [list $candidate $served] }
}
set added 0
while {[tcl::mathop::+ {*}$short] > 0} {
    set best ""
    set best_gain 0
    foreach entry $nearby {
        lassign $entry candidate served
        lassign $candidate - x0 y0 x1 y1
        set free 1
        foreach other $chosen {
            lassign $other - ox0 oy0 ox1 oy1
            if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
                set free 0
                break
            }
        }
        if {!$free} continue
        set gain 0
        foreach number $served {
            if {[lindex $short $number] > 0} { incr gain }
        }
        if {$gain > $best_gain} {
            set best $entry
            set best_gain $gain
        }
    }
    if {$best eq ""} { error "spare cells: registers on hclk lack $spare_hclk_cover interface clusters within the reach" }
    lassign $best candidate served
    lappend chosen [concat $candidate interface]
    foreach number $served {
        if {[lindex $short $number] > 0} { lset short $number [expr {[lindex $short $number] - 1}] }
    }
    incr added
}
puts "spare cells: $added interface clusters, so that every register on hclk has $spare_hclk_cover within the reach"

# CELLS
# Clusters are numbered from south to north and west to east. Every input is tied to the
# cluster's TIELOx1, gate outputs stay open, flops take their clock and scan_en now and their
# scan input when the chains are stitched. The cells are fixed and untouchable from here on.
set clocks [dict create dff_clk [[$block findBTerm clk] getNet] dff_hclk [[$block findBTerm hclk] getNet]]

# Global placement has buffered scan_en already. The spare flops of each clock in a cluster take
# it through a buffer of their own, on the enable net of the nearest scan flop on the same clock.
# An untouchable cell's pins can't be moved, so on a shared net they would bar every repair of
# that net, and the enable of an hclk flop is timed against the fabric clock with little room.
set on_hclk [dict create]
foreach register $hclk_registers { dict set on_hclk $register 1 }
set enables [dict create dff_clk {} dff_hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend enables [expr {[dict exists $on_hclk $inst] ? "dff_hclk" : "dff_clk"}] \
        [list [$box xMin] [$box yMin] [[$inst findITerm SE] getNet]]
}
set record [open $pnr_dir/spare_cells.txt w]
set cluster 0
set with_hclk 0
foreach candidate [lsort -integer -index 2 [lsort -integer -index 1 $chosen]] {
    lassign $candidate index x0 y0 x1 y1 cluster_kind
    set prefix [format "spare_%02d" $cluster]
    set near_hclk [expr {$cluster_kind eq "interface"}]
    set layout [expr {$near_hclk ? $full_layout : $plain_layout}]
    incr with_hclk $near_hclk

    set enable_nets [dict create]
    foreach kind [expr {$near_hclk ? {dff_clk dff_hclk} : {dff_clk}}] {
        set nearest ""
        foreach enable [dict get $enables $kind] {
            lassign $enable x y net
            set distance [box_distance [list $x0 $y0 $x1 $y1] $x $y]
            if {$nearest eq "" || $distance < $best} {
                set nearest $net
                set best $distance
            }
        }
        set name [format "spare_enable_%02d_%s" $cluster [string range $kind 4 end]]
        set enable [odb::dbInst_create $block [$db findMaster $spare_enable_buffer] $name]
        $enable setLocation $x1 $y0
        $enable setPlacementStatus PLACED
        [$enable findITerm A] connect $nearest
        dict set enable_nets $kind [odb::dbNet_create $block [format "spare_scan_enable_%02d_%s" $cluster [string range $kind 4 end]]]
        [$enable findITerm Y] connect [dict get $enable_nets $kind]
    }

    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set cells {}
    for {set row 0} {$row < [llength $layout]} {incr row} {
        set piece [lindex [dict get $rows [expr {$index + $row}]] 0]
        set orient [lindex $piece 2]
        set y [expr {$y0 + $row * $row_height}]
        set x $x0
        foreach cell [lindex $layout $row] {
            lassign $cell kind master number width
            set name [expr {$kind in {tielo tiehi} ? "${prefix}_$kind" : "${prefix}_${kind}_$number"}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x $width
            lappend cells [list $inst $kind]
            if {$kind eq "tielo"} { [$inst findITerm L] connect $tie_net }
        }
    }
    foreach cell $cells {
        lassign $cell inst kind
        if {[dict exists $clocks $kind]} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SE] connect [dict get $enable_nets $kind]
            [$inst findITerm CLK] connect [dict get $clocks $kind]
        } elseif {![string match tie* $kind]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
        }
    }
    foreach cell $cells {
        set inst [lindex $cell 0]
        lassign [$inst getLocation] x y
        puts $record [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$tie_net getName]]
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    take $x0 $y0 $x1 $y1
    incr cluster
}
close $record
global_connect
puts "spare cells: $cluster clusters, $with_hclk with hclk flops, [llength $hclk_registers] registers on hclk"

write_db $pnr_dir/4_spare_cells.odb
report_stage 4_spare_cells 1
