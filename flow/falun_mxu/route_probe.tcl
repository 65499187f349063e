# ROUTE PROBE
# Global routing and the detailed router's first two passes on the placed top (TOP_PROBE_STAGE
# 3_place) or on its clock tree (4_cts), without the repair of the routing stage, to read where the detailed router meets its violations before a full run is spent
# on it. The layer settings come with the database from the floorplan. The violation report is
# summarised by scripts/drc_summary.py (make top-route-probe).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_PROBE_STAGE).odb $::env(TOP_PROBE_STAGE).sdc

set probe_dir $::env(TOP_PROBE_DIR)
file mkdir $probe_dir
pin_access
global_route -congestion_report_file $probe_dir/congestion.rpt -congestion_iterations 30 -verbose
detailed_route -output_drc $probe_dir/drc_pass1.rpt -droute_end_iter 1 -verbose 1
