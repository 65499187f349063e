# Holds the tile and the flow's settings to the floorplan and scan targets.
# Run through the flow's environment (make floorplan-check), which names the
# database in TILE_CHECK_ODB. Utilization is taken from the floorplan, before
# placement adds buffers.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# SETTINGS
foreach {name value} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M5 TILE_SCAN_CHAINS 8 TILE_UTILIZATION 56] {
  if {![info exists ::env($name)] || $::env($name) ne $value} {
    fail "flow setting $name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not $value"
  }
}

# UTILIZATION
set dbu 4000
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization at floorplan: %.2f%% (cells and macros over the core)" $utilization]
if {![near $utilization 56.0 1.0]} {
  fail [format "utilization %.2f%%, not 56%% within 1 point" $utilization]
}

# OUTLINE
read_db $::env(RESULTS_DIR)/$::env(TILE_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f x %.2f um, aspect ratio %.2f to 1" [um [$core dx]] [um [$core dy]] $aspect]
if {![near $aspect 1.5 0.15]} {
  fail [format "aspect ratio %.2f, not about 1.5" $aspect]
}

# MACROS
# kind: master, path, orientation, edges it must touch, the side its pins face
set kinds {
  activation fakeram_256x64     *feeder* MY {west}        east
  weight     fakeram7_128x64    *seq*    R0 {north}       west
  partial    fakeregfile_128x64 *acc*    R0 {east}        west
}
set halo_of(pin) $::env(TILE_PIN_HALO)
set halo_of(side) $::env(TILE_SIDE_HALO)
set macro_boxes {}
foreach {kind master_name pattern orientation edges pin_side} $kinds {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
      if {![string match $pattern [$inst getName]]} {
        fail "$kind SRAM [$inst getName] is not under $pattern"
      }
    }
  }
  set expected [expr {$kind eq "weight" ? 1 : 2}]
  if {[llength $found] != $expected} {
    fail "[llength $found] $kind SRAMs, not $expected"
  }
  foreach inst $found {
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macro_boxes [list $name $box $pin_side]
    if {[$inst getOrient] ne $orientation} {
      fail "$kind SRAM $name is [$inst getOrient], not $orientation"
    }
    # flush: within one M4 pitch, the track grid that the macros stand on
    foreach edge $edges {
      set flush [dict get {west {xMin xMin} east {xMax xMax} north {yMax yMax} south {yMin yMin}} $edge]
      if {abs([$box [lindex $flush 0]] - [$core [lindex $flush 1]]) > [[[ord::get_db_tech] findLayer M4] getPitch]} {
        fail "$kind SRAM $name is not flush with the core's $edge edge"
      }
    }
    # which way the signal pins face, from their mean position
    set sum 0.0
    set pins 0
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$pin getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    set facing [expr {$sum / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    if {$facing ne $pin_side} {
      fail "$kind SRAM $name has its pins facing $facing, not $pin_side"
    }
  }
}
set partial_boxes [lsort -integer -index 1 [lmap entry $macro_boxes {
  if {![string match *acc* [lindex $entry 0]]} continue
  list [lindex $entry 0] [[lindex $entry 1] yMin]
}]]
if {[llength $partial_boxes] && [lindex $partial_boxes 0 1] - [$core yMin] > [[[ord::get_db_tech] findLayer M4] getPitch]} {
  fail "the 1R1W stack does not start at the south corner"
}

# HALOS
# Each side of a macro that faces the core keeps its halo free of cells:
# the pin side TILE_PIN_HALO, the other sides TILE_SIDE_HALO. Cells are
# judged once they are legal; global placement only has to leave the
# keep-out in place.
set legal [expr {![string match 3_\[123\]_* $::env(TILE_CHECK_ODB)]}]
foreach entry $macro_boxes {
  lassign $entry name box pin_side
  foreach side {west east south north} {
    set width [expr {$side eq $pin_side ? $halo_of(pin) : $halo_of(side)}]
    set reach [expr {round($width * $dbu)}]
    switch $side {
      west  { set zone [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
      south { set zone [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
      north { set zone [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
    }
    lassign $zone x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    # a side within one track of the core edge has no room for a cell
    set track [[[ord::get_db_tech] findLayer M4] getPitch]
    if {$x2 - $x1 <= $track || $y2 - $y1 <= $track} {
      continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100)} {
        if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      fail "the $side halo ($width um) of $name has no keep-out"
    }
    if {!$legal} {
      continue
    }
    set intruders 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "$intruders cells in the $side halo ($width um) of $name"
    }
  }
}

# PINS
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set box [$port getBBox]
  if {[$box yMin] != [$die yMin]} {
    fail "pin $name is not on the south edge"
    continue
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5}} {
        fail "pin $name is on $layer"
      }
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match fill_* $name] && $x >= $middle} {
    fail "fill pin $name is on the east half"
  }
  if {[string match drain_* $name] && $x <= $middle} {
    fail "drain pin $name is on the west half"
  }
  if {$name eq "clk" && abs($x - $middle) > 2 * $dbu} {
    fail [format "clk is %.2f um from the middle of the edge" [um [expr {$x - $middle}]]]
  }
}

# SUPPLY LAYERS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 5} {
        fail "$net_name has a shape on [$layer getName]"
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M5"} {
          fail "$net_name pin on [[$shape getTechLayer] getName], not M5"
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through scan inputs and QN
# outputs, and through any buffer or inverter that repair put in between.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL"} {
      fail "[$inst getName] has no scan enable"
    }
  }
}
proc next_stage {net} {
  # the scan flop whose SI the net reaches, or the scan_out port it ends on
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}
set lengths {}
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set stage [next_stage $net]
    if {[llength $stage] == 0} {
      fail "chain $chain breaks after $length flip-flops"
      break
    }
    lassign $stage kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      break
    }
    set name [$object getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain meets $name twice"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
set stitched [llength [lsearch -all [dict values $scan_flops] 1]]
puts "scan chains: [llength $lengths], lengths $lengths, $stitched of [dict size $scan_flops] scan flip-flops"
if {$stitched != [dict size $scan_flops]} {
  fail "[expr {[dict size $scan_flops] - $stitched}] scan flip-flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: PASS"
