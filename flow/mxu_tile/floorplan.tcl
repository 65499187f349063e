# TILE OUTLINE
# Sourced before the floorplan is made. The core is at least as tall as the
# two stacked activation SRAMs and the gap between them, and has the area
# that 56% utilization needs at an aspect ratio of 1.5. Flip-flops are counted at the size of their scan twins, which replace
# them right after this step.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# height from the activation SRAM stack, or taller where the area needs it
# to keep the aspect ratio
set stack_master [[ord::get_db] findMaster fakeram_256x64]
set stack_height [expr {2.0 * [$stack_master getHeight] / $dbu + $::env(TILE_STACK_GAP)}]
set core_area [expr {($cell_area + $macro_area) / ($::env(TILE_UTILIZATION) / 100.0)}]
set core_height [expr {max($stack_height, sqrt($core_area / $::env(TILE_ASPECT_RATIO)))}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

# width from the utilization
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

set margin_x [expr {ceil($::env(TILE_CORE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(TILE_CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# OUTLINE GOAL
if {![string is double -strict $::env(TILE_DIE_AREA_MAX)]} {
  error "tile outline: no die area goal in the limits"
}
# A netlist that has grown since the goal was set is packed tighter, up to one
# point of utilization over the plan's, rather than let the outline pass the
# goal. The core shrinks a site or a row at a time, keeping the aspect ratio.
set goal $::env(TILE_DIE_AREA_MAX)
while {$die_width * $die_height > $goal} {
  if {$core_width / $core_height > $::env(TILE_ASPECT_RATIO) || $core_height - $row_height < $stack_height} {
    set core_width [expr {$core_width - $site_width}]
  } else {
    set core_height [expr {$core_height - $row_height}]
  }
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
}
set packed [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$packed > $::env(TILE_UTILIZATION) + 1.0} {
  error [format "tile outline: the goal of %s um2 leaves %.2f x %.2f um of core, %.1f%% utilization" \
    $goal $core_width $core_height $packed]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Tile outline: cells %.1f um2 with scan, macros %.1f um2, core %.2f x %.2f um (%.2f to 1), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
