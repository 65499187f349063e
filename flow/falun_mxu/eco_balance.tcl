# PORT LEAF BALANCE ON THE ROUTED TREE (sourced by eco_route.tcl in the ecob variant)
# The third attempt at the top's port-register skew. The tree stage (cts_post.tcl) brings each port
# leaf to a common target in whole delay buffers on placement estimates, which missed each routed
# port register by -30.5 to +16.6 ps on run top-route-2583fe0; the global route's estimate missed
# by -10.1 to +20.1 ps. Here each leaf is judged on the extracted parasitics of the routed top, at
# the slow corner where the skew check judges it (late rising arrival at the clock pin):
#  - A port register that a clock split took off its cluster (eco_route.tcl, run top-route-2583fe0:
#    u_drain.u_skid.out_data[38] at 969.1 ps, 65 ps after its cluster) is hung on the nearest port
#    cluster buffer instead, and its split buffer is deleted.
#  - Each port leaf whose registers' mean lies more than half a delay step from the mean of all port
#    registers gets whole delay buffers ahead of it (BUFx4, as the tree stage used) or loses the ones
#    next to it that the tree stage put there. The step is the mean stage delay of those buffers as
#    routed. At most two are added to a leaf. The target is the mean of the port registers.
# The leaves are found from the registers up: register clock pin, cluster buffer
# (clk_reg_port*_*_*, the north strip's clk_reg_portn_*_*), its driver (the leaf buffer) and the delay buffers ahead of that.

source scripts/port_walk.tcl
set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]
set balance_delay_cell BUFx4_ASAP7_75t_R
set balance_max_added 2

proc balance_driver {iterm} {
  if {$iterm eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# The port registers of clk, by the same ports as the tree stage and the skew check.
proc balance_port_registers {} {
  set registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk rst_n presetn test_mode scan_en} || [string match scan_* $name] ||
        [string match tile_scan_* $name]} {
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    set found {}
    set seen {}
    walk $net [expr {[get_property $port direction] eq "input" ? "forward" : "backward"}] found seen 0
    foreach inst [dict keys $found] {
      set db_inst [sta::sta_to_db_inst $inst]
      set clock [$db_inst findITerm CLK]
      if {$clock eq "NULL"} {
        continue
      }
      set cluster [balance_driver $clock]
      while {$cluster ne "NULL" && ![regexp {^clk_reg_port(\d+|n)_\d+_\d+} [$cluster getName]]} {
        set cluster [balance_driver [$cluster findITerm A]]
      }
      if {$cluster eq "NULL"} {
        # a register of pclk, or one with no port leaf above it
        continue
      }
      dict set registers [$db_inst getName] $inst
    }
  }
  return $registers
}

# Late rising arrival at the register's clock pin, in ps: the slow corner's in this session.
proc balance_arrival {sta_inst} {
  set pin [get_pins -of_objects $sta_inst -filter "lib_pin_name == CLK"]
  return [expr {[get_property $pin arrival_max_rise]}]
}

# {leaf {cluster register ...}}: the leaf buffer above each port register.
proc balance_leaves {registers} {
  global balance_block
  set leaves {}
  dict for {name sta_inst} $registers {
    set cluster [balance_driver [[$balance_block findInst $name] findITerm CLK]]
    while {![regexp {^clk_reg_port(\d+|n)_\d+_\d+} [$cluster getName]]} {
      set cluster [balance_driver [$cluster findITerm A]]
    }
    set leaf [balance_driver [$cluster findITerm A]]
    if {$leaf eq "NULL"} {
      utl::error FLW 986 "port cluster [$cluster getName] has no driver"
    }
    dict lappend leaves [$leaf getName] $name
  }
  return $leaves
}

# The delay buffers ahead of a leaf, nearest first.
proc balance_chain {leaf} {
  set chain {}
  set inst [balance_driver [$leaf findITerm A]]
  while {$inst ne "NULL" && [regexp {_(port|delay|balance)\d+_\d+} [$inst getName]]} {
    lappend chain $inst
    set inst [balance_driver [$inst findITerm A]]
  }
  return $chain
}

