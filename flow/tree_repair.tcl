source [file dirname [info script]]/common.tcl
load_design $pnr_dir/7_clock_tree.odb
set_dont_use $dont_use
time_with_tree {estimate_parasitics -placement}

# SHIFT ENABLE OF THE HCLK REGISTERS
# scan_en counts from the mean clk arrival, some 170 ps after the hclk registers are clocked, so
# at their SE pins it has about 95 ps from the port where the clk registers have 350. They take it
# through a branch of their own from the port, ahead of the repairs, so that the repairs of the
# large clk tree do not set the depth of theirs. The spare hclk flops take it through their
# clusters' own buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]
set branch_loads {}
set sum_x 0
set sum_y 0
foreach pin [all_registers -clock [get_clocks hclk] -cells] {
    set inst [$block findInst [get_full_name $pin]]
    if {$inst eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set load [$inst findITerm SE]
    if {[$inst isDoNotTouch]} {
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set load [[$iterm getInst] findITerm A] }
        }
    }
    if {[lsearch -exact $branch_loads $load] >= 0} continue
    lappend branch_loads $load
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set branch_buffer [odb::dbInst_create $block [$db findMaster $shift_enable_buffer] shift_enable_hclk_buffer]
$branch_buffer setLocation [expr {$sum_x / [llength $branch_loads]}] [expr {$sum_y / [llength $branch_loads]}]
$branch_buffer setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block shift_enable_hclk]
[$branch_buffer findITerm A] connect $port_net
[$branch_buffer findITerm Y] connect $branch_net
foreach load $branch_loads {
    $load disconnect
    $load connect $branch_net
}
global_connect
detailed_placement
puts "shift enable: [llength $branch_loads] hclk loads on a branch of their own"
time_with_tree {estimate_parasitics -placement}

# SETUP AND HOLD
# Setup is repaired at SS and hold at FF, both corners loaded. The hold margin covers the SRAM
# inputs' 50 ps of hold and the flat view of the block at the top.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_region
detailed_placement
check_placement -verbose
check_spares $pnr_dir/spare_cells.txt

write_db $pnr_dir/8_tree_repair.odb
report_stage 8_tree_repair 1
report_clock_tree 8_tree_repair
