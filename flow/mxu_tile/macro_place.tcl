# MACRO PLACEMENT
# Every fakeram has its pins on the west edge of its R0 view. The activation
# SRAMs sit on the west edge mirrored (MY), so their pins face east into the
# feeder. The weight SRAM sits on the north edge above the PE array, R0, with
# its pins facing west to the sequencer beside it. The 1R1W SRAMs stack on the
# east edge from the south corner, R0, with their pins facing west into the
# accumulator. Every macro is flush with the core edge, because rows shorter
# than 14 um beside a macro get no tap. Macros stand on the M4 track grid,
# where their pins are, so a south or north edge may sit up to one M4 pitch
# inside the core, which leaves no room for a row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set pin_halo $::env(TILE_PIN_HALO)
set side_halo $::env(TILE_SIDE_HALO)

proc macros_of {master_name path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 910 "no $master_name instance matches $path_pattern"
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# placed outline of a macro, in um
proc outline {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# hard keep-out beside a macro, in um
proc keep_out {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Room for hold buffers: a soft blockage keeps global placement out of the
# band in front of a macro's pins, and repair may still legalize buffers
# there. Two um hold about six BUFx2 for each 1R1W input.
proc hold_band {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# ACTIVATION SRAMS
lassign [master_size fakeram_256x64] act_width act_height
lassign [macros_of fakeram_256x64 *feeder*] act_south act_north
place_macro -macro_name $act_south -location [list $core_llx [snap_up $core_lly 0 $track]] -orientation MY
place_macro -macro_name $act_north -location [list $core_llx [snap_down [expr {$core_ury - $act_height}] 0 $track]] \
  -orientation MY

lassign [outline $act_south] - - act_east south_top
lassign [outline $act_north] - north_bottom
keep_out $act_east $core_lly [expr {$act_east + $pin_halo}] $core_ury
keep_out $core_llx $south_top $act_east [expr {min($south_top + $side_halo, $north_bottom)}]
keep_out $core_llx [expr {max($north_bottom - $side_halo, $south_top)}] $act_east $north_bottom
hold_band [expr {$act_east + $pin_halo}] $core_lly [expr {$act_east + $pin_halo + $::env(TILE_HOLD_BAND)}] $core_ury

# 1R1W SRAMS
lassign [master_size fakeregfile_128x64] acc_width acc_height
lassign [macros_of fakeregfile_128x64 *acc*] acc_south acc_north
set acc_x [expr {$core_urx - $acc_width}]
place_macro -macro_name $acc_south -location [list $acc_x [snap_up $core_lly 0 $track]] -orientation R0
lassign [outline $acc_south] - - - acc_south_top
place_macro -macro_name $acc_north -location [list $acc_x [snap_up [expr {$acc_south_top + 2 * $side_halo}] 0 $track]] \
  -orientation R0

lassign [outline $acc_north] - acc_north_y - acc_top
keep_out [expr {$acc_x - $pin_halo}] $core_lly $acc_x [expr {$acc_top + $side_halo}]
keep_out $acc_x $acc_south_top $core_urx $acc_north_y
keep_out $acc_x $acc_top $core_urx [expr {$acc_top + $side_halo}]
hold_band [expr {$acc_x - $pin_halo - $::env(TILE_HOLD_BAND)}] $core_lly [expr {$acc_x - $pin_halo}] [expr {$acc_top + $side_halo}]

# WEIGHT SRAM
# Centred over the PE array, which lies between the two hold bands.
lassign [master_size fakeram7_128x64] weight_width weight_height
set weight [lindex [macros_of fakeram7_128x64 *seq*] 0]
set array_west [expr {$act_east + $pin_halo + $::env(TILE_HOLD_BAND)}]
set array_east [expr {$acc_x - $pin_halo - $::env(TILE_HOLD_BAND)}]
set weight_x [snap_down [expr {($array_west + $array_east - $weight_width) / 2}] $core_llx $site_width]
set weight_y [snap_down [expr {$core_ury - $weight_height}] 0 $track]
place_macro -macro_name $weight -location [list $weight_x $weight_y] -orientation R0

set weight_east [expr {$weight_x + $weight_width}]
keep_out [expr {$weight_x - $pin_halo}] [expr {$weight_y - $side_halo}] $weight_x $core_ury
keep_out $weight_east [expr {$weight_y - $side_halo}] [expr {$weight_east + $side_halo}] $core_ury
keep_out $weight_x [expr {$weight_y - $side_halo}] $weight_east $weight_y
hold_band [expr {$weight_x - $pin_halo - $::env(TILE_HOLD_BAND)}] [expr {$weight_y - $side_halo}] \
  [expr {$weight_x - $pin_halo}] $core_ury

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %s %s at %.3f %.3f .. %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
