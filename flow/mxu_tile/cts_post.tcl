# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside it, driven from the net
# above the leaf buffer of the nearest flip-flop that shared its clock, so it
# sits at the flops' depth. Hung on the leaf net itself, the wire out to the
# macro's edge slowed that net's clock pins to 96 ps at SS, which no size of
# leaf buffer mended.
global tile_sram_clocks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach entry $tile_sram_clocks {
  lassign $entry macro_name pin_name partners
  set macro [$block findInst $macro_name]
  set pin [$macro findITerm $pin_name]
  lassign [$pin getAvgXY] - pin_x pin_y
  set nearest ""
  set best 1e18
  foreach partner $partners {
    set flop [$block findInst $partner]
    if {$flop eq "NULL"} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set leaf_driver [$leaf getFirstOutput]
  if {$leaf_driver eq "NULL" || [[$leaf_driver getInst] findITerm A] eq "NULL"} {
    error "$macro_name/$pin_name: the leaf net [$leaf getName] has no buffer driving it"
  }
  set leaf_buffer [$leaf_driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "$macro_name/$pin_name: leaf buffer [$leaf_buffer getName] has no input net"
  }

  set name [string map {/ _} "clkbuf_sram_${macro_name}_$pin_name"]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set box [$macro getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$pin_x - [$sram_buffer getWidth] - round(2.0 * $dbu)}]
  } else {
    set x [expr {$pin_x + round(2.0 * $dbu)}]
  }
  $buffer setLocation $x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "$macro_name/$pin_name on $name, beside the leaf [$leaf getName] of [$nearest getName]"
}

# TIMING AFTER THE TREE
# Port budgets now count from the tree's mean arrival, so the constraints
# are read again before repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# Clock gates and leaf buffers sized for the clock slew limit (see
# clock_slew.tcl), before repair sees the tree's delays
source [file join [file dirname [info script]] clock_slew.tcl]
tile_clock_slew_repair $::env(TILE_CLOCK_SLEW_SS) 4 -placement

# Setup by the stock repair, hold by padding (see hold_pad.tcl)
source [file join [file dirname [info script]] hold_pad.tcl]
repair_timing_helper -setup
pad_hold $::env(HOLD_SLACK_MARGIN) 8 -placement
detailed_placement
check_placement -verbose
global_connect
