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

# SCAN PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2500 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
# The tester drives the chains at a tenth of the core clock and gives each port half of its
# period. The chain ports are bounded to that, with no hold check, since no port budget is
# set for them.
set chain_in [get_ports {scan_in[*]}]
set chain_out [get_ports {scan_out[*]}]
set_max_delay 5000 -ignore_clock_latency -from $chain_in
set_false_path -hold -from $chain_in
set_max_delay 5000 -ignore_clock_latency -to $chain_out
set_false_path -hold -to $chain_out

# FUNCTIONAL PORTS
# Shifting loads every flop from its scan input, so the functional ports carry nothing that is
# captured. They keep a bound of half the tester period in place of a budget, and no hold check.
set functional_in [get_ports {fill_valid fill_data[*] vec_valid vec_data[*] res_ready hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_out [get_ports {fill_ready vec_ready res_valid res_data[*] hreadyout hrdata[*] hresp}]
set_max_delay 5000 -ignore_clock_latency -from $functional_in
set_false_path -hold -from $functional_in
set_max_delay 5000 -ignore_clock_latency -to $functional_out
set_false_path -hold -to $functional_out

# RESET
# rst_n reaches the reset of every flop through the test-mode bypass. It is held inactive while
# shifting, so it gets a bound of half the tester period and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# Data between clk and hclk is not captured while shifting, and each chain stays in its own
# domain. The paths keep a bound of half the tester period and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
