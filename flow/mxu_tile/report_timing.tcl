# TIMING OF A STAGE
# Setup at the slow corner and hold at the fast corner, with placement
# parasitics, for the database in TILE_REPORT_ODB.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/[file rootname $::env(TILE_REPORT_ODB)]_timing.rpt

puts "worst setup slack, worst hold slack and setup TNS over both corners"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

puts "worst setup path end at the slow corner and hold path end at the fast corner"
report_checks -path_delay max -corner slow -format end -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 1 -digits 1

report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $report
puts "paths in $report"
