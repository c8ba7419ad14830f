source [file dirname [info script]]/common.tcl
load_design $pnr_dir/2_power.odb

# SCAN FLOPS
# Each flop takes the scan twin of its size under the same name and group, with its enable on
# scan_en. The scan inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] $name]
    if {$group ne "NULL"} { $group addInst $flop }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops swapped: $swapped"

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left flops have no scan twin" }

global_connect
write_db $pnr_dir/3_scan_swap.odb
report_stage 3_scan_swap
