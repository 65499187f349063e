# ROUTING ECO ON THE TOP: HOLD AND SLEW
# Reads the eco variant's final database and SPEF (copied in by mk/top.mk as 6_ecor_in.*), adds
# hold buffers and repairs slew where sign-off still fails after the threshold-voltage ECO, places
# only the new and resized cells, and takes the wires off the nets whose pins were added, moved or
# changed. eco_route_detail.tcl then routes them and writes 6_1_fill.odb, from which the flow's
# own final report and GDS steps follow in the ecor variant.
#
# The same script serves the ecob variant, which starts from the ecof variant's routed result
# (6_ecob_in.*): ECO_ROUTE_STEM names the variant's files, and ECO_ROUTE_BALANCE = 1 balances the
# port leaves of the register tree on the extracted parasitics first (eco_balance.tcl).
#
# Hold and slew misses that remain after the threshold-voltage ECO (run top-route-ce637ad: 8 hold
# endpoints at SS and FF, a scan hop with no cell on it among them, and 4 slew pins on long nets)
# need new cells or larger drivers, and so new wires.
set stem [expr {[info exists ::env(ECO_ROUTE_STEM)] ? $::env(ECO_ROUTE_STEM) : "ecor"}]
set balance [expr {[info exists ::env(ECO_ROUTE_BALANCE)] && $::env(ECO_ROUTE_BALANCE)}]
# ECO_ROUTE_PASS numbers the routing ECO (mk/top.mk). From the second (ecob) on, the pass also
# repairs setup by buffering and sizing and puts a buffer behind delay cells on long wires; from the
# third (ecoc) on, clock pins are split before the hold repair, not after it (below). The first
# (ecor) does none of these.
set pass [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : 1}]
set second [expr {$pass >= 2}]
# ECO_ROUTE_HOLD_ONLY = 1 (the fourth pass, ecod) leaves the clock pins and setup alone and repairs
# hold on the extracted wires: on the ecoc variant of run rebuild-15b99b6 sign-off passed its clocks
# group (clock slew 54.0 ps, port skew 60.6 ps against 62.5) and setup (+4.66 ps), and hold missed
# by up to 6.1 ps at FF on 3 scan hops of u_drain.g_buffer[1], whose clocks the third pass had
# moved on estimated wires.
set hold_only [expr {[info exists ::env(ECO_ROUTE_HOLD_ONLY)] && $::env(ECO_ROUTE_HOLD_ONLY)}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_${stem}_in.odb 6_${stem}_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fillers come out so that the new cells find room; they are put back after placement.
remove_fillers

# The same layer adjustment as the flow's global route (grt_pre.tcl) for the router's routes in
# memory (eco_common.tcl).
source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
eco_read_parasitics $::env(RESULTS_DIR)/6_${stem}_in.spef

# Each net's pins, as instance/pin names, so that a net whose pins changed is found afterwards.
proc ecor_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [eco_snapshot $block]
set pins_before [ecor_net_pins $block]

puts "ECO route before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# DATA PINS OVER THEIR SLEW LIMIT
# repair_design judges a net on the placement estimate of its wire, which a routed net can exceed.
# On run top-route-2583fe0 place11843/A read 384 ps at SS against 320 on the extracted wire from
# the ECO buffer wire21952 (38.3 fF), and the ecob pass's repair_design did not see it. Each data
# pin over its limit on the extracted parasitics, read here before any change, gets a buffer halfway
# along its driver's wire after the repairs, unless they gave its net another driver.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set long_wires {}
set slew_limits {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit]} {
    continue
  }
  dict set slew_limits $name $limit
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin is_clock]} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set long_wires $name [[$driver getInst] getName]
  }
}
puts "ECO route: [dict size $long_wires] data pins over their slew limit on the extracted wires"

global_route -start_incremental

# PORT LEAF BALANCE (ecob variant)
if {$balance} {
  source [file join [file dirname [info script]] eco_balance.tcl]
}

