# SRAM CLOCKS
global tile_sram_clocks
set block [ord::get_db_block]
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
  $pin connect $leaf
  puts "$macro_name/$pin_name on [$leaf getName] beside [$nearest getName]"
}

# TIMING AFTER THE TREE
# Port budgets now count from the tree's mean arrival, so the constraints
# are read again before repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# Setup by the stock repair, hold by padding (see hold_pad.tcl)
source [file join [file dirname [info script]] hold_pad.tcl]
repair_timing_helper -setup
pad_hold $::env(HOLD_SLACK_MARGIN) 8 -placement
detailed_placement
check_placement -verbose
global_connect
