# TIMING ECO ON THE ROUTED TOP, WITHOUT NEW WIRES
# Reads the base variant's final database and SPEF (copied in by mk/top.mk as
# 6_eco_in.*) and changes only the threshold voltage of cells already placed
# and routed: RVT to LVT on setup paths. The kit's
# LVT and RVT cells share their outline and pins, so no cell moves and no wire
# changes; the flow's own final report (extraction and timing) and GDS steps
# follow from the 6_1_fill.odb that this script writes in the eco variant.
#
# Why no new wires: an ECO that added hold buffers and routed their nets again
# (this script's earlier form) sent the detailed router over the whole die on
# runs top-route-98cde06 and top-route-bc092e6, 10% of its first pass in 30
# minutes on seven cores, and was stopped both times.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
eco_read_parasitics $::env(RESULTS_DIR)/6_eco_in.spef

# Routed signal nets: every one must still have its wire at the end.
proc eco_routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    }
  }
  return $routed
}
set before [eco_snapshot $block]
set routed_before [eco_routed_nets $block]

puts "ECO before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP
# RVT to LVT by replace_cell on the cells of the failing setup paths, round
# by round. repair_timing -sequence vt_swap did the same job but left 110
# routed nets without their wires on run top-route-684904d, where a lone
# replace_cell kept them.
proc lvt_twin {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  return ""
}
# TOP_ECO_SETUP_MARGIN, when set, replaces the flow's setup margin (mk/top.mk sets it for the last
# pass, top-eco-final).
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(TOP_ECO_SETUP_MARGIN)] && $::env(TOP_ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
}
puts "ECO setup margin: $setup_margin ps"
set hold_guard ""
if {[info exists ::env(TOP_ECO_HOLD_GUARD)] && $::env(TOP_ECO_HOLD_GUARD) ne ""} {
  set hold_guard $::env(TOP_ECO_HOLD_GUARD)
  puts "ECO hold guard: no swap on a cell whose output has under $hold_guard ps of hold slack"
}
set guarded {}
set setup_swaps 0

# FLAT TIMING'S CELLS
# TOP_ECO_CELLS, when set, names a list of the top's cells on setup paths that flat timing reads
# short (scripts/flat_eco_cells.tcl, run by mk/top.mk for the last pass): the tiles' Liberty views
# read those paths up to 35 ps better than the tiles' own netlists do. They go to LVT first, under
# the same hold guard, and the rounds below follow on the views.
if {[info exists ::env(TOP_ECO_CELLS)] && $::env(TOP_ECO_CELLS) ne ""} {
  if {![file readable $::env(TOP_ECO_CELLS)]} {
    utl::error FLW 967 "no cell list at $::env(TOP_ECO_CELLS)"
  }
  set channel [open $::env(TOP_ECO_CELLS)]
  set listed 0
  set flat_swaps 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+)$} $line -> name twin]} {
      utl::error FLW 968 "cell list line not understood: $line"
    }
    incr listed
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      utl::error FLW 969 "cell list names $name, which the top does not have"
    }
    set master [get_property $cell ref_name]
    if {[lvt_twin $master] ne $twin} {
      # Already LVT, from an earlier round or pass: nothing to do.
      if {$master eq $twin} {
        continue
      }
      utl::error FLW 970 "cell list gives $name the master $twin, which is not the LVT twin of $master"
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {$hold_guard ne "" && [llength $pin] == 1 && [get_property $pin slack_min] < $hold_guard} {
      dict set guarded $name 1
      continue
    }
    replace_cell $name $twin
    incr setup_swaps
    incr flat_swaps
  }
  close $channel
  puts "ECO flat timing's cells: $listed listed, $flat_swaps swapped to LVT"
}

for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  # The paths' points are read before any other timing query: a hold query in between starts a
  # search that leaves the remaining points dangling (an assertion in sta::Path::prevArc).
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set twin [lvt_twin [get_property $cell ref_name]]
      if {$twin ne ""} {
        dict set candidates [get_full_name $cell] [list [get_full_name $pin] $twin]
      }
    }
  }
  # TOP_ECO_HOLD_GUARD, when set, keeps RVT any cell whose output has less hold slack than it (ps):
  # a faster cell shortens the hold paths through it too.
  set cells {}
  dict for {name candidate} $candidates {
    lassign $candidate pin_name twin
    if {$hold_guard ne "" && [get_property [get_pins $pin_name] slack_min] < $hold_guard} {
      dict set guarded $name 1
      continue
    }
    dict set cells $name $twin
  }
  puts "ECO setup round $round: [llength $paths] failing paths, [dict size $cells] RVT cells on them"
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name twin} $cells {
    replace_cell $name $twin
    incr setup_swaps
  }
}
puts "ECO setup: RVT cells swapped to LVT: $setup_swaps; kept RVT by the hold guard: [dict size $guarded]"

# HOLD
# Not repaired here. A walk of the failing hold paths to put their LVT cells
# back to RVT stopped in OpenSTA on run top-route-8deb7de (an assertion in
# sta::Path::prevArc, from get_property on the paths' points, before any
# swap), and hold needs delay that only new cells and wires give.

# PROOF OF NO NEW WIRES
# Same instances, same places and orientations; a changed master is the other
# Vt of the same cell, with the same outline; every routed net keeps its wire.
# The last part came after runs top-route-8deb7de and top-route-684904d, whose
# ECO databases had lost the wires of 110 nets (found by the flat timing
# check's count of drivers without parasitics), so their ECO figures stand for
# nothing.
set after [eco_snapshot $block]
if {[dict size $after] != [dict size $before]} {
  utl::error FLW 962 "the ECO changed the instance count from [dict size $before] to [dict size $after]"
}
set swapped 0
dict for {name now} $after {
  if {![dict exists $before $name]} {
    utl::error FLW 963 "the ECO added $name"
  }
  lassign [dict get $before $name] old_master old_location old_orient
  lassign $now new_master new_location new_orient
  if {$old_location ne $new_location || $old_orient ne $new_orient} {
    utl::error FLW 964 "the ECO moved $name"
  }
  if {$old_master eq $new_master} {
    continue
  }
  regsub {_ASAP7_75t_[RL]$} $old_master {} old_base
  regsub {_ASAP7_75t_[RL]$} $new_master {} new_base
  set db [ord::get_db]
  set old [$db findMaster $old_master]
  set new [$db findMaster $new_master]
  if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 965 "$name went from $old_master to $new_master, not its other Vt"
  }
  incr swapped
}
set lost {}
foreach name $routed_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend lost $name
  }
}
if {[llength $lost] > 0} {
  utl::error FLW 966 "the ECO left [llength $lost] routed nets without their wires, first [lindex $lost 0]"
}
puts "ECO: $swapped cells changed Vt; no instance added, removed or moved; [llength $routed_before] routed nets keep their wires"
puts "ECO after:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The session's worst setup path, with each net's load and slew, so that a figure here that
# the final report does not repeat can be traced.
report_checks -path_delay max -fields {slew cap fanout} -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
