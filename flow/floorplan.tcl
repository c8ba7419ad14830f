source [file dirname [info script]]/common.tcl
load_design

# OUTLINE
# The die is release 1.1's, read from the size of its abstract, so that the block drops into the
# same place at the chip's top level. The core is the die less its margin.
set abstract [open $abstract_pins]
set pin_shapes {}
foreach line [split [read $abstract] \n] {
    set fields [regexp -inline -all {\S+} $line]
    switch -- [lindex $fields 0] {
        size { lassign [lrange $fields 1 2] die_width die_height }
        pin { lappend pin_shapes [lrange $fields 1 end] }
        "" - "#" {}
        default { if {![string match #* [lindex $fields 0]]} { error "abstract table: cannot read '$line'" } }
    }
}
close $abstract
if {![info exists die_width] || [llength $pin_shapes] == 0} { error "abstract table: no size or no pins" }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

set site_width 0.054
set row_height 0.27
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set die [$block getDieArea]
if {abs([$die dx] / double($dbu) - $die_width) > 0.001 || abs([$die dy] / double($dbu) - $die_height) > 0.001} {
    error "die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um differs from the abstract's $die_width x $die_height"
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "outline: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilisation %.1f%% against the planned %.0f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $core_utilisation}]]

# MACROS
# Window macros go by window (F0 to F3, west to east) and by half. The even macro is mirrored,
# so that the pins of a pair face a shared channel. Pins of all macros are on their west edge.
set windows {}
set row_store {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp $window_regexp $name -> window half]} {
        dict set windows $window $half $inst
    } elseif {[regexp $row_store_regexp $name -> half]} {
        dict set row_store $half $inst
    }
}
if {[dict size $windows] != 4 || [dict size $row_store] != 2} {
    error "expected four window pairs and two row store macros, found [dict keys $windows] and [dict keys $row_store]"
}

# Channels are whole sites wide, and the band sits on the M4 track pitch so that the macro pins
# meet tracks.
set channel [expr {floor(($core_width - 8 * $macro_width) / 4 / $site_width) * $site_width}]
set band_y [expr {floor(($core_y1 - $macro_height) / 0.048) * 0.048}]
foreach window {0 1 2 3} {
    set left [expr {$core_x0 + $window * (2 * $macro_width + $channel)}]
    place_macro -macro_name [[dict get $windows $window even] getName] \
        -location [list $left $band_y] -orientation MY
    place_macro -macro_name [[dict get $windows $window odd] getName] \
        -location [list [expr {$left + $macro_width + $channel}] $band_y] -orientation R0
}

# The row store pair sits in the south-east corner, facing across its own channel.
lassign $row_store_order west_half east_half
set west_macro [dict get $row_store $west_half]
set east_macro [dict get $row_store $east_half]
set left [expr {$core_x1 - 2 * $macro_width - $row_store_channel}]
place_macro -macro_name [$west_macro getName] -location [list $left $core_y0] -orientation MY
place_macro -macro_name [$east_macro getName] \
    -location [list [expr {$core_x1 - $macro_width}] $core_y0] -orientation R0
foreach inst $macros { $inst setPlacementStatus FIRM }

# CHANNELS
# Channels between facing macros carry some 280 wires each, and the placer would fill them with
# logic that congests their mouths. A soft blockage keeps global placement out, and still lets
# the address registers and hold buffers that need the pins be legalized there.
proc channel_blockage {x0 y0 x1 y1} {
    global dbu
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
foreach window {0 1 2 3} {
    set even [[dict get $windows $window even] getBBox]
    set odd [[dict get $windows $window odd] getBBox]
    channel_blockage [expr {[$even xMax] / double($dbu)}] $band_y [expr {[$odd xMin] / double($dbu)}] $core_y1
}
set west [$west_macro getBBox]
set east [$east_macro getBBox]
channel_blockage [expr {[$west xMax] / double($dbu)}] $core_y0 [expr {[$east xMin] / double($dbu)}] \
    [expr {[$east yMax] / double($dbu)}]

# REGISTER FILE REGION
# The register file's instances and every cell whose loads all lie among them (write selects, read
# multiplexers, entry decode) form one fenced group beside the SAD lanes, under the F2 channel.
set members {}
foreach inst [$block getInsts] {
    if {[regexp $register_file_regexp [$inst getName]]} { dict set members $inst 1 }
}
set entries [dict size $members]
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[dict exists $members $inst] || [[$inst getMaster] isBlock]} continue
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} { set outside 1 }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {![dict exists $members [$load getInst]]} { set outside 1 }
            }
        }
        if {$loads && !$outside} {
            dict set members $inst 1
            set changed 1
        }
    }
}
set member_area 0.0
foreach inst [dict keys $members] {
    set master [$inst getMaster]
    if {[dict exists $scan_flops [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
    }
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Flops count at the size of their scan twins. The region is centred where the F1 and F2 pairs
# meet, beside the SAD lanes that read both windows, and midway up the logic below the band.
set region_area [expr {$member_area / $region_density}]
set region_height [expr {ceil(sqrt($region_area / $region_aspect) / $row_height) * $row_height}]
set region_width [expr {ceil($region_area / $region_height / $site_width) * $site_width}]
set f1_odd [[dict get $windows 1 odd] getBBox]
set f2_even [[dict get $windows 2 even] getBBox]
set region_x [expr {([$f1_odd xMax] + [$f2_even xMin]) / 2.0 / $dbu}]
set region_y [expr {($core_y0 + $band_y - $macro_halo) / 2.0}]
set region_x0 [expr {round(($region_x - $region_width / 2 - $core_x0) / $site_width) * $site_width + $core_x0}]
set region_y0 [expr {round(($region_y - $region_height / 2 - $core_y0) / $row_height) * $row_height + $core_y0}]
set region [odb::dbRegion_create $block register_file]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] [expr {round($region_y0 * $dbu)}] \
    [expr {round(($region_x0 + $region_width) * $dbu)}] [expr {round(($region_y0 + $region_height) * $dbu)}]
set group [odb::dbGroup_create $region register_file]
foreach inst [dict keys $members] { $group addInst $inst }
puts [format "register file region: %d instances (%d of the file's own), %.1f um2 of cells, %.2f x %.2f um at (%.2f, %.2f), %.1f%% of the core" \
    [dict size $members] $entries $member_area $region_width $region_height $region_x0 $region_y0 \
    [expr {100 * $region_width * $region_height / ($core_width * $core_height)}]]

# SAD LANES REGION
# The three lanes read the windows of both pairs and feed the register file's writes. Left to
# global placement they drifted 11 um west of the register file's region in release 4.0's netlist,
# so they get a fence of their own against the region's west edge, of the same height.
set lane_area 0.0
foreach inst [$block getInsts] {
    if {![regexp $lane_regexp [$inst getName]]} continue
    set master [$inst getMaster]
    if {[dict exists $scan_flops [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
    }
    set lane_area [expr {$lane_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set lane_width [expr {ceil($lane_area / $lane_density / $region_height / $site_width) * $site_width}]
set lane_x0 [expr {$region_x0 - $lane_width}]
set lanes [odb::dbRegion_create $block sad_lanes]
$lanes setRegionType EXCLUSIVE
odb::dbBox_create $lanes [expr {round($lane_x0 * $dbu)}] [expr {round($region_y0 * $dbu)}] \
    [expr {round($region_x0 * $dbu)}] [expr {round(($region_y0 + $region_height) * $dbu)}]
set lane_group [odb::dbGroup_create $lanes sad_lanes]
set lane_count 0
foreach inst [$block getInsts] {
    if {[regexp $lane_regexp [$inst getName]]} {
        $lane_group addInst $inst
        incr lane_count
    }
}
puts [format "SAD lanes region: %d instances, %.1f um2 of cells, %.2f x %.2f um at (%.2f, %.2f)" \
    $lane_count $lane_area $lane_width $region_height $lane_x0 $region_y0]

# TAPS
# tapcell leaves rows under 14 um beside a macro without taps. Every such row piece in a
# channel gets taps here, one at its start and one every twice the reach.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set has_tap 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= $row_x0 && $x < $row_x1} { set has_tap 1 }
        }
    }
    if {$has_tap} continue
    set step [expr {round(2 * $tap_reach * $dbu)}]
    for {set x $row_x0} {$x < $row_x1} {incr x $step} {
        set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
    }
}
puts "taps added in channel rows: $added"

# PINS
# Every signal pin keeps release 1.1's layer, place and shape, so the top's routing stays.
set placed 0
foreach shape $pin_shapes {
    lassign $shape name direction use layer x0 y0 x1 y1
    if {$use ne "SIGNAL"} continue
    if {[llength [get_ports -quiet $name]] == 0} { error "abstract pin $name is not a port of the netlist" }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
if {$placed != [llength [get_ports *]]} { error "$placed pins placed from the abstract, [llength [get_ports *]] ports" }
puts "pins placed from the abstract: $placed"

write_db $pnr_dir/1_floorplan.odb
report_stage 1_floorplan
