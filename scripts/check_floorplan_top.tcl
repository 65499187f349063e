# Holds the top's layout to its floorplan: die from the tile's outline, tile rows and orientations,
# channels, pin edges and layers, and the cells' share of the free area. Reads TOP_CHECK_ODB.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach name {TOP_CHECK_ODB TOP_PLACE_DENSITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan_top: $name is not set"
    exit 1
  }
}
if {![file readable $::env(TOP_CHECK_ODB)]} {
  puts "check_floorplan_top: cannot read $::env(TOP_CHECK_ODB)"
  exit 1
}
read_db $::env(TOP_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# PLAN
set margin 5.0
set north_strip 8.0
set spine_height 24.0
set channel_limit 10.0
set tolerance 0.05

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    dict set tiles [$inst getName] $inst
  }
}
if {[dict size $tiles] != 8} {
  fail "[dict size $tiles] mxu_tile instances, not 8"
}
set master [[lindex [dict values $tiles] 0] getMaster]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]
puts [format "tile %.3f x %.3f um" $tile_width $tile_height]

set expected_width [expr {2 * $margin + 4 * $tile_width + 3 * $channel_limit}]
set expected_height [expr {$margin + 2 * $tile_height + $spine_height + $north_strip}]
puts [format "die %.3f x %.3f um, planned %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $expected_width $expected_height]
if {abs([um [$die dx]] - $expected_width) > $tolerance || abs([um [$die dy]] - $expected_height) > $tolerance} {
  fail "die is not the planned outline"
}

for {set index 0} {$index < 8} {incr index} {
  set name u_tile$index
  if {![dict exists $tiles $name]} {
    fail "no tile $name"
    continue
  }
  set inst [dict get $tiles $name]
  set box [$inst getBBox]
  set row [expr {$index < 4 ? "top" : "bottom"}]
  set orientation [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  set x [expr {$margin + ($index % 4) * ($tile_width + $channel_limit)}]
  set y [expr {$index < 4 ? $margin + $tile_height + $spine_height : $margin}]
  # Snapping to the routing grid keeps each channel at or below its limit, so a tile may sit up
  # to two sites a column west of the plan, never east of it.
  set drift [expr {[um [$box xMin]] - $x}]
  if {$drift > $tolerance || $drift < -(0.12 * ($index % 4) + $tolerance) || abs([um [$box yMin]] - $y) > $tolerance} {
    fail [format "%s at (%.3f, %.3f), planned (%.3f, %.3f)" $name [um [$box xMin]] [um [$box yMin]] $x $y]
  }
}

# CHANNELS
foreach row {{u_tile0 u_tile1 u_tile2 u_tile3} {u_tile4 u_tile5 u_tile6 u_tile7}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {![dict exists $tiles $west] || ![dict exists $tiles $east]} continue
    set gap [um [expr {[[[dict get $tiles $east] getBBox] xMin] - [[[dict get $tiles $west] getBBox] xMax]}]]
    puts [format "channel %s to %s: %.3f um" $west $east $gap]
    if {$gap < 0 || $gap > $channel_limit} {
      fail [format "channel between %s and %s is %.3f um" $west $east $gap]
    }
  }
}
if {[dict exists $tiles u_tile0] && [dict exists $tiles u_tile4]} {
  set spine [um [expr {[[[dict get $tiles u_tile0] getBBox] yMin] - [[[dict get $tiles u_tile4] getBBox] yMax]}]]
  puts [format "spine %.3f um" $spine]
  if {abs($spine - $spine_height) > $tolerance} {
    fail [format "spine is %.3f um, not %.1f" $spine $spine_height]
  }
}

# PINS
# edge and layer for each port group, and for the north groups the span around the middle
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set box [$port getBBox]
  set north [expr {[$box yMax] == [$die yMax]}]
  set west [expr {[$box xMin] == [$die xMin]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$name eq "clk" || [string match fill_* $name] || [string match drain_* $name]} {
    set edge north
    set layer M5
  } else {
    set edge west
    set layer M4
  }
  if {($edge eq "north" && !$north) || ($edge eq "west" && !$west)} {
    fail "pin $name is not on the $edge edge"
    continue
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        fail "pin $name is on [[$shape getTechLayer] getName], not $layer"
      }
    }
  }
  set offset [um [expr {$x - $middle}]]
  if {$name eq "clk" && abs($offset) > 1.0} {
    fail [format "clk is %.2f um from the middle of the north edge" $offset]
  }
  if {[string match fill_* $name] && $offset > -4.0} {
    fail [format "fill pin %s is %.2f um from the middle, not west of it" $name $offset]
  }
  if {[string match drain_* $name] && $offset < 4.0} {
    fail [format "drain pin %s is %.2f um from the middle, not east of it" $name $offset]
  }
}

# UTILIZATION
# Cells over the core area that the tiles leave free, for the whole die and for the north strip.
# The limit is the flow's placement density plus the 10 points that taps, the clock tree and repair
# can add after placement.
set limit [expr {100.0 * $::env(TOP_PLACE_DENSITY) + 10.0}]
set tile_area 0.0
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  set tile_area [expr {$tile_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $tile_area}]
set strip_bottom [expr {[$die yMax] - round($north_strip * $dbu)}]
set strip_area [expr {[um [$core dx]] * [um [expr {[$core yMax] - $strip_bottom}]]}]
set cell_area 0.0
set strip_cells 0.0
set overlaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$box yMin] >= $strip_bottom} {
    set strip_cells [expr {$strip_cells + $area}]
  }
  foreach tile [dict values $tiles] {
    set tile_box [$tile getBBox]
    if {[$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin] &&
        [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin]} {
      incr overlaps
    }
  }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set strip_utilization [expr {100.0 * $strip_cells / $strip_area}]
puts [format "cells %.0f um2 over %.0f um2 free: %.1f%%; north strip %.1f%%; limit %.1f%%" \
  $cell_area $free_area $utilization $strip_utilization $limit]
if {$utilization > $limit} {
  fail [format "utilization of the free area is %.1f%%, above %.1f%%" $utilization $limit]
}
if {$strip_utilization > $limit} {
  fail [format "utilization of the north strip is %.1f%%, above %.1f%%" $strip_utilization $limit]
}
if {$overlaps} {
  fail "$overlaps cells overlap a tile"
}

if {[llength $failures]} {
  puts "top floorplan check: [llength $failures] failures"
  exit 1
}
puts "top floorplan check: PASS"
