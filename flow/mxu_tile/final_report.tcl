# SLACK AT EACH CORNER
# The stock report has read the SPEF once. Read it for each corner, then
# report setup and hold at both, with the worst paths in a file of their own.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
set channel [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set line [format "%s %s worst slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui $slack]]
    puts $line
    puts $channel $line
  }
}
puts $channel [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $channel

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report
report_clock_skew -digits 1 >> $report
puts "paths in $report"
