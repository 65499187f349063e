# DETAILED ROUTE OF THE ROUTING ECO
# Routes the nets that eco_route.tcl left without wires on 6_STEM_edits.odb, in a session of its
# own, and writes 6_1_fill.odb once the proof passes. mk/top.mk runs it up to five times.
#
# The router can stop with DRT-1231 (a pin without access point) on a net that was not touched. On
# run top-route-365d3ee it stopped on the SE pins of three drain flops in turn, 3 to 5 minutes a
# try. Each try in the same session began with the violations of the stopped one still counted
# (273 and then 546 at a tenth of the first pass, and the first ECO of that run ended at exactly the
# 513 that its stopped try had shown, after 64 passes), so a try never follows another in one
# session. After a stop on a new pin the pin goes into STEM_clear.txt and the session ends with the
# stop marker STEM_stop.TRY. The next session starts again from the edited database, and every net
# on the listed pins' cells loses its wires too. From the fourth session on, every signal net loses
# its wires and keeps its guides; the clock nets keep theirs, so that the tree's routed latencies
# stay as the port registers were balanced.
set stem [expr {[info exists ::env(ECO_ROUTE_STEM)] ? $::env(ECO_ROUTE_STEM) : "ecor"}]
set try $::env(ECO_ROUTE_TRY)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_${stem}_edits.odb 6_${stem}_edits.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(RESULTS_DIR)/6_${stem}_before.tcl

# PINS OF EARLIER STOPS
set clear_file $::env(RESULTS_DIR)/${stem}_clear.txt
set handled {}
if {[file exists $clear_file]} {
  set channel [open $clear_file]
  set handled [split [string trim [read $channel]] "\n"]
  close $channel
}
if {$try >= 4} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "ECO route, try $try: all $rerouted routed signal nets lose their wires and are routed again from their guides"
} else {
  set cleared {}
  foreach pin $handled {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "ECO route: no cell [file dirname $pin] for the pin that the router named"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  puts "ECO route, try $try: [llength $handled] pins of earlier stops, [llength $cleared] nets of their cells lose their wires"
}

# ROUTE
set log_file $::env(LOG_DIR)/6_${stem}_route$try.log
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_${stem}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/${stem}_maze.log -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set channel [open $log_file]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set pins {}
  foreach {- pin} $found {
    if {$pin ni $handled && $pin ni $pins} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "ECO route, try $try: the router stopped again on a pin without access that was cleared ($message)"
  }
  set channel [open $clear_file a]
  puts $channel [join $pins "\n"]
  close $channel
  close [open $::env(RESULTS_DIR)/${stem}_stop.$try w]
  error "ECO route, try $try: stopped on pins without access ($pins); the next try clears their cells' nets"
}

# PROOF (eco_common.tcl)
eco_route_proof $block $before [detailed_route_num_drvs] $::env(REPORTS_DIR)/6_${stem}_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
puts "ECO route after (placement estimate for the rerouted nets):"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
