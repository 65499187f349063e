# SELF-TEST OF THE ROUTING ECO'S PROOF (eco_route_proof in eco_common.tcl)
# Loads the ecor variant's routed database, makes one bad edit named by ECO_PROOF_CASE and runs
# the proof on it: moved (an unchanged cell one site to the right), unrouted (one signal net's wire
# destroyed) and violations (a router count of 1, which tests only the proof's branch, as no router
# runs here) must each stop with their FLW error; none (no edit) must pass. Run by mk/top.mk's
# top-eco-route-selftest.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set before [eco_snapshot $block]
set violations 0

set case $::env(ECO_PROOF_CASE)
switch $case {
  none {}
  moved {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        break
      }
    }
    set site [[ord::get_db_block] getRows]
    set step [[[lindex $site 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    puts "self-test: moved [$inst getName] by $step database units"
  }
  unrouted {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
        break
      }
    }
    odb::dbWire_destroy [$net getWire]
    puts "self-test: destroyed the wire of [$net getName]"
  }
  violations {
    set violations 1
  }
  default {
    utl::error FLW 985 "unknown ECO_PROOF_CASE $case"
  }
}
eco_route_proof $block $before $violations "(no report: self-test)"
puts "self-test: the proof passed on case $case"
