foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

report_checks -path_delay max -sort_by_slack -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3

# PORT PATHS THROUGH THE SRAMS
set macros [get_cells -filter "ref_name == $::env(MACRO)" *]
set data_in {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![sta::is_clock $pin]} { lappend data_in $pin }
}
set into [llength [find_timing_paths -from [all_inputs] -to $data_in -unconstrained -group_path_count 1000]]
set out_of [llength [find_timing_paths -from $macros -to [all_outputs] -unconstrained -group_path_count 1000]]
puts "VIEW port paths into $::env(MACRO) $into, out of $::env(MACRO) $out_of"
