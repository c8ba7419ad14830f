source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# The supply straps would cover the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
