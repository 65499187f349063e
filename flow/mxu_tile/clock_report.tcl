# CLOCK ARRIVALS AT THE PORT REGISTERS
# The clock's mean arrival at all registers and the spread of the registers
# on port paths around it, at each corner, for the database in
# TILE_REPORT_ODB. Parasitics come from the stage: the SPEF once routed,
# global routes, or the placement.
source $::env(SCRIPTS_DIR)/load.tcl
set odb $::env(TILE_REPORT_ODB)
load_design $odb [file rootname $odb].sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/[file rootname $odb].spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl

# Registers on port paths. Scan ports are held off in the functional mode,
# so their paths are left out.
proc ports_except {ports names} {
  set kept {}
  foreach port $ports {
    if {![string match $names [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}
set inputs [ports_except [all_inputs -no_clocks] {scan_*}]
set inputs [ports_except $inputs test_mode]
set outputs [ports_except [all_outputs] {scan_out*}]
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
}

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set report $::env(REPORTS_DIR)/[file rootname $odb]_clock.rpt
set channel [open $report w]
foreach corner {slow fast} {
  set all {}
  set ports {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend all $time
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $register]} {
      lappend ports [list $time $register]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set ports [lsort -real -index 0 $ports]
  set line [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f; %d port registers %.1f to %.1f ps (%+.1f, %+.1f from the mean)" \
    $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean [llength $ports] \
    [lindex $ports 0 0] [lindex $ports end 0] [expr {[lindex $ports 0 0] - $mean}] [expr {[lindex $ports end 0] - $mean}]]
  puts $line
  puts $channel $line
  foreach entry [concat [lrange $ports 0 4] [lrange $ports end-4 end]] {
    puts $channel [format "  %8.1f  %s" {*}$entry]
  }
}
close $channel
puts "port registers in $report"
