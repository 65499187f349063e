# SHARED BY THE TOP'S ECO STAGES (eco.tcl, eco_route.tcl)

# PARASITICS
# The global router watches the database for changed cells, and with no global route in memory the
# first change crashes in GlobalRouter::addDirtyNet (signal 11, seen on run top-route-8deb7de, with
# and without a placement estimate). A fresh global route gives it one; it routes nothing here, and
# the detailed wires stay as they are. The resizer's own estimate comes from the placement, and the
# SPEF gives every routed net its extracted parasitics at each corner.
proc eco_read_parasitics {spef} {
  if {![file exists $spef]} {
    utl::error FLW 961 "no SPEF at $spef"
  }
  global_route -congestion_iterations 30
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Every instance's master, place and orientation, by name.
proc eco_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}
