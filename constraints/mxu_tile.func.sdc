# CLOCK
set period 1250
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only. They are scaled by the RVT library's own
# corner ratios (cell_rise and cell_fall of INVx1, BUFx2, NAND2xp5 and NAND2x1
# at the middle of their tables): SS/TT from 1.31 to 1.444, FF/TT from 0.72 to
# 0.78, with the 5% OCV on top. Early derates stay at 0.90 or below and late
# ones at 1.10 or above, so the scaling never helps a check. A flow session
# holds both corners at once, so it takes the fast corner's early and the
# slow corner's late value.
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
# Sign-off holds the test inputs in their functional state. The flow leaves
# them free, so that the scan paths stitched after placement are timed at the
# functional period and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: no shift and no test bypass
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: SRAM enables follow the logic
  set_case_analysis 0 [get_ports test_mode]
}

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
# Every tile port is registered inside the tile, and the cluster drives and
# samples it from a register on the spine. The outside share is 40% of the
# period: the spine register's clock to output at SS (about 80 ps), up to
# about 200 um of buffered spine wire to the tile edge (about 300 ps) and
# 30 ps of skew between spine and tile registers, with some margin. The
# tile keeps 60% for its pin to register and register to pin paths. The
# minimum is 0, since a spine register may sit at the tile's edge.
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
