# CLOCKS
# Times are in ps and loads in fF, the units of the cell libraries. The layout is built for the
# 1.25 GHz grade. The 1.12 GHz sign-off sets CLK_PERIOD in the environment.
set clk_period 800
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its arcs carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST PINS
# Functional mode holds the shift enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode off keeps the reset synchronizer in the rst_n path.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE PORTS ON CLK
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set fill_in [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -max 490 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 400 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

set vec_in [get_ports {vec_valid vec_data[*] res_ready}]
set_input_delay {*}$core -max 360 $vec_in
set_input_delay {*}$core -min 0 $vec_in
set stream_out [get_ports {vec_ready res_valid res_data[*]}]
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# AHB-LITE ON HCLK
set fabric [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set ahb_out [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# SCAN PORTS
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# scan_in reaches only scan inputs, which scan_en = 0 deselects here. It keeps a bound of one
# core period in place of a budget, and no hold check.
set chain_in [get_ports {scan_in[*]}]
set_max_delay $clk_period -ignore_clock_latency -from $chain_in
set_false_path -hold -from $chain_in
# scan_out is driven by the last flop of its chain, which toggles with functional data here. The
# top reads it only in shift mode, where it is timed at the tester budget, so in this mode it
# keeps a bound of one core period and no hold check.
set chain_out [get_ports {scan_out[*]}]
set_max_delay $clk_period -ignore_clock_latency -to $chain_out
set_false_path -hold -to $chain_out

# RESET
# rst_n is asynchronous at the pin and only enters the two-flop synchronizer, so it gets a
# bound of one core period in place of an input delay, and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The register set and status cross between clk and hclk by request and acknowledge. The held
# word is stable for several cycles of either clock, so each bit is bounded to one core period
# to keep the bits together, and hold does not apply.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
