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

# The trunk's nets run up to 176 um, and get repeaters as the register
# trunk's do (cts_pre.tcl).
repeat_trunk_nets clk_tile $trunk_cell 80.0

# REGISTER BALANCE
# The tree builder balances each leaf of the register trunk (cts_pre.tcl) on
# its own, and a clock gate's registers come a gate and a tree later than
# their neighbours. Each leaf's registers are found by walking up from their
# clock pins, and delay buffers go in ahead of every leaf whose registers'
# mean arrival at the slow corner is more than half a buffer before the
# latest leaf's.
global register_leaves
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

proc clock_leaf {term leaves} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[$net getName] in $leaves} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
      set term [$inst findITerm A]
    }
    if {$term eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Each leaf's mean register arrival at the slow and the fast corner.
proc leaf_means {leaves} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set order [lsort -stride 2 -index 1 -real -decreasing $means]
  set corners [list [lindex $order 0] [lindex $order end-1]]
  set sums {}
  set counts {}
  dict for {pin times} $pins {
    set leaf [clock_leaf [sta::sta_to_db_pin $pin] $leaves]
    if {$leaf eq ""} {
      utl::error FLW 946 "[get_full_name $pin] is on no leaf of the register trunk"
    }
    if {![dict exists $sums $leaf]} {
      dict set sums $leaf {0.0 0.0}
    }
    dict incr counts $leaf
    set sum {}
    foreach corner $corners total [dict get $sums $leaf] {
      lappend sum [expr {$total + [sta::time_sta_ui [dict get $times $corner]]}]
    }
    dict set sums $leaf $sum
  }
  set result {}
  dict for {leaf sum} $sums {
    set count [dict get $counts $leaf]
    dict set result $leaf [list [expr {[lindex $sum 0] / $count}] [expr {[lindex $sum 1] / $count}]]
  }
  return $result
}

