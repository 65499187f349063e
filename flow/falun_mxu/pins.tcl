# PIN PLACEMENT
# The fabric ports and clk are on the north edge, everything else on the west edge beside the
# west end of the spine. The spine is found from the placed tiles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set spine_bottom 0
set spine_top [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# NORTH EDGE
# clk sits at the middle, above the middle channel that carries the clock trunk down to the spine.
# Fill enters west of it and drain leaves east of it, matching the tiles' own pin order.
set_io_pin_constraint -pin_names clk -region [span top [expr {$middle_x - 1}] [expr {$middle_x + 1}]]
set_io_pin_constraint -pin_names [ports_matching $block {fill_*}] \
  -region [span top [expr {$middle_x - 140}] [expr {$middle_x - 4}]]
set_io_pin_constraint -pin_names [ports_matching $block {drain_*}] \
  -region [span top [expr {$middle_x + 4}] [expr {$middle_x + 140}]]

# WEST EDGE
# APB above the spine's middle, resets and faults at it, test ports below it.
set_io_pin_constraint -pin_names [ports_matching $block {apb_* pclk presetn}] \
  -region [span left $spine_middle [expr {$spine_middle + 36}]]
set_io_pin_constraint -pin_names [ports_matching $block {rst_n fault_*}] \
  -region [span left [expr {$spine_middle - 8}] $spine_middle]
set_io_pin_constraint -pin_names [ports_matching $block {test_mode scan_* tile_scan_*}] \
  -region [span left [expr {$spine_middle - 48}] [expr {$spine_middle - 8}]]
