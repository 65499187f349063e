# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset synchronisers are bypassed and the SRAM enables are held off.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk pclk}]
set data_inputs [get_ports -filter "direction == input" {fill_* drain_* apb_* rst_n presetn scan_* tile_scan_* test_mode}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# SCAN PORTS
# Chain 3 runs on pclk and the others, with every tile chain, on clk.
set scan_inputs_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] tile_scan_in[*]}]
set scan_outputs_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] tile_scan_out[*]}]

set_input_delay {*}$at_clk -max 2500 $scan_inputs_clk
set_input_delay {*}$at_clk -min 0 $scan_inputs_clk
set_output_delay {*}$at_clk -max 2500 $scan_outputs_clk
set_output_delay {*}$at_clk -min 0 $scan_outputs_clk

set_input_delay {*}$at_pclk -max 2500 [get_ports {scan_in[3]}]
set_input_delay {*}$at_pclk -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$at_pclk -max 2500 [get_ports {scan_out[3]}]
set_output_delay {*}$at_pclk -min 0 [get_ports {scan_out[3]}]

# FABRIC, FAULT AND APB PORTS
# The functional budgets stay, so that the ports keep their hold checks while the chains shift.
set fabric_inputs [get_ports -filter "direction == input" {fill_* drain_*}]
set fabric_outputs [get_ports -filter "direction == output" {fill_* drain_*}]

set_input_delay {*}$at_clk -max 625 $fabric_inputs
set_input_delay {*}$at_clk -min 0 $fabric_inputs
set_output_delay {*}$at_clk -max 560 $fabric_outputs
set_output_delay {*}$at_clk -min 0 $fabric_outputs

set_output_delay {*}$at_clk -max 625 [get_ports fault_*]
set_output_delay {*}$at_clk -min 0 [get_ports fault_*]

set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay {*}$at_pclk -max 4000 $apb_inputs
set_input_delay {*}$at_pclk -min 0 $apb_inputs
set_output_delay {*}$at_pclk -max 4000 $apb_outputs
set_output_delay {*}$at_pclk -min 0 $apb_outputs

# RESETS
# With test_mode at 1 the synchronisers are bypassed and rst_n and presetn reach the registers'
# synchronous resets directly. The tester holds them steady while the chains shift, so they stay
# asynchronous inputs, bounded by one shift period and without a hold relation to either clock.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK-DOMAIN CROSSING
# clk and pclk stay asynchronous in shift, and no chain crosses between them. Functional crossing
# paths keep the bound of one clk period that the toggle handshake needs, and no hold relation.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