# A delay buffer adds about 33 ps at the slow corner and 17 at the fast one
# (measured again after each round). The latest arrival at each corner sets
# the target (below), and each other leaf's gap is counted in buffers at
# both corners and averaged, since the trees' wire delay shrinks less from
# slow to fast than a buffer's does. A leaf more than a buffer early gets as
# many as fit, and one within a buffer gets one if over half a buffer early.
# The target stays put, as chasing a leaf that came out late added a buffer
# to every other leaf in each round.
set register_delay_cell BUFx4_ASAP7_75t_R
proc delay_leaf {leaf count cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_inst [[[$block findNet $leaf] getFirstOutput] getInst]
  set input [$leaf_inst findITerm A]
  lassign [$leaf_inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    register_trunk_buffer $cell [[$input getNet] getName] [get_pins "[$leaf_inst getName]/A"] \
      [expr {$x / double($dbu) - 2.0 - $index}] [expr {$y / double($dbu)}] ${name}_$index
  }
}
global port_leaves
set steps {35.0 18.0}
set means [leaf_means $register_leaves]
# The north strip's trunk (cts_pre.tcl) comes straight from the root, so its
# leaves start some 400 ps early. A chain of delay buffers ahead of its first
# buffer takes up the gap of its latest leaf to the latest of the others, and
# the rounds below do the rest leaf by leaf. Judged by its earliest leaf, the
# chain put the strip's latest leaves 100 ps past the others, and the port
# registers lay 77.3 ps from their mean (run top-cts-b42a48b).
global north_net
proc is_north_leaf {leaf} {
  return [regexp {^clk_reg_(reg|port|tile)n_} $leaf]
}
if {$north_net ne ""} {
  set north_means [dict filter $means script {leaf mean} {is_north_leaf $leaf}]
  set other_means [dict filter $means script {leaf mean} {expr {![is_north_leaf $leaf]}}]
  if {[dict size $north_means] == 0} {
    utl::error FLW 947 "the north trunk $north_net has no leaf"
  }
  set north_last [tcl::mathfunc::max {*}[lmap {leaf mean} $north_means {lindex $mean 0}]]
  set other_last [tcl::mathfunc::max {*}[lmap {leaf mean} $other_means {lindex $mean 0}]]
  set count [expr {int(($other_last - $north_last) / [lindex $steps 0])}]
  puts [format "North trunk: %d leaves, latest %.1f ps slow against the others' latest %.1f; %d delay buffers" \
    [dict size $north_means] $north_last $other_last [expr {max(0, $count)}]]
  if {$count > 0} {
    delay_leaf $north_net $count $register_delay_cell clk_reg_north_delay
    set means [leaf_means $register_leaves]
  }
}
# Every leaf is brought to the latest leaf's arrival at each corner, port and
# tile-facing leaves included: a delay buffer can only add, and with the target
# taken from the other leaves alone, port leaves that started past it stayed
# there (887.1 ps against 777.1 in run top-cts-b42a48b).
set latest {}
foreach corner {0 1} {
  lappend latest [tcl::mathfunc::max {*}[lmap {leaf mean} $means {lindex $mean $corner}]]
}
puts [format "Balance target: %.1f ps slow, %.1f ps fast" {*}$latest]
for {set round 0} {$round < 12} {incr round} {
  set added {}
  dict for {leaf mean} $means {
    if {$leaf in $port_leaves} {
      continue
    }
    puts [format "Register leaf %s: %.1f ps slow, %.1f ps fast" $leaf {*}$mean]
    set units 0.0
    foreach time $mean goal $latest step $steps {
      set units [expr {$units + ($goal - $time) / $step / 2}]
    }
    set count [expr {$units > 1 ? int($units) : ($units > 0.5 ? 1 : 0)}]
    if {$count < 1} {
      continue
    }
    delay_leaf $leaf $count $register_delay_cell ${leaf}_delay$round
    dict set added $leaf $count
  }
  if {[dict size $added] == 0} {
    break
  }
  set before $means
  set means [leaf_means $register_leaves]
  set new_steps {}
  foreach corner {0 1} {
    set sum 0.0
    set total 0
    dict for {leaf count} $added {
      set sum [expr {$sum + [lindex [dict get $means $leaf] $corner] - [lindex [dict get $before $leaf] $corner]}]
      incr total $count
    }
    lappend new_steps [expr {max(3.0, $sum / $total)}]
  }
  set steps $new_steps
  puts [format "Round %d: %d delay buffers, %.1f ps each at the slow corner and %.1f at the fast" \
    $round $total {*}$steps]
}
# PORT LEAVES
# The leaves of the port and tile-facing registers are left out of the balance above and are
# brought to the same target at the slow corner alone, where their budgets
# and the skew check judge them, each to within half a delay buffer. Weighing
# in the fast corner, as above, left them 50 ps apart at the slow one.
set port_target [lindex $latest 0]
set port_step [lindex $steps 0]
for {set round 0} {$round < 8 && [llength $port_leaves] > 0} {incr round} {
  set port_means [dict filter $means key {*}$port_leaves]
  set slow_means [lmap {leaf mean} $port_means {lindex $mean 0}]
  puts [format "Port leaves, round %d: %.1f to %.1f ps at the slow corner, target %.1f ps" $round \
    [tcl::mathfunc::min {*}$slow_means] [tcl::mathfunc::max {*}$slow_means] $port_target]
  set added {}
  dict for {leaf mean} $port_means {
    set units [expr {($port_target - [lindex $mean 0]) / $port_step}]
    if {$units > 0.5} {
      set count [expr {max(1, int(round($units)))}]
      delay_leaf $leaf $count $register_delay_cell ${leaf}_port$round
      dict set added $leaf $count
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  set before $means
  set means [leaf_means $register_leaves]
  set sum 0.0
  set total 0
  dict for {leaf count} $added {
    set sum [expr {$sum + [lindex [dict get $means $leaf] 0] - [lindex [dict get $before $leaf] 0]}]
    incr total $count
  }
  set port_step [expr {max(3.0, $sum / $total)}]
}

foreach corner {0 1} name {slow fast} {
  set times {}
  dict for {leaf mean} $means {
    lappend times [lindex $mean $corner]
  }
  puts [format "Register leaves after balancing: %.1f to %.1f ps at the %s corner" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $name]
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

# The arrivals are measured as sign-off measures them (sdc.tcl, above).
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
