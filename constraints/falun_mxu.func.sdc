# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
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
# The implementation flow sets FALUN_TEST_PORTS_FREE and leaves both pins free, so that their
# nets are buffered and the shift paths get hold repair.
if {![info exists ::env(FALUN_TEST_PORTS_FREE)]} {
  # Functional operation: scan shift is off and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation: the reset synchronisers are in use and the SRAM enables act normally.
  set_case_analysis 0 [get_ports test_mode]
}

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

# FABRIC PORTS
set fabric_inputs [get_ports -filter "direction == input" {fill_* drain_*}]
set fabric_outputs [get_ports -filter "direction == output" {fill_* drain_*}]

set_input_delay {*}$at_clk -max 625 $fabric_inputs
set_input_delay {*}$at_clk -min 0 $fabric_inputs
set_output_delay {*}$at_clk -max 560 $fabric_outputs
set_output_delay {*}$at_clk -min 0 $fabric_outputs

# FAULT OUTPUTS
set_output_delay {*}$at_clk -max 625 [get_ports fault_*]
set_output_delay {*}$at_clk -min 0 [get_ports fault_*]

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay {*}$at_pclk -max 4000 $apb_inputs
set_input_delay {*}$at_pclk -min 0 $apb_inputs
set_output_delay {*}$at_pclk -max 4000 $apb_outputs
set_output_delay {*}$at_pclk -min 0 $apb_outputs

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

# The scan ports carry the shift budget of 2500 ps, which is met at the shift period only. With
# scan_en at 0 no flop takes its scan input and nothing samples a scan output, so their setup is
# left to the shift mode. The hold checks stay, since the tester may drive the pins at any time.
set_false_path -setup -from [get_ports {scan_in[*] tile_scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*] tile_scan_out[*]}]

# RESETS
# rst_n and presetn are asynchronous at the pins and reach only two-stage synchronisers while
# test_mode is 0. One clk period, the shorter cycle, bounds the pin-to-synchroniser delay, and an
# asynchronous pin has no hold relation to either clock.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK-DOMAIN CROSSING
# clk and pclk are asynchronous. Every crossing is a toggle handshake whose data is held until the
# toggle has passed a two-stage synchroniser, so data that settles within one clk period is stable
# when it is sampled. The bound keeps that true at any phase; hold has no meaning across the crossing.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
