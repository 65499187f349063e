# Flat timing of falun_mxu with every tile as its own netlist and parasitics, for one mode and one
# corner a session. Run by mk/checks.mk; the settings come from the environment, and the design is
# read by flat_load.tcl.

source [file join [file dirname [info script]] flat_load.tcl]

# TIMED SCAN HOPS
# In shift every scan flip-flop takes its scan input, so each SI pin must be a timed endpoint. With
# the gates shut (scan_en's case on its port, FLAT_KEEP_PORT_CASE, kept for the self-test alone)
# 67,337 endpoints were unconstrained on the eco variant of run top-route-684904d, and 129 with
# the case on the SE pins, none of them an SI pin. A register's clock pin still listed its clock
# behind a shut gate, so the endpoints are counted and not the clocks.
if {$mode eq "shift"} {
  with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
  set listed 0
  set stated 0
  set bare_si {}
  foreach line [split $unconstrained \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> stated]} {
      continue
    }
    if {[regexp {^  (\S+)$} $line -> endpoint]} {
      incr listed
      if {[string match */SI $endpoint]} {
        lappend bare_si $endpoint
      }
    }
  }
  puts "shift: $listed unconstrained endpoints, [llength $bare_si] of them scan inputs"
  if {$listed != $stated} {
    set failures_early [list "check_setup stated $stated unconstrained endpoints and listed $listed"]
  } elseif {[llength $bare_si]} {
    set failures_early [list "[llength $bare_si] scan inputs not timed in shift, first [lindex $bare_si 0]"]
  }
}

# ANNOTATION
# Every driver with a load must carry parasitics, on the whole net across the tile edge. A driver
# with no leaf load has no wire to extract, such as the tree builder's dummy loads, unloaded tie
# cells and unread input ports.
proc leaf_loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $prefix.annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
set failures {}
if {[info exists failures_early]} {
  set failures $failures_early
}

# The report lists the unannotated drivers, then the partly annotated ones, each driver on a line
# of its own with a single space in front and a partly annotated driver's loads below it.
set section ""
set sections 0
set listed {}
set partly {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "bare" : "partly"}]
    incr sections
  } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {$section eq "partly" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partly $name
  }
}
if {$sections != 2} {
  lappend failures "no parasitic annotation summary"
}

set bare {}
set unloaded 0
foreach name $listed {
  if {[string first / $name] >= 0} {
    set pin [get_pins -quiet $name]
  } else {
    set port [get_ports -quiet $name]
    set pin [expr {[llength $port] ? [sta::get_port_pin $port] : ""}]
  }
  if {[llength $pin] && ![leaf_loads $pin]} {
    incr unloaded
    continue
  }
  lappend bare $name
}
if {[llength $bare]} {
  lappend failures "[llength $bare] loaded drivers without parasitics, first [lindex $bare 0]"
}
if {[llength $partly]} {
  lappend failures "[llength $partly] drivers with loads off their parasitic network, first [lindex $partly 0]"
}
puts "annotation: [llength $bare] loaded drivers without parasitics, [llength $partly] partly annotated,\
  $unloaded without a load"

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt

# HOLD BY PLACE
# The worst hold endpoints in each tile and in the cluster logic, from the 5000 worst.
with_output_to_variable ends { report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -format end -digits 1 }
set worst_hold {}
foreach line [split $ends \n] {
  if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} continue
  set place [expr {[regexp {^(u_tile\d+)/} $endpoint -> tile] ? $tile : "cluster"}]
  if {![dict exists $worst_hold $place] || $slack < [dict get $worst_hold $place]} {
    dict set worst_hold $place $slack
  }
}
set hold_file [open $prefix.hold_by_place.rpt w]
dict for {place slack} $worst_hold {
  puts $hold_file [format "%-8s %8.1f ps" $place $slack]
}
close $hold_file
report_check_types -violators > $prefix.violators.rpt

# SLACK
# Slack in ps. No constrained path reads as a huge slack, which is an error and not a pass.
set summary {}
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [sta::endpoint_violation_count $side]
  if {abs($worst) > 1e6} {
    lappend failures "no constrained $check path"
  } elseif {$worst < 0} {
    lappend failures [format "%s WNS %.1f ps, TNS %.1f ps, %d endpoints" $check $worst $total $failing]
  }
  lappend summary [format "%s_wns_ps %.1f %s_tns_ps %.1f %s_failing %d" $check $worst $check $total $check $failing]
}
set line "flat_timing $mode $corner [join $summary { }]"
puts $line
set summary_file [open $prefix.summary w]
puts $summary_file $line
foreach failure $failures {
  puts "FAIL: $mode $corner: $failure"
  puts $summary_file "FAIL: $failure"
}
close $summary_file
exit [expr {[llength $failures] ? 1 : 0}]