# SLEW, then HOLD
# The driver of each data pin over its slew limit is sized up in place first, a BUF or INV to its
# x8 twin of the same Vt, which keeps the net and its route; a pin still over its limit gets a
# buffer halfway along its wire after the hold repair (below). On run top-route-365d3ee
# repair_design placed its 21 buffers for these pins beside their drivers, so each drove a new net
# along the spine (wire24195 to place13507, 101 um on M4), and the router left 84 of its 2,564
# violations on that net alone. repair_timing for hold only, with setup kept at the flow's setup
# margin.
#
# The hold margin here is 5 ps, not the flow's 10: the nets carry their extracted parasitics, and on
# run top-route-2583fe0 sign-off read +9.69 ps of hold at FF after a routing ECO that repaired to
# 10, so the routed result lost under 1 ps. On the eco variant of run top-route-365d3ee, 174
# endpoints fail hold at FF without margin; repair to 10 took 2,408 endpoints and 981 new cells,
# 146 of them in one 20 um square of the spine (x 140-160, y 120-140 um), and the router left 513
# violations there and nearby; repair to 4 in a trial of the same session took 1,050 endpoints and
# 595 cells, 40 in that square.
set hold_margin 5
proc stronger_twin {master} {
  if {[regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_([RL])$} $master -> kind drive vt] && $drive < 8} {
    return ${kind}x8_ASAP7_75t_$vt
  }
  return ""
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set sized 0
foreach driver_name [lsort -unique [dict values $long_wires]] {
  set inst [$block findInst $driver_name]
  set twin [stronger_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set cell [get_cells -quiet $driver_name]
  if {$cell eq ""} {
    error "ECO route: no cell $driver_name for the driver of a pin over its slew limit"
  }
  replace_cell $cell $twin
  puts "ECO route: $driver_name to $twin for its slew"
  incr sized
}
puts "ECO route: $sized drivers of pins over their slew limit sized up"

# DELAY CELLS ON A LONG WIRE
# A hold delay cell (HB*xp67) has no stronger twin, and the resizer places it at its driver, so it
# can drive its loads' whole wire. On the ecor variant of run rebuild-15b99b6, ten new delay cells
# drove nets of 35 to 66 um, and 4 of them gave routed slews of 327 to 491 ps at SS against 320
# (hold24628, 4 drain buffer flops, 65.9 um); those with nets under 10 um read at most 82 ps. Such a cell gets a BUFx4 beside it that takes over all its loads: before the hold
# repair for the drivers of pins over their limit, and after it for the new delay cells whose net
# spans 35 um or more. The buffer adds delay on a hold path only.
set delay_cell_span 35.0
set delay_repeaters 0
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
proc repeat_delay_cell {inst why} {
  upvar delay_repeaters count
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set load [get_pins -quiet $load_name]
      if {$load eq ""} {
        error "ECO route: no pin $load_name for a load of delay cell [$inst getName]"
      }
      lappend loads $load
    }
  }
  set span [net_span $net]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_repeat$count -net_name hold_repeat_net$count
  puts [format "ECO route: delay cell %s (%s, %.1f um, %d loads) gets hold_repeat%d" [$inst getName] $why \
    $span [llength $loads] $count]
  incr count
}
foreach driver_name [lsort -unique [dict values $long_wires]] {
  set inst [$block findInst $driver_name]
  if {$second && [string match HB* [[$inst getMaster] getName]]} {
    repeat_delay_cell $inst "drives a pin over its slew limit"
  }
}

