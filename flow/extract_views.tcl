source [file dirname [info script]]/settings.tcl

# The layout tool's extraction gave 9.7% more wire capacitance than sign-off's on the ECO's
# layout, so the hand-off parasitics come from OpenROAD's own extraction, with the rules that
# sign-off uses, on the routed DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef] $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
