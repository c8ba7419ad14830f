source [file dirname [info script]]/../flow/common.tcl

# The release flow reads only LVT and SLVT. A layout with RVT cells needs their LEF, read after
# the database since the database brings its own libraries, and every flavour's Liberty, flops
# included, at each corner.
proc load_all_flavours {odb {corners {ss ff}}} {
    global tech_lef cell_lefs macro_lefs macro_libs lib_dir lef_dir platform_dir
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach vt {LVT SLVT RVT} {
            foreach group {AO INVBUF OA SIMPLE} {
                # SIMPLE RVT at FF comes in two equal releases; the older one is read.
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach lib $macro_libs { read_liberty -corner $corner [corner_copy $lib $corner] }
    }
    read_db $odb
    read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
    read_constraints
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
