source [file dirname [info script]]/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(PNR_DIR)/11_eco.odb
check_spares $::env(PNR_DIR)/spare_cells.txt

# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $::env(PNR_DIR)/12_final.odb
write_def $::env(PNR_DIR)/12_final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $::env(PNR_DIR)/12_final.v
