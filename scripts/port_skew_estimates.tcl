# Port-register clock arrivals on a database after the tree, from the placement estimate and from
# the global route's, next to the routed arrivals that make check-skew-top listed for the same
# registers (ESTIMATE_REGISTERS, its falun_mxu.txt). Run through ORFS's run target on 4_cts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]

proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "port_skew_estimates: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

set registers {}
set channel [open $::env(ESTIMATE_REGISTERS)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "register"} {
    lappend registers [lindex $line 1] [lindex $line 2]
  }
}
close $channel
if {[llength $registers] == 0} {
  error "port_skew_estimates: no register line in $::env(ESTIMATE_REGISTERS)"
}

# Register names as get_full_name gives them, without the database's escapes
proc measure {estimate registers} {
  sta::worst_slack_cmd max
  set pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    dict set pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set out [open $::env(ESTIMATE_OUT)/$estimate.txt w]
  foreach {name routed} $registers {
    if {![dict exists $pins $name]} {
      error "port_skew_estimates: $name is not in the database"
    }
    puts $out "$name $routed [format %.1f [latency [dict get $pins $name]]]"
  }
  close $out
  puts "port_skew_estimates: $estimate, [expr {[llength $registers] / 2}] registers"
}

estimate_parasitics -placement
measure placement $registers

source [file join [file dirname [info script]] .. flow falun_mxu grt_pre.tcl]
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
measure global_route $registers
