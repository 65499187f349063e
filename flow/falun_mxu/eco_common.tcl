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

# PROOF OF THE ROUTING ECO (eco_route.tcl)
# Every cell that was there before and kept its master stays where it was; the router left no
# violation; every signal net with pins is routed. before is eco_snapshot's record from before the
# ECO, and violations the detailed router's count. eco_proof_selftest.tcl feeds it a moved cell and
# a net without its wire, and each must stop it.
proc eco_route_proof {block before violations drc_report} {
  set after [eco_snapshot $block]
  set moved {}
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      continue
    }
    lassign $was old_master old_location old_orient
    lassign [dict get $after $name] new_master new_location new_orient
    if {$old_master eq $new_master && ($old_location ne $new_location || $old_orient ne $new_orient)} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    utl::error FLW 982 "the ECO moved [llength $moved] cells that it did not change, first [lindex $moved 0]"
  }
  if {$violations} {
    utl::error FLW 983 "the ECO's detailed route left $violations violations ($drc_report)"
  }
  if {![design_is_routed]} {
    utl::error FLW 984 "the ECO left unrouted nets"
  }
  puts "ECO route proof: [dict size $before] cells before, none of the unchanged ones moved; no router violation; every net routed"
}
