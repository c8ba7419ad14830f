# CLOCKS
# Times are in ps and loads in fF, the units of the cell libraries.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Shift mode holds the shift enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes rst_n around the reset synchronizer, so the tester controls every reset.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# TESTER PORTS ON CLK AND HCLK
# Each chain's ports take the tester's own budget, counted from the mean clock arrival with the
# tree's whole insertion allowed for, so that hold is checked at the chain's first and last flop.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 6000 $core_chain_in
set_input_delay {*}$core -min 3650 $core_chain_in
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 2350 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out

set_input_delay {*}$fabric -max 6000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 3650 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2350 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# The test pins reach both domains, so they take the budget on both clocks.
set test_pins [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 6000 $test_pins
set_input_delay {*}$core -min 3650 $test_pins
set_input_delay {*}$fabric -max 6000 -add_delay $test_pins
set_input_delay {*}$fabric -min 3650 -add_delay $test_pins

# FUNCTIONAL OUTPUTS
# Flops launch these on every shift edge, so they keep their functional budgets.
set_output_delay {*}$core -max 400 [get_ports {fill_ready vec_ready res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fill_ready vec_ready res_valid res_data[*]}]
set ahb_out [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# FUNCTIONAL INPUTS AND RESET
# scan_en = 1 selects the scan input of every flop, and these inputs reach nothing but D pins
# (rst_n through the test-mode bypass), so no path from them is captured while shifting. They keep
# a bound of half the tester period in place of a budget, and no hold check.
set functional_in [get_ports {fill_valid fill_data[*] vec_valid vec_data[*] res_ready rst_n hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_max_delay 5000 -ignore_clock_latency -from $functional_in
set_false_path -hold -from $functional_in

# CROSSINGS
# Paths between clk and hclk end only on D pins, which scan_en = 1 deselects, and each chain
# stays in its own domain. The paths keep a bound of half the tester period and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
