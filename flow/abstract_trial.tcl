source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
set work $::env(WORK)
file mkdir $work
read_lef $tech_lef
read_lef $::env(ABSTRACT)

# TOP LEVEL
# The block sits 8.64 um inside the top's die on every side. That is a whole number of pitches on
# every layer's track grid, so the block's pins stay on the top's tracks.
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip route_trial]
set dbu [[$db getTech] getDbUnitsPerMicron]
$top setDefUnits $dbu
set master [$db findMaster cheddar_occ]
set margin [expr {round(8.64 * $dbu)}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
$top setDieArea [odb::new_Rect 0 0 $width $height]
set inst [odb::dbInst_create $top $master block]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# PINS
# Every signal pin of the block gets a net and a top-level pin of the same size on the same edge
# and track, at the top's die edge.
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set net [odb::dbNet_create $top $name]
    [$inst findITerm $name] connect $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]

    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x0 [expr {[$box xMin] + $margin}]
    set y0 [expr {[$box yMin] + $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {[$box yMax] == [$master getHeight]} {
        set outer [list $x0 [expr {$height - ($y1 - $y0)}] $x1 $height]
    } elseif {[$box yMin] == 0} {
        set outer [list $x0 0 $x1 [expr {$y1 - $y0}]]
    } elseif {[$box xMin] == 0} {
        set outer [list 0 $y0 [expr {$x1 - $x0}] $y1]
    } else {
        set outer [list [expr {$width - ($x1 - $x0)}] $y0 $width $y1]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$box getTechLayer] {*}$outer
    $bpin setPlacementStatus PLACED
}

# ROUTE
# A router that stops, at global routing or at pin access, is reported and the routes so far
# are written all the same.
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
if {[catch {
    global_route -allow_congestion
    detailed_route -output_drc $work/route_drc.rpt -verbose 1
} message]} {
    puts "TRIAL STOPPED $message"
}
write_def $work/route_trial.def
