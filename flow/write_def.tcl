source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(ODB)
write_def $::env(DEF)
