# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views, scaled as in the functional mode
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set sram_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "flow"}]
switch $sram_role {
  slow    { set sram_derate {0.90 1.52} }
  fast    { set sram_derate {0.68 1.10} }
  typical { set sram_derate {0.90 1.10} }
  default { set sram_derate {0.68 1.52} }
}
set_timing_derate -early [lindex $sram_derate 0] -cell_delay $sram_cells
set_timing_derate -late [lindex $sram_derate 1] -cell_delay $sram_cells

# TEST
# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: SRAM enables held off
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
# The top's wire to each input is a lumped load on the driver, which gives
# the slowest slew that the views let the top deliver. Outputs are closed for
# the heaviest load that the views allow. Both are derived in the plan.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load -max 14.0 $data_inputs
set_load -min 5.0 [all_outputs]
set_load -max 40.0 [all_outputs]

# PORT BUDGETS
# The same 40% outside share as in the functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# reset from the cluster's synchroniser
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# fill
set fill_inputs [get_ports {fill_valid fill_kind[*] fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -max $budget $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max $budget [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# drain
set drain_outputs [get_ports {drain_valid drain_data[*] drain_row[*] drain_last}]
set_output_delay {*}$outside -max $budget $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs
set_input_delay {*}$outside -max $budget [get_ports drain_credit]
set_input_delay {*}$outside -min 0 [get_ports drain_credit]

# configuration
set cfg_inputs [get_ports cfg_*]
set_input_delay {*}$outside -max $budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs

# status and errors
set status_outputs [get_ports {stat_* err_*}]
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# test
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
