# Flat timing of falun_mxu with every tile as its own netlist and parasitics, for one mode and one
# corner a session. Run by mk/checks.mk; the settings come from the environment.

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST
              FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_TILES FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)] {
  if {![file readable $path]} {
    puts "flat_timing: cannot read $path"
    exit 1
  }
}
file mkdir $::env(FLAT_OUT)
set prefix $::env(FLAT_OUT)/$mode.$corner

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design falun_mxu

# PARASITICS
# The top's SPEF goes first. A tile's SPEF read after it joins each port net onto the top's network
# at the tile pin, while a later read of the top's SPEF replaces those nets and drops the tile side.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $::env(FLAT_TILES) {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own registers, as in the flow and
# in sign-off, where each tile is a macro. The tiles' registers are kept out of that mean while the
# SDC is read, and with a built tree the mean is measured on the propagated clocks.
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set ::clock_tree_built $propagated
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $::env(FLAT_TILES)} {
      lappend kept $object
    }
  }
  return $kept
}
# CLOCK GATES IN SHIFT
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 by case analysis. With the
# shift SDC's scan_en at 1 on its port, every register behind a clock gate had no clock in this
# check's shift sessions, which then passed on the ungated registers alone: sign-off's hold check
# read -40.1 ps at FF in shift on a scan hop inside a drain-buffer entry where this check read
# +0.7 ps (eco variant of run top-route-684904d). While the SDC is read, its case on the scan_en
# port goes to the scan flip-flops' SE pins instead, so that each takes its scan input and the
# gates' SE pins stay free and pass the clock. Logic that reads scan_en elsewhere is timed for
# both values.
set scan_en_moved 0
proc flat_scan_se_pins {} {
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
  set pins {}
  foreach cell $scan_flops {
    lappend pins [get_full_name $cell]/SE
  }
  return $pins
}
rename ::set_case_analysis ::set_case_analysis_flat
proc ::set_case_analysis {value objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  if {$::mode eq "shift" && $value eq "1" && $names eq "scan_en" && ![info exists ::env(FLAT_KEEP_PORT_CASE)]} {
    set pins [flat_scan_se_pins]
    if {[llength $pins] == 0} {
      puts "flat_timing: no scan flip-flop in the netlist"
      exit 1
    }
    ::set_case_analysis_flat 1 [get_pins $pins]
    puts "shift: scan_en held at 1 on the SE pins of [llength $pins] scan flip-flops, the clock gates' SE free"
    set ::scan_en_moved 1
    return
  }
  ::set_case_analysis_flat $value $objects
}
source $::env(FLAT_SDC)
rename ::set_case_analysis {}
rename ::set_case_analysis_flat ::set_case_analysis
if {$mode eq "shift" && !$scan_en_moved && ![info exists ::env(FLAT_KEEP_PORT_CASE)]} {
  puts "flat_timing: the shift SDC does not hold scan_en at 1"
  exit 1
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets: [join [split $key ,] { from }]"
}

# The tile's SDC scales the typical-only SRAM views to the corner. The top's SDC does not know the
# SRAMs, so the same derates are set here.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set sram_derate [dict get {slow {0.90 1.52} fast {0.68 1.10}} $corner]
set_timing_derate -early [lindex $sram_derate 0] -cell_delay $sram_cells
set_timing_derate -late [lindex $sram_derate 1] -cell_delay $sram_cells

# FLAT_CLOCKS=ideal is for trial runs on a database without a clock tree.
if {$propagated} {
  set_propagated_clock [all_clocks]
}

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
