source [file dirname [info script]]/settings.tcl
set pnr_dir $::env(PNR_DIR)
set_thread_count $threads

# The SRAM has one typical view for both corners, and a library name can serve only one, so
# each corner reads a renamed copy.
proc corner_copy {lib corner} {
    global pnr_dir
    set name [file rootname [file tail $lib]]
    file mkdir $pnr_dir/lib
    set copy $pnr_dir/lib/${name}_$corner.lib
    set in [open $lib]
    set text [read $in]
    close $in
    regsub "library *\\( *$name *\\)" $text "library (${name}_$corner)" text
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

# The shift enable stays free in layout, so that it gets a buffer tree and the shift paths from
# each flop to the next scan input get hold repair. Sign-off holds it in each mode.
proc read_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
}

# Every stage reads the libraries of both corners, the design and the functional constraints.
proc load_design {{odb ""}} {
    global tech_lef cell_lefs macro_lefs macro_libs lib_dir platform_dir
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        # Flops and clock gates stay LVT, so only the combinational SLVT libraries are read.
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
            }
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
        foreach lib $macro_libs { read_liberty -corner $corner [corner_copy $lib $corner] }
    }

    if {$odb eq ""} {
        read_verilog $::env(NETLIST)
        link_design cheddar_occ
    } else {
        read_db $odb
    }
    read_constraints
    source $platform_dir/setRC.tcl
    if {$odb ne ""} { set_routing_layers -signal $::signal_layers -clock $::clock_layers }
}

# Reports of a stage: setup at SS, hold at FF, area and, once placed, routing overflow.
proc report_stage {name {placed 0}} {
    global pnr_dir
    set out $pnr_dir/reports/$name
    file mkdir $out
    if {$placed} { estimate_parasitics -placement }

    report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/setup_ss.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/hold_ff.rpt

    set wns [sta::worst_slack -max -scene ss]
    set tns [sta::total_negative_slack -max -scene ss]
    set hold [sta::worst_slack -min -scene ff]
    set summary [open $out/summary.txt w]
    puts $summary [format "setup_wns_ss_ps %.1f" $wns]
    puts $summary [format "setup_tns_ss_ps %.1f" $tns]
    puts $summary [format "hold_wns_ff_ps %.1f" $hold]
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    puts $summary "cells $cells"
    puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    close $summary
    report_design_area >> $out/summary.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

    if {$placed} {
        file delete $out/congestion.rpt
        set_global_routing_layer_adjustment $::signal_layers 0.25
        global_route -allow_congestion -congestion_report_file $out/congestion.rpt
        set edges 0
        set overflow 0
        if {[file exists $out/congestion.rpt]} {
            set report [open $out/congestion.rpt]
            foreach line [split [read $report] \n] {
                if {[regexp {congestion:(\d+)} $line -> over]} {
                    incr edges
                    incr overflow $over
                }
            }
            close $report
        }
        set summary [open $out/summary.txt a]
        puts $summary "overflow_tracks $overflow"
        puts $summary "overflow_gcell_edges $edges"
        close $summary
    }
}
