source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
load_design $pnr_dir/12_final.odb [list $corner]

# TIMING MODEL
# The extracted wires go through a SPEF file, which is also a view.
set spef $views/cheddar_occ_$corner.spef
time_with_tree [list extract_spef $spef]
write_timing_model -corner $corner -library_name cheddar_occ_$corner $views/cheddar_occ_$corner.lib

# LAYOUT VIEWS
# The slow corner's session also writes the abstract, the netlist and the constraints as timed.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/cheddar_occ.lef
    write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $views/cheddar_occ.v
    write_sdc -map_hpins $views/cheddar_occ.sdc
}
