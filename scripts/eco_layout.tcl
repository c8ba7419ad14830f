source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES OF ONE CORNER
# The leakage ECO swaps cells, flops included, between the LVT, SLVT and RVT flavours, so every
# flavour is read. The kit holds SIMPLE_RVT_FF under two dates with equal content, and only the
# older is read.
set corner_tag [string toupper $::env(CORNER)]
set rvt_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $rvt_lef] $macro_lefs] { read_lef $lef }
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach lib $macro_libs { read_liberty $lib }

# DESIGN
read_db $::env(ODB)

# The sign-off reading of a mode: clocks propagated, extracted wires, and the mode's constraints
# with their case analysis as written, scan_en included. The port delays count from the built tree.
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
