source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef] $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# Only the nets of the change keep their wires, so that the patch's runs show over the cells.
set in [open $::env(NETS)]
set keep [dict create]
foreach name [split [read $in] \n] {
    if {$name ne ""} { dict set keep $name 1 }
}
close $in
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    } elseif {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -resolution $::env(RESOLUTION) -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} $::env(PICTURE)
