# GLOBAL ROUTE TRIAL
# A diagnosis, not a flow stage (make top-grt-trial): one global route of a stage's database with
# the layer adjustment TOP_GRT_ADJUSTMENT on M2 to M7, the estimated worst slack and setup TNS
# from it, and the nets whose guides reach beyond their pins' box. A net that runs 50 um or more
# beyond its pins has been sent round a crowded region, over the tiles on M6 and M7 on this floorplan.
# TOP_GRT_TRIAL_SPINE, if set, gives the spine alone another adjustment on the layers it names,
# as "layer value ...". The database is only read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_GRT_TRIAL_ODB) 4_cts.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_GRT_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(TOP_GRT_TRIAL_SPINE)] && $::env(TOP_GRT_TRIAL_SPINE) ne ""} {
  # The spine is the gap between the tiles' two rows.
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mxu_tile"} {
      set box [$inst getBBox]
      lappend edges [$box yMin] [$box yMax]
    }
  }
  set edges [lsort -integer -unique $edges]
  if {[llength $edges] != 4} {
    utl::error FLW 971 "grt trial: the tiles give [llength $edges] row edges, not 4"
  }
  set die [$block getDieArea]
  set spine [list [expr {[$die xMin] / double($dbu)}] [expr {[lindex $edges 1] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[lindex $edges 2] / double($dbu)}]]
  puts "grt trial: spine $spine"
  foreach {layer adjustment} $::env(TOP_GRT_TRIAL_SPINE) {
    set_global_routing_region_adjustment $spine -layer $layer -adjustment $adjustment
  }
}
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# DETOURS
# For each net, how far its guides reach beyond the box of its pins, summed over the four sides.
proc grt_trial_box {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set counted 0
set beyond20 0
set beyond50 {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pins [$bpin getBBox]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set boxes {}
  foreach guide $guides {
    lappend boxes [$guide getBox]
  }
  lassign [grt_trial_box $pins] px0 py0 px1 py1
  lassign [grt_trial_box $boxes] gx0 gy0 gx1 gy1
  set beyond [expr {(max(0, $px0 - $gx0) + max(0, $py0 - $gy0) + max(0, $gx1 - $px1) + max(0, $gy1 - $py1)) / double($dbu)}]
  incr counted
  if {$beyond > 20} {
    incr beyond20
  }
  if {$beyond > 50} {
    lappend beyond50 [list $beyond [$net getName]]
  }
}
if {$counted == 0} {
  utl::error FLW 972 "grt trial: no net has guides"
}
puts "grt trial: $counted nets with guides; beyond their pins by over 20 um: $beyond20, by over 50 um: [llength $beyond50]"
foreach item [lrange [lsort -real -decreasing -index 0 $beyond50] 0 19] {
  puts [format "grt trial:   %.1f um %s" {*}$item]
}