# CLOCK SINKS ON A LONG WIRE (split_clock_sinks, called after the hold repair in the first two
# passes and before it from the third; on the ecob variant of run rebuild-15b99b6 a split after
# it, clk_split024862 at u_drain.g_buffer[1].u_buffer.g_entry[0].row[128], clocked that flop
# 39 ps later and left -10.18 ps of hold at FF into it)
# The port registers' leaves (cts_pre.tcl) cluster by the register tree's order, and one leaf of
# run top-route-2583fe0 took a drain skid flop far from its seven fill skid neighbours
# (u_drain.u_skid.out_data[38], 78.7 ps of clock slew at TT against sign-off's 60). A buffer
# halfway along the wire splits it, unless sizing the leaf's buffer up brings the pin within the
# limit, as for the data pins.
proc split_clock_sinks {} {
  upvar block block
  upvar pass pass
  set clock_slew_limit 60.0
  set clock_splits 0
  if {$pass >= 3} {
    # From the third pass on the pins are read against 55 ps at SS: on the ecobf variant of run
    # rebuild-15b99b6 the resizer's SPEF read 94.9 to 102.5 ps at SS where sign-off's own
    # extraction read up to 104.9 ps at TT, so SS gives no margin on the check at TT. A leaf net
    # with two or more pins over the limit gets one BUFx12 at the centre of those pins that takes
    # them all: that ecobf leaf of u_drain.g_buffer[1].u_buffer.g_entry[0] was driven from 47 um
    # east of its 16 flops.
    set clock_slew_limit 55.0
    set over {}
    foreach pin [get_pins -hierarchical */CLK] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]] || [pin_slew $pin] <= $clock_slew_limit} {
        continue
      }
      dict lappend over [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set groups 0
    dict for {net_name pins} $over {
      if {[llength $pins] < 2} {
        continue
      }
      set dbu [$block getDbUnitsPerMicron]
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $pins] / $dbu}]
      set y [expr {$sum_y / [llength $pins] / $dbu}]
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin}]]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name clk_group$groups -net_name clk_group_net$groups
      puts [format "ECO route: clock net %s, %d pins over %.0f ps (worst %.1f ps), clk_group%d at (%.2f, %.2f) um" \
        $net_name [llength $pins] $clock_slew_limit $worst $groups $x $y]
      incr groups
    }
    puts "ECO route: $groups clock nets with pins over $clock_slew_limit ps get a buffer at their pins"
  }
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set slew [pin_slew $pin]
    if {$slew <= $clock_slew_limit} {
      continue
    }
    set sink [sta::sta_to_db_pin $pin]
    set driver [[$sink getNet] getFirstOutput]
    set twin [stronger_twin [[[$driver getInst] getMaster] getName]]
    if {$twin ne ""} {
      set driver_cell [get_cells -quiet [[$driver getInst] getName]]
      if {$driver_cell eq ""} {
        error "ECO route: no cell [[$driver getInst] getName] for the driver of clock pin [get_full_name $pin]"
      }
      replace_cell $driver_cell $twin
      set sized_slew [pin_slew $pin]
      puts [format "ECO route: clock pin %s at %.1f ps, its driver %s to %s: %.1f ps" [get_full_name $pin] $slew \
        [[$driver getInst] getName] $twin $sized_slew]
      if {$sized_slew <= $clock_slew_limit} {
        continue
      }
      set slew $sized_slew
    }
    lassign [$sink getAvgXY] - sink_x sink_y
    lassign [$driver getAvgXY] - driver_x driver_y
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($sink_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($sink_y + $driver_y) / 2.0 / $dbu}]
    puts [format "ECO route: clock pin %s at %.1f ps, a buffer at (%.2f, %.2f) um" [get_full_name $pin] $slew $x $y]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$sink getNet] getName] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name clk_split$clock_splits -net_name clk_split_net$clock_splits
    incr clock_splits
  }
  puts "ECO route: $clock_splits clock pins over $clock_slew_limit ps split"
}
# PORT REGISTERS CLOCKED EARLY (third pass on)
# Each register named in ECO_ROUTE_CLOCK_DELAY (mk/top.mk, from sign-off's port-skew check) gets a
# BUFx4 beside it ahead of its clock pin, one delay step later.
proc clock_delays {} {
  set delays 0
  if {![info exists ::env(ECO_ROUTE_CLOCK_DELAY)]} {
    return
  }
  foreach name $::env(ECO_ROUTE_CLOCK_DELAY) {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] != 1} {
      error "ECO route: [llength $pin] clock pins match $name/CLK of ECO_ROUTE_CLOCK_DELAY, not one"
    }
    set sink [sta::sta_to_db_pin $pin]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$sink getAvgXY] - x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$sink getNet] getName] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_delay$delays -net_name clk_delay_net$delays
    puts [format "ECO route: clock pin %s gets clk_delay%d" [get_full_name $pin] $delays]
    incr delays
  }
}

# From the third pass on, clock pins are mended (split_clock_sinks and clock_delays, above) before the setup and
# hold repairs, so that both see the new clock arrivals.
if {$pass >= 3 && !$hold_only} {
  split_clock_sinks
  clock_delays
}

# SETUP BY BUFFERING AND SIZING
# The threshold-voltage ECO swaps cells only, and on the ecof variant of run rebuild-15b99b6 the
# five endpoints under its margin had no RVT cell left: fill_valid to u_fill.restart_lost[0, 2,
# 4, 14], -22.56 ps at SS, where an OA211x2 drove 25 fF of wire to its flop (174 ps of slew, 69 ps
# of setup time at the flop). The resizer buffers and sizes the paths under the same 15 ps margin
# (mk/top.mk, TOP_ECOF_SETUP_MARGIN) ahead of the hold repair, which then sees the new cells; it
# removes no buffer, so the hold buffers stay.
set setup_margin 15
if {$second && !$hold_only} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
}

