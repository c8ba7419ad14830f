# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib]
set site asap7sc7p5t
set threads 8

# FLOORPLAN
# The die and every signal pin come from release 1.1's abstract. Utilisation, aspect and pin sides
# are the plan's, which the floorplan check holds the layout to.
set abstract_pins flow/abstract_pins.txt
set core_utilisation 0.53
set core_aspect 1.3                    ;# width over height
set core_margin 2.16                   ;# die edge to core on every side, um
set window_channel_least 5.0           ;# below this the core is widened, um
set row_store_channel 7.2
set macro_halo 1.0                     ;# rows kept clear around each macro, um
set window_regexp {window[^0-9]*([0-3]).*u_(even|odd)}
set row_store_regexp {row_store.*u_(low|high)}
set row_store_order {low high}         ;# west to east
set register_file_regexp {^u_cand_rf\.}
set region_density 0.5                 ;# register file cells over the region's area
set region_aspect 1.5                  ;# width over height
set lane_regexp {^u_lane_(bi|ea|la)\.}
set lane_density 0.5                   ;# SAD lane cells over their region's area

# PINS
set pin_layers {M4 M5}
set pin_sides {
    top    {fill_*}
    right  {vec_* res_*}
    left   {h*}
    bottom {scan_*}
}
set corner_pins {clk rst_n}            ;# south edge, at the west end
set corner_pin_span 6.0

# POWER
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 12                       ;# most distance from a cell to its tap in a channel row, um

# ROUTING
set signal_layers M2-M7
set clock_layers M6-M7                 ;# clock nets that reach no register: the trunk and upper tree
set layer_adjustment 0.20              ;# global routing capacity held back on every layer
set antenna_margin 10                  ;# percent below the allowed ratios
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CLOCK TREE
set clock_wire_layer M5                ;# estimate of clock wires
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 40.0                    ;# most trunk wire between two buffers, um
set trunk_width 0.16                   ;# um on M6 and M7
set trunk_spacing 0.072
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_max_skew 40                   ;# ps
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_gate_level 1                 ;# tree levels above the nearest leaf's input net

# TIMING REPAIR
# The routed layout keeps some 3 ps above the leakage recovery's 25 ps guard on every endpoint,
# since swapped flops move the mean clock arrival that the port delays count from.
set setup_margin 30                    ;# ps, for routing
set hold_margin 10                     ;# ps after the tree, for the block's place in flat timing
set hold_margin_routed 5               ;# ps on global and detailed routes, so that near ends stay
set setup_target 28                    ;# ps on extracted wires, which end an ECO round
set hold_target 0
set eco_rounds 3

# PLACEMENT
set place_density 0.62
# Plain flops would undo the scan swap, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL*}

# SPARE CELLS
# Every site of the standard-cell rows lies within the reach of a complete cluster, measured to
# the edge of the cluster's bounding box. Each kind of the table is a name, an LVT cell and its
# count in a plain cluster and in an interface cluster. A cluster within the reach of a register on
# hclk is an interface cluster, and every register on hclk lies within the reach of
# spare_hclk_cover of them, so that a change there still leaves a whole one. The crossing's
# registers on clk have spare_crossing_cover complete clusters of either kind within the reach,
# which the row cover gives and the spare check holds.
set spare_reach 30.0                   ;# um, Manhattan
set spare_rows 4                       ;# rows of a plain cluster
set spare_interface_rows 6             ;# rows of an interface cluster
set spare_hclk_cover 3
set spare_crossing_registers {u_cfg_cdc.*}
set spare_crossing_cover 2
set spare_cells {
    dff_clk   SDFHx1_ASAP7_75t_L   3  3
    dff_hclk  SDFHx1_ASAP7_75t_L   0  4
    inv       INVx1_ASAP7_75t_L    4  7
    buf       BUFx2_ASAP7_75t_L    2  2
    buf4      BUFx4f_ASAP7_75t_L   1  1
    nand2     NAND2x1_ASAP7_75t_L  2  3
    nor2      NOR2x1_ASAP7_75t_L   2  3
    and2      AND2x2_ASAP7_75t_L   1  1
    or2       OR2x2_ASAP7_75t_L    1  1
    aoi21     AOI21x1_ASAP7_75t_L  1  1
    oai21     OAI21x1_ASAP7_75t_L  1  1
    aoi22     AOI22x1_ASAP7_75t_L  1  2
    oai22     OAI22x1_ASAP7_75t_L  2  3
    xor2      XOR2x1_ASAP7_75t_L   1  1
    tielo     TIELOx1_ASAP7_75t_L  1  1
    tiehi     TIEHIx1_ASAP7_75t_L  1  1
}
set spare_hclk_kind dff_hclk
set spare_enable_buffer BUFx2_ASAP7_75t_L  ;# scan_en into each cluster's flops
set shift_enable_buffer BUFx16f_ASAP7_75t_L ;# scan_en into the hclk registers' branch

# SCAN
set scan_flops {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chains {clk {0 1 2 3 4 5 6} hclk {7}}   ;# scan_in and scan_out bits of each domain
set sync_first_stages {{\.meta[^a-z_]} {reset_sync\.stage\\?\[0}}   ;# regular expressions
