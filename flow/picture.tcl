source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# The supply straps and pins would cover the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution $::env(RESOLUTION) -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} $::env(PICTURE)
