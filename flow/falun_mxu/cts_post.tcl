# TILE CLOCK TRUNK
# An H-tree from the clk pin down the middle channel to the spine's centre,
# then out to the middle of each half and to each column's centre, where a
# tap feeds the two tiles that face each other across the spine. Each tile
# pin has its own driver beside it. Every tile pin has the same wire length
# from the root.
global tile_clock_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set trunk_cell BUFx24_ASAP7_75t_R
set delay_cell BUFx4_ASAP7_75t_R

# insert_buffer appends a number to the names it is given.
proc trunk_buffer {cell net loads x y name} {
  set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "clock buffer $name was not inserted"
  }
  return [[[$inst findITerm Y] getNet] getName]
}

set spine_bottom 0
set spine_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set columns {}
foreach name $tile_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  $pin connect $clock_net
  regexp {(\d+)$} $name -> index
  lassign [$pin getAvgXY] - pin_x pin_y
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
    set driver_y [expr {$pin_y / double($dbu) + 3.0}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
    set driver_y [expr {$pin_y / double($dbu) - 3.0}]
  }
  dict lappend columns [expr {$index % 4}] [list $name/clk [expr {$pin_x / double($dbu)}] $driver_y]
}
if {[dict size $columns] != 4} {
  utl::error FLW 942 "expected four tile columns, found [dict size $columns]"
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
estimate_parasitics -placement

proc column_x {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $entries]}]
}

set all_pins {}
dict for {column entries} $columns {
  foreach entry $entries {
    lappend all_pins [lindex $entry 0]
  }
}
set port_box [lindex [$clock_port getBPins] 0]
set root_x [expr {([[$port_box getBBox] xMin] + [[$port_box getBBox] xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$port_box getBBox] yMin] / double($dbu) - 3.0}]
set root_net [trunk_buffer $trunk_cell [$clock_net getName] $all_pins $root_x $root_y clk_tile_root]
set spine_net [trunk_buffer $trunk_cell $root_net $all_pins $root_x $spine_y clk_tile_spine]

foreach {side first second} {west 0 1 east 2 3} {
  set half_pins {}
  set half_columns [concat [dict get $columns $first] [dict get $columns $second]]
  foreach entry $half_columns {
    lappend half_pins [lindex $entry 0]
  }
  set half_net [trunk_buffer $trunk_cell $spine_net $half_pins [column_x $half_columns] $spine_y \
    clk_tile_$side]
  foreach column [list $first $second] {
    set entries [dict get $columns $column]
    set pins {}
    foreach entry $entries {
      lappend pins [lindex $entry 0]
    }
    set tap_net [trunk_buffer $trunk_cell $half_net $pins [column_x $entries] $spine_y clk_tile_tap$column]
    # The last net keeps the default rule. It must enter the routing cell
    # under the tile's obstruction to reach the pin, and with the tree's
    # double spacing the global router overflowed there and started over.
    foreach entry $entries {
      lassign $entry pin x y
      regexp {^([^/]+)/} $pin -> tile
      set pin_net [trunk_buffer $trunk_cell $tap_net [list $pin] $x $y clk_${tile}_driver]
      [$block findNet $pin_net] setNonDefaultRule NULL
    }
  }
}

# TILE BALANCE
# A tile's flops are clocked at its pin's arrival plus the tile's own
# insertion delay (the view's max_clock_tree_path). Delay buffers go in ahead
# of the trunk or ahead of the register tree, whichever is early, until the
# tiles' flops and the top's registers have the same mean arrival at the slow
# corner.
set tile_view $::env(TOP_TILE_SLOW_LIB)
set view_file [open $tile_view]
set view_text [read $view_file]
close $view_file
set clock_pin_at [string first {pin("clk")} $view_text]
set arc_at [string first max_clock_tree_path $view_text $clock_pin_at]
if {$clock_pin_at < 0 || $arc_at < 0 ||
    ![regexp {values\s*\(\s*"([-0-9.eE]+)"} [string range $view_text $arc_at end] -> tile_insertion]} {
  utl::error FLW 943 "no max_clock_tree_path for clk in $tile_view"
}
puts [format "Tile insertion delay from the view: %.1f ps" $tile_insertion]

proc clock_offset {tile_pins insertion} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set slow [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]
  set register_mean [sta::time_sta_ui [dict get $means $slow]]
  set sum 0.0
  foreach pin $tile_pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrival clk $slow]]}]
  }
  set tile_mean [expr {$sum / [llength $tile_pins] + $insertion}]
  puts [format "Clock at %s: registers %.1f ps, tile flops %.1f ps" $slow $register_mean $tile_mean]
  return [expr {$tile_mean - $register_mean}]
}

# The arrivals are measured as sign-off measures them.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set offset [clock_offset $all_pins $tile_insertion]
set step 15.0
for {set round 0} {$round < 60 && abs($offset) > $step / 2} {incr round} {
  set loads {}
  foreach term [$clock_net getITerms] {
    set inst_name [[$term getInst] getName]
    if {[$term isInputSignal] && ($offset < 0) == [string match clk_tile_* $inst_name]} {
      lappend loads "$inst_name/[[$term getMTerm] getName]"
    }
  }
  set name [expr {$offset < 0 ? "clk_tile_delay$round" : "clk_register_delay$round"}]
  trunk_buffer $delay_cell [$clock_net getName] $loads $root_x [expr {$root_y - 1.0}] $name
  set before $offset
  set offset [clock_offset $all_pins $tile_insertion]
  set step [expr {max(abs($before - $offset), 1.0)}]
  if {($before < 0) != ($offset < 0)} {
    break
  }
}
puts [format "Tile clock offset after balancing: %.1f ps" $offset]

# TIMING AFTER THE TREE
# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before repair. The slow and fast corners are both loaded.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The tiles' own insertion counts, so that the tiles' flops are compared with
# the top's.
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

# The scan shift paths between the clock-gated rows and their neighbours need
# more hold buffers than the default 20% of the instances allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
