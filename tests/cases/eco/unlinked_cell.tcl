source [file dirname [info script]]/../../../scripts/eco_layout.tcl

# The kit's SRAM flavour has layouts of every logic cell but Liberty files only of its flops, so
# its inverter is a master with the same pins that no timing library describes.
read_lef $lef_dir/asap7sc7p5t_28_SRAM_1x_220121a.lef
set twin [[ord::get_db] findMaster INVx1_ASAP7_75t_SRAM]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "INVx1_ASAP7_75t_L"} continue
    $inst swapMaster $twin
    puts "swapped [$inst getName] from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SRAM"
    break
}
write_db $::env(OUT)