# A tile's view has one delay table for each output arc, from the late analysis, so hold on a path
# out of a tile reads up to 6.3% of the arc better than the tile's own early arrival (scan_out[1] at
# SS, tile of run tile-route-27a6a56). Flat timing then failed 30 such endpoints at FF by up to
# 3.7 ps on the ecof variant of run top-route-2583fe0, where the views passed. The hold repair
# takes the tiles' arcs 0.95 x 0.937 = 0.89 early; sign-off's constraints stay as they are.
set tile_cells [get_cells -filter "ref_name == mxu_tile" *]
set_timing_derate -early 0.89 -cell_delay $tile_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
set_timing_derate -early 0.95 -cell_delay $tile_cells
foreach inst [$block getInsts] {
  if {!$second || [dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "" && $net ne "NULL" && [net_span $net] >= $delay_cell_span} {
    repeat_delay_cell $inst "new"
  }
}
puts "ECO route: $delay_repeaters delay cells on long wires get a buffer"
if {$balance} {
  # the changed clock nets carry the resizer's placement estimate here, the others their SPEF
  balance_report after $balance_registers
}

# DATA PINS ON A LONG WIRE
set wire_splits 0
dict for {name driver_name} $long_wires {
  set sink [sta::sta_to_db_pin [get_pins $name]]
  if {[$sink isOutputSignal]} {
    puts "ECO route: $name is a driver's own pin; its loads were handled with its driver"
    continue
  }
  set driver [[$sink getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne $driver_name} {
    puts "ECO route: $name has a new driver after the repair and is left as it is"
    continue
  }
  set slew [pin_slew [get_pins $name]]
  if {$slew <= [dict get $slew_limits $name]} {
    puts [format "ECO route: data pin %s at %.1f ps after its driver was sized, within %s" $name $slew \
      [dict get $slew_limits $name]]
    continue
  }
  lassign [$sink getAvgXY] - sink_x sink_y
  lassign [$driver getAvgXY] - driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($sink_x + $driver_x) / 2.0 / $dbu}]
  set y [expr {($sink_y + $driver_y) / 2.0 / $dbu}]
  puts [format "ECO route: data pin %s from %s, a buffer at (%.2f, %.2f) um" $name $driver_name $x $y]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$sink getNet] getName] -load_pins [list [get_pins $name]] \
    -location [list $x $y] -buffer_name wire_split$wire_splits -net_name wire_split_net$wire_splits
  incr wire_splits
}
puts "ECO route: $wire_splits data pins over their slew limit split"

if {$pass < 3} {
  split_clock_sinks
}

# PLACEMENT OF THE CHANGED CELLS ONLY
# Every cell that was there before and kept its master is locked while the new and resized ones are
# legalised, and set back to PLACED after. Each new cell keeps one site free on either side, so
# that new cells do not stand pin against pin in the spine's full rows. On run top-route-365d3ee
# the 20 um square that held 187 of the router's 513 violations also held 146 of the 981 new
# cells, though two squares with as many new cells routed clean; what else crowds that square was
# not traced.
set after_repair [eco_snapshot $block]
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [lmap name $new_cells {get_cells $name}] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [lindex [dict get $after_repair $name] 0]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when one of its pins is new, gone, or on a cell that moved or changed master.
set after [eco_snapshot $block]
set changed_insts {}
dict for {name now} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    dict set changed_insts $name 1
  }
}
set pins_after [ecor_net_pins $block]
set dirty {}
dict for {net names} $pins_after {
  set changed [expr {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $names}]
  if {!$changed} {
    foreach pin $names {
      if {[dict exists $changed_insts [file dirname $pin]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend dirty $net
  }
}
foreach net $dirty {
  set db_net [$block findNet $net]
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
}
puts "ECO route: [expr {[dict size $after] - [dict size $before]}] instances added, [dict size $changed_insts] added or changed, [llength $dirty] nets to route again"
global_route -end_incremental
if {$balance} {
  balance_remove_floating
}

# The edited database goes to the router in sessions of its own (eco_route_detail.tcl), with the
# record of the cells as they were for the proof.
set channel [open $::env(RESULTS_DIR)/6_${stem}_before.tcl w]
puts $channel [list set before $before]
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_${stem}_edits.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_${stem}_edits.sdc
