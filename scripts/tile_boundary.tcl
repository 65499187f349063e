# Slew at every tile input and load on every tile output, as the top builds them, at one corner.
# BOUNDARY_SPEF names the top's extracted parasitics; without it the wires are estimated from the
# global route (a 5_1_grt database) or the placement.

foreach name {BOUNDARY_ODB BOUNDARY_LIBS BOUNDARY_SDC BOUNDARY_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "tile_boundary: $name is not set"
    exit 1
  }
}

# DESIGN
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_db $::env(BOUNDARY_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(BOUNDARY_SPEF)] && $::env(BOUNDARY_SPEF) ne ""} {
  read_spef $::env(BOUNDARY_SPEF)
  set source "extracted"
} elseif {[string match *grt* [file tail $::env(BOUNDARY_ODB)]]} {
  estimate_parasitics -global_routing
  set source "global route"
} else {
  estimate_parasitics -placement
  set source "placement"
}
sta::worst_slack_cmd max
set corner [sta::cmd_scene]

# TILE PINS
# Interfaces by port name, as the tile's constraints group them.
proc interface {port} {
  foreach {pattern name} {fill_credit fill_credit fill_* fill drain_credit drain_credit drain_* drain \
      cfg_* cfg stat_* status err_* errors rst_n reset scan_* scan test_mode test} {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  return other
}

set rows {}
set tiles 0
foreach inst [get_cells -filter "ref_name == mxu_tile" *] {
  incr tiles
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend rows [list input [interface $port] [get_full_name $pin] $value]
    } else {
      set value [expr {[$net capacitance $corner max] * 1e15}]
      lappend rows [list output [interface $port] [get_full_name $pin] $value]
    }
  }
}
if {$tiles != 8 || [llength $rows] == 0} {
  puts "tile_boundary: found $tiles tiles and [llength $rows] pins"
  exit 1
}

# REPORT
set out [open $::env(BOUNDARY_OUT) w]
puts $out "# [file tail $::env(BOUNDARY_ODB)], parasitics from the $source"
puts $out "# direction interface pins worst_value worst_pin (input: slew in ps, output: load in fF)"
foreach direction {input output} {
  set groups [dict create]
  foreach row $rows {
    if {[lindex $row 0] eq $direction} {
      dict lappend groups [lindex $row 1] $row
    }
  }
  foreach group [lsort [dict keys $groups]] {
    set members [lsort -real -decreasing -index 3 [dict get $groups $group]]
    set worst [lindex $members 0]
    set line [format "%s %s %d %.1f %s" $direction $group [llength $members] [lindex $worst 3] [lindex $worst 2]]
    puts $line
    puts $out $line
  }
}
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts $out [format "pin %s %s %.2f" [lindex $row 0] [lindex $row 2] [lindex $row 3]]
}
close $out
