# TIMING ECO ON THE ROUTED TOP
# Repairs setup and hold on the routed and extracted top, then routes only the
# nets whose cells were added, resized or moved. Reads the base variant's final
# database and SPEF (copied in by mk/top.mk as 6_eco_in.*) and writes
# 6_1_fill.odb of the eco variant, from which the flow's own final report and
# GDS steps follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SNAPSHOT
proc placement_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

remove_fillers
set before [placement_snapshot $block]

# GLOBAL ROUTE
# The routed database keeps no global route, and the router's database
# callbacks crash on the resizer's first change without one (signal 11 in
# GlobalRouter::addDirtyNet). A fresh global route gives every net guides,
# and the detailed wires stay as they are.
global_route -congestion_iterations 30
global_route -start_incremental

# PARASITICS
# The flow's SPEF, once for each corner, over a placement estimate for the
# nets that the repair changes.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup by sizing, Vt and pin swaps only: the moves that buffer or unbuffer
# estimate their nets from the global route, and on this database that route
# misses a pin of some nets (RSZ-0074, or signal 11 in
# GlobalRouter::getPinGridPositions). Hold repair then adds delay cells,
# keeping setup.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PLACEMENT
# Only new and resized cells move: the rest are locked around the legaliser.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# Every net of a cell that is new, resized or moved loses its wires and is
# routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
