# REPAIR AT GLOBAL ROUTE
# The stock repair here runs repair_timing for hold, which stalls at this
# size (see hold_pad.tcl), so it is skipped (SKIP_INCREMENTAL_REPAIR). Here
# setup is repaired as usual and hold by padding. Each round of changes is
# legalised and routed again.
source [file join [file dirname [info script]] hold_pad.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
tile_clock_slew_repair $::env(TILE_CLOCK_SLEW_SS) 4 -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
pad_hold $::env(HOLD_SLACK_MARGIN) 4 -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_grt_corners.rpt
set channel [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    set line [format "%s %s worst slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    puts $line
    puts $channel $line
  }
}
puts $channel [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $channel
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
puts "paths in $report"
