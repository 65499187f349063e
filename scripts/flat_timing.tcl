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

# BOUNDARY NETS
# Slew at every pin and load on every driver of the nets that cross a tile's edge, judged flat.
# Sign-off's electrical check sees each tile as its view, whose output pins carry no limit: on the
# ecof variant of run top-route-ce637ad three pins of the top on nets from a tile's stat_latency[5]
# read up to 380.6 ps against 320 here, which neither the flow's repair nor sign-off saw. The
# self-test sets FLAT_MAX_TRANSITION_PS, a limit on the whole design, to see the check fail on a
# layout that meets the Liberty limits.
if {[info exists ::env(FLAT_MAX_TRANSITION_PS)]} {
  set_max_transition $::env(FLAT_MAX_TRANSITION_PS) [current_design]
}

set boundary {}
foreach tile $::env(FLAT_TILES) {
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $tile/*]] {
    dict set boundary [get_full_name $net] $net
  }
}

# OpenSTA checks a net's own pins, so each net is read in its pieces: the top's and one inside
# every tile that it enters. with_output_to_variable runs its body in a frame of its own and hides
# an error, so the command is built first and a piece that reports nothing leaves its pins unchecked.
set pieces {}
set piece_nets {}
set leaf_pins {}
set drivers {}
dict for {name net} $boundary {
  foreach pin [sta::net_driver_pins $net] {
    if {![$pin is_top_level_port]} {
      dict set drivers [get_full_name $pin] $pin
    }
  }
  foreach pin [concat [sta::net_driver_pins $net] [sta::net_load_pins $net]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set leaf_pins [get_full_name $pin] $pin
    set piece [$pin net]
    dict set piece_nets [get_full_name $piece] $piece
    dict incr pieces [get_full_name $piece]
  }
}

set slew {}
set load {}
dict for {piece count} $pieces {
  set command [list report_check_types -max_slew -max_capacitance -net [dict get $piece_nets $piece] \
    -max_count [expr {$count + 1}] -no_line_splits]
  with_output_to_variable checks $command
  set section ""
  foreach line [split $checks \n] {
    if {$line eq "max slew"} {
      set section slew
    } elseif {$line eq "max capacitance"} {
      set section load
    } elseif {$section ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      dict set $section $pin [list $slack $value $limit]
    }
  }
}

# A driver held constant has no load check in OpenSTA, a pin on an ideal clock (a trial before the
# tree) no slew check, and a port has no Liberty limit.
set unchecked {}
set ideal 0
dict for {name pin} $leaf_pins {
  if {[sta::is_ideal_clock $pin]} {
    incr ideal
  } elseif {![dict exists $slew $name]} {
    lappend unchecked $name
  }
}
set constant 0
dict for {name pin} $drivers {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } elseif {![dict exists $load $name]} {
    lappend unchecked $name
  }
}

proc worst_limit {checks} {
  set worst {none - - -}
  set over 0
  dict for {pin figures} $checks {
    if {[lindex $figures 0] < 0} {
      incr over
    }
    if {[lindex $worst 0] eq "none" || [lindex $figures 0] < [lindex $worst 1]} {
      set worst [list $pin {*}$figures]
    }
  }
  return [list $worst $over]
}
lassign [worst_limit $slew] worst_slew slew_over
lassign [worst_limit $load] worst_load load_over

set boundary_file [open $prefix.boundary.rpt w]
puts $boundary_file [format "%-70s %8s %8s %8s" pin limit value slack]
foreach {kind checks} [list slew $slew load $load] {
  set rows {}
  dict for {pin figures} $checks {
    lappend rows [list $pin {*}$figures]
  }
  foreach row [lrange [lsort -real -index 1 $rows] 0 49] {
    lassign $row pin slack value limit
    puts $boundary_file [format "%-70s %8.1f %8.1f %8.1f %s" $pin $limit $value $slack $kind]
  }
}
close $boundary_file

if {[dict size $boundary] == 0} {
  lappend failures "no net crosses a tile's boundary"
} elseif {[dict size $slew] == 0 || [dict size $load] == 0} {
  lappend failures "no slew or load check on the [dict size $boundary] boundary nets"
}
if {[llength $unchecked]} {
  lappend failures "[llength $unchecked] pins on boundary nets without a limit check, first [lindex $unchecked 0]"
}
foreach {kind worst over unit} [list slew $worst_slew $slew_over ps load $worst_load $load_over fF] {
  if {$over} {
    lassign $worst pin slack value limit
    lappend failures [format "%d boundary pins over their %s limit, worst %s %.1f %s against %.1f" \
      $over $kind $pin $value $unit $limit]
  }
}
set electrical [format "flat_electrical %s %s boundary_nets %d pins %d slew_worst_ps %s slew_limit_ps %s slew_pin %s slew_over %d\
  load_worst_ff %s load_limit_ff %s load_pin %s load_over %d constant_drivers %d ideal_clock_pins %d" $mode $corner \
  [dict size $boundary] [dict size $leaf_pins] [lindex $worst_slew 2] [lindex $worst_slew 3] [lindex $worst_slew 0] $slew_over \
  [lindex $worst_load 2] [lindex $worst_load 3] [lindex $worst_load 0] $load_over $constant $ideal]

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
puts $electrical
set summary_file [open $prefix.summary w]
puts $summary_file $line
puts $summary_file $electrical
foreach failure $failures {
  puts "FAIL: $mode $corner: $failure"
  puts $summary_file "FAIL: $failure"
}
close $summary_file
exit [expr {[llength $failures] ? 1 : 0}]
