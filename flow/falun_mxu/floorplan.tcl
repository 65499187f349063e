# TILE ARRAY
# Two rows of four tiles lie around a horizontal spine. With the tile die at about 162.4 x 109.4 um:
#   width  = 5 (west margin) + 4 x 162.4 (tiles) + 3 x 10 (channels) + 5 (east margin) = 689.5 um
#   height = 5 (south margin) + 2 x 109.4 (tiles) + 24 (spine) + 8 (north strip) = 255.7 um
# config.mk sizes the die by the same sum from the tile's LEF, and this script takes the tile size
# from the same master, so the spine and channels come out at their planned widths.
set margin 5.0
set north_strip 8.0
set max_channel 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# OUTLINE GOAL
if {![string is double -strict $::env(TOP_DIE_AREA_MAX)]} {
  error "top outline: no die area goal in the limits"
}
if {$die_width * $die_height > $::env(TOP_DIE_AREA_MAX)} {
  error [format "top outline: %.2f x %.2f um is %.0f um2, over the goal of %s um2" \
    $die_width $die_height [expr {$die_width * $die_height}] $::env(TOP_DIE_AREA_MAX)]
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  error "expected eight mxu_tile instances, found [llength $tiles]"
}

set master [[lindex $tiles 0 1] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {($die_width - 2 * $margin - 4 * $tile_width) / 3}]
set spine [expr {$die_height - $margin - $north_strip - 2 * $tile_height}]
if {$channel < 0 || $channel > $max_channel} {
  error [format "channel of %.2f um between tiles is outside 0 to %.1f um" $channel $max_channel]
}
puts [format "Tile %.3f x %.3f um, channel %.3f um, spine %.3f um" $tile_width $tile_height $channel $spine]

# Tiles 0 to 3 form the top row and 4 to 7 the bottom row, west to east, so that the drain merge
# pairs each tile with the one across the spine.
# place_macro snaps each origin to the routing grid, which widened some channels to 10.014 um.
# Each tile is therefore placed against the east edge of the one to its west and moved back by a
# site until its channel is at most the limit. place_macro locks what it places.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set bottom_y $margin
set top_y [expr {$margin + $tile_height + $spine}]
set west_edge {}
foreach entry $tiles {
  lassign $entry index inst
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y $top_y
    set orientation R0
  } else {
    set y $bottom_y
    set orientation MX
  }
  if {$column == 0} {
    set x $margin
  } else {
    set x [expr {[lindex $west_edge end] + $channel}]
  }
  for {set tries 0} {$tries < 4} {incr tries} {
    if {$tries > 0} {
      $inst setPlacementStatus UNPLACED
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    if {$column == 0 || $x_min - [lindex $west_edge end] <= $max_channel + 1e-6} {
      break
    }
    set x [expr {$x - $site_width}]
  }
  if {$column > 0 && $x_min - [lindex $west_edge end] > $max_channel + 1e-6} {
    error [format "%s: channel of %.3f um to its west neighbour" [$inst getName] [expr {$x_min - [lindex $west_edge end]}]]
  }
  $inst setPlacementStatus FIRM
  if {$column == 3} {
    set west_edge {}
  } else {
    lappend west_edge [expr {[$box xMax] / double($dbu)}]
  }
  puts [format "%s %s at (%.3f, %.3f)" [$inst getName] $orientation $x_min [expr {[$box yMin] / double($dbu)}]]
}