proc balance_report {label registers} {
  global balance_block
  set leaves [balance_leaves $registers]
  set all {}
  set lines {}
  dict for {leaf names} $leaves {
    set times [lmap name $names {balance_arrival [dict get $registers $name]}]
    lappend all {*}$times
    lappend lines [list $leaf [llength $names] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [llength [balance_chain [$balance_block findInst $leaf]]]]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  foreach line [lsort -real -index 2 $lines] {
    lassign $line leaf count leaf_mean earliest latest delays
    puts [format "Port balance %s: leaf %s, %d registers, mean %.1f ps (%.1f to %.1f), %d delay buffers ahead" \
      $label $leaf $count $leaf_mean $earliest $latest $delays]
  }
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  puts [format "Port balance %s: %d registers, mean %.1f ps, %.1f to %.1f ps, %.1f ps from the mean" \
    $label [llength $all] $mean $earliest $latest [expr {max($latest - $mean, $mean - $earliest)}]]
  return $mean
}

set balance_registers [balance_port_registers]
if {[dict size $balance_registers] == 0} {
  utl::error FLW 985 "port balance: no port register of clk found"
}
balance_report before $balance_registers

# SPLIT PORT REGISTERS
# Found first and left out of the leaf means; hung on their nearest cluster after the leaves.
set balance_clusters {}
set balance_split {}
dict for {name sta_inst} $balance_registers {
  set driver [balance_driver [[$balance_block findInst $name] findITerm CLK]]
  if {[regexp {^clk_reg_port(\d+|n)_\d+_\d+} [$driver getName]]} {
    dict set balance_clusters [$driver getName] $driver
  } else {
    lappend balance_split $name
  }
}

# LEAVES
# The delay step: the stage delay of each tree-stage delay buffer that another delay buffer drives,
# from the arrival at that driver's output to that at its own, as routed. (The first buffer of a
# chain carries the trunk's wire too.)
set balance_leaf_names [balance_leaves $balance_registers]
set stages {}
dict for {leaf_name names} $balance_leaf_names {
  set chain [balance_chain [$balance_block findInst $leaf_name]]
  foreach buffer [lrange $chain 0 end-1] driver [lrange $chain 1 end] {
    set out [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
    set in_driver [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    lappend stages [expr {[get_property $out arrival_max_rise] - [get_property $in_driver arrival_max_rise]}]
  }
}
if {[llength $stages] < 4} {
  utl::error FLW 987 "port balance: only [llength $stages] delay buffers to measure the step on"
}
set balance_step [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
puts [format "Port balance: delay step %.1f ps at the slow corner (mean of %d routed delay buffers, %.1f to %.1f)" \
  $balance_step [llength $stages] [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages]]

set all {}
dict for {name sta_inst} $balance_registers {
  if {$name ni $balance_split} {
    lappend all [balance_arrival $sta_inst]
  }
}
set balance_target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set balance_moves {}
dict for {leaf_name names} $balance_leaf_names {
  set times {}
  foreach name $names {
    if {$name ni $balance_split} {
      lappend times [balance_arrival [dict get $balance_registers $name]]
    }
  }
  set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set chain [balance_chain [$balance_block findInst $leaf_name]]
  set count [expr {int(round(($balance_target - $leaf_mean) / $balance_step))}]
  set count [expr {max(-[llength $chain], min($balance_max_added, $count))}]
  if {$count != 0} {
    puts [format "Port balance: leaf %s at %.1f ps against %.1f, %+d delay buffers" $leaf_name $leaf_mean \
      $balance_target $count]
    dict set balance_moves $leaf_name $count
  }
}

# Added buffers first. A delay buffer to remove is cut out by its pins: the leaf is joined to the
# net ahead of it and the buffer is left with no pin connected but its output, and
# balance_remove_floating deletes it once the global route is done. (The resizer's remove_buffers
# merges the two nets' global routes and stopped with GRT-0703 on these clock nets.)
set added 0
set balance_floating {}
proc balance_float {inst} {
  global balance_floating
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "Y"} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  lappend balance_floating [$inst getName]
}
dict for {leaf_name count} $balance_moves {
  set leaf [$balance_block findInst $leaf_name]
  lassign [$leaf getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input_net [[$leaf findITerm A] getNet]
    insert_buffer -buffer_cell $balance_delay_cell -net [$input_net getName] -load_pins [get_pins "$leaf_name/A"] \
      -location [list [expr {$x / double($balance_dbu) - 2.0 - $index}] [expr {$y / double($balance_dbu)}]] \
      -buffer_name ${leaf_name}_balance0_$index -net_name ${leaf_name}_balance0_$index
    incr added
  }
}

# The cuts and the split registers below change pins outside the resizer, after which a resizer
# command that opens its own incremental update (insert_buffer) stops with EST-0104, so they come
# after every insertion. repair_design, next in eco_route.tcl, takes them up.
dict for {leaf_name count} $balance_moves {
  set leaf [$balance_block findInst $leaf_name]
  if {$count < 0} {
    set removed [lrange [balance_chain $leaf] 0 [expr {-$count - 1}]]
    set ahead [[[lindex $removed end] findITerm A] getNet]
    set leaf_input [$leaf findITerm A]
    $leaf_input disconnect
    foreach buffer $removed {
      balance_float $buffer
    }
    $leaf_input connect $ahead
  }
}
puts "Port balance: $added delay buffers added, [llength $balance_floating] cut out"

# The split registers onto the nearest port cluster buffer.
foreach name $balance_split {
  set inst [$balance_block findInst $name]
  set clock [$inst findITerm CLK]
  set old_net [$clock getNet]
  lassign [$clock getAvgXY] - x y
  set nearest ""
  dict for {cluster_name cluster} $balance_clusters {
    lassign [$cluster getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $cluster
      set best $distance
    }
  }
  set target [[$nearest findITerm Y] getNet]
  set split [balance_driver $clock]
  $clock disconnect
  $clock connect $target
  if {[string match clk_split* [$split getName]]} {
    set loads 0
    foreach iterm [[[$split findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $split} {
        incr loads
      }
    }
    if {$loads == 0} {
      balance_float $split
    }
  }
  puts [format "Port balance: %s off %s onto %s, %.1f um away" $name [$old_net getName] [$target getName] \
    [expr {$best / double($balance_dbu)}]]
}
puts "Port balance: [llength $balance_split] split port registers hung on their nearest cluster"

# The buffers cut out above, each with the net of its output, which has no other pin.
proc balance_remove_floating {} {
  global balance_floating
  set block [ord::get_db_block]
  foreach name $balance_floating {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "Port balance: [llength $balance_floating] cut-out buffers deleted"
}
