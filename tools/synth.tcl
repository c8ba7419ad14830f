# Arguments: output folder, candidate entries, RTL files.
lassign $argv out entries
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT first, since the first library sets the units and gives the flops. SLVT adds only
# combinational cells, and the SRAM's view comes last because it is in ns.
foreach group {AO_LVT INVBUF_LVT OA_LVT SIMPLE_LVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_2*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO_SLVT INVBUF_SLVT OA_SLVT SIMPLE_SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_2*.lib.gz]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef

# DFFHQx4 has no scan twin, and the scan flops and latches are placed by the scan step or never.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A build with every module kept counts cells by unit. Its netlist is for counting only.
if {[info exists ::env(KEEP_HIERARCHY)]} { set_keep_hierarchy -all }

# An entry count given here overrides the RTL's, for counting cells at another size.
if {$entries ne ""} {
    read_rtl -top cheddar_occ -parameter CAND_ENTRIES=$entries {*}$sources
} else {
    read_rtl -top cheddar_occ {*}$sources
}
read_sdc -read_dir /opt/signoff $::env(SDC)

# SLVT is priced so that only paths that need it take it.
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/cheddar_occ.v
