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
foreach tile $::env(FLAT_TILES) {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# CONSTRAINTS
source $::env(FLAT_SDC)

# The tile's SDC scales the typical-only SRAM views to the corner. The top's SDC does not know the
# SRAMs, so the same derates are set here.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set sram_derate [dict get {slow {0.90 1.52} fast {0.68 1.10}} $corner]
set_timing_derate -early [lindex $sram_derate 0] -cell_delay $sram_cells
set_timing_derate -late [lindex $sram_derate 1] -cell_delay $sram_cells

# FLAT_CLOCKS=ideal is for trial runs on a database without a clock tree.
if {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"} {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# Every driver with a load must carry parasitics; a SPEF read under the wrong path leaves a tile's
# nets bare. Tie cells and unloaded input ports have no wire to extract. A net that crosses a tile's
# edge is only partly annotated from the driver's side: the tile's SPEF holds its inner part under the
# tile's port, which OpenSTA does not join to the top's, so those drivers are counted and not failed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $prefix.annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
set failures {}
if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listed partial]} {
  lappend failures "no parasitic annotation summary"
  set listed {}
  set partial 0
}
set bare {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[string first / $name] >= 0} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  } else {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    if {![llength $loads]} continue
  }
  lappend bare $name
}
if {[llength $bare]} {
  lappend failures "[llength $bare] loaded drivers without parasitics, first [lindex $bare 0]"
}
puts "annotation: [llength $bare] loaded drivers without parasitics, $partial partly annotated at tile edges"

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
