foreach name {PIN_MAP_ODB PIN_MAP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_map: $name is not set"
    exit 1
  }
}
if {![file readable $::env(PIN_MAP_ODB)]} {
  puts "pin_map: cannot read $::env(PIN_MAP_ODB)"
  exit 1
}
read_db $::env(PIN_MAP_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "pin_map: $::env(PIN_MAP_ODB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set die [$block getDieArea]

# INTERFACES
# The first pattern that matches a port names its interface. A port that none
# matches stops the script, so that a new port is placed in the table by hand.
set interfaces {
  clk clock
  pclk APB
  presetn APB
  apb_* APB
  rst_n reset
  fill_* fill
  drain_* drain
  fault_* faults
  test_mode test
  scan_* test
  tile_scan_* test
}
proc interface_of {name} {
  foreach {pattern interface} $::interfaces {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  error "pin_map: port $name belongs to no interface"
}

# PINS
# Each signal port must have exactly one placed shape on the die's edge.
proc edge_of {name box} {
  set die $::die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    return [list north $x]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south $x]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west $y]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east $y]
  }
  error "pin_map: $name at ([um $x], [um $y]) um is not on the die's edge"
}

set groups [dict create]
set supplies [dict create]
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $shapes {
      set layer [[$box getTechLayer] getName]
      dict incr supplies [list $name $layer [lindex [edge_of $name $box] 0]]
    }
    continue
  }
  incr signal_ports

  if {[llength $shapes] != 1} {
    error "pin_map: $name has [llength $shapes] pin shapes, expected one"
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "pin_map: $name is not placed ([$bterm getFirstPinPlacementStatus])"
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  lassign [edge_of $name $box] edge along

  set bus $name
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus index
  set direction [string tolower [$bterm getIoType]]
  dict lappend groups [list $edge $bus $layer $direction] [list $index $along]
}

if {![dict size $groups]} {
  error "pin_map: no signal ports in $::env(PIN_MAP_ODB)"
}

# BUSES
# One row for each bus on one edge and layer, with the span of its pins'
# centres along that edge.
set edge_order {north west south east}
set rows {}
dict for {key bits} $groups {
  lassign $key edge bus layer direction
  set indices [lsort -integer -unique [lsearch -all -inline -not [lmap bit $bits {lindex $bit 0}] {}]]
  if {[llength $indices]} {
    if {[llength $indices] != [llength $bits]} {
      error "pin_map: $bus mixes indexed and plain ports"
    }
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if {$high - $low + 1 != [llength $indices]} {
      error "pin_map: $bus on the $edge edge has [llength $indices] of the bits $low to $high"
    }
    set label "$bus\[$high:$low\]"
    if {$high == $low} {
      set label "$bus\[$low\]"
    }
  } else {
    set label $bus
  }
  set positions [lsort -integer [lmap bit $bits {lindex $bit 1}]]
  set first [lindex $positions 0]
  set last [lindex $positions end]
  lappend rows [list [lsearch $edge_order $edge] $first $edge [interface_of $bus] $label $direction \
    [llength $bits] $layer [um $first] [um $last]]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tiles [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {![llength $tiles]} {
  error "pin_map: no block instances in $::env(PIN_MAP_ODB)"
}
set tiles [lsort -dictionary -index 0 $tiles]

# SPACING
# Margins to the die's edge, the channels between neighbours in a row and the
# spine between the two rows, from the instances' boxes.
proc spacing {tiles} {
  set die $::die
  set rows [dict create]
  foreach tile $tiles {
    dict lappend rows [lindex $tile 4] $tile
  }
  set channels {}
  foreach bottom [dict keys $rows] {
    set row [lsort -real -index 3 [dict get $rows $bottom]]
    for {set i 1} {$i < [llength $row]} {incr i} {
      lappend channels [expr {[lindex $row $i 3] - [lindex $row [expr {$i - 1}] 5]}]
    }
  }
  set x_min [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 3}]]
  set y_min [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 4}]]
  set x_max [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 5}]]
  set y_max [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 6}]]
  set found [list \
    [list "margin, west and east" "[format %.3f [expr {$x_min - [um [$die xMin]]}]] and [format %.3f [expr {[um [$die xMax]] - $x_max}]] um"] \
    [list "margin, south" "[format %.3f [expr {$y_min - [um [$die yMin]]}]] um"] \
    [list "north strip, above the top row" "[format %.3f [expr {[um [$die yMax]] - $y_max}]] um"]]
  if {[llength $channels]} {
    set narrow [format %.3f [tcl::mathfunc::min {*}$channels]]
    set wide [format %.3f [tcl::mathfunc::max {*}$channels]]
    lappend found [list "channels between tiles in a row" [expr {$narrow eq $wide ? "$narrow um" : "$narrow to $wide um"}]]
  }
  if {[dict size $rows] == 2} {
    lassign [lsort -real [dict keys $rows]] lower upper
    set lower_top [tcl::mathfunc::max {*}[lmap tile [dict get $rows $lower] {lindex $tile 6}]]
    lappend found [list "spine between the rows" [format "%.3f um (y = %.3f to %.3f um)" \
      [expr {$upper - $lower_top}] $lower_top $upper]]
  }
  return $found
}

# TABLES
proc list_table {out header rows} {
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  foreach row [linsert $rows 0 $header] {
    set marker "*"
    foreach cell $row {
      puts $out "   $marker - $cell"
      set marker " "
    }
  }
  puts $out ""
}

set out [open $::env(PIN_MAP_OUT) w]
puts $out ".. Generated by scripts/pin_map.tcl (make pin-map). Do not edit by hand."
puts $out ""
puts $out "Outline, tiles and pins"
puts $out "-----------------------"
puts $out ""
puts $out "Written by ``scripts/pin_map.tcl`` from ``$::env(PIN_MAP_ODB)``"
puts $out "(design ``[$block getName]``). Coordinates are in um from the die's"
puts $out "south-west corner, and a span runs between the centres of the first and"
puts $out "last pin of its row along the edge."
puts $out ""

set area [format %.0f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
regsub -all {(\d)(?=(\d{3})+$)} $area {\1,} area
set layout [list \
  [list "die" "[um [$die dx]] x [um [$die dy]] um"] \
  [list "die area" "$area um2"] \
  [list "signal ports" $signal_ports]]
lappend layout {*}[spacing $tiles]
list_table $out {item value} $layout

set table {}
foreach tile $tiles {
  lassign $tile name master orientation x_min y_min x_max y_max
  lappend table [list "``$name``" "``$master``" $orientation "$x_min, $y_min" "$x_max, $y_max"]
}
list_table $out {instance master orientation {south-west corner (um)} {north-east corner (um)}} $table

set table {}
foreach row $rows {
  lassign $row order first edge interface label direction count layer from to
  set span [expr {$count == 1 ? $from : "$from to $to"}]
  lappend table [list $edge $interface "``$label``" $direction $count $layer $span]
}
list_table $out {edge interface port direction pins layer {span (um)}} $table

set table {}
set keys [lsort -index 0 [dict keys $supplies]]
set keys [lsort -command {apply {{a b} {
  expr {[lsearch $::edge_order [lindex $a 2]] - [lsearch $::edge_order [lindex $b 2]]}
}}} $keys]
foreach key $keys {
  lassign $key name layer edge
  lappend table [list "``$name``" $layer $edge [dict get $supplies $key]]
}
if {[llength $table]} {
  list_table $out {{supply port} layer edge {strap ends}} $table
}
close $out
puts "pin_map: [llength $rows] rows for [llength $tiles] block instances written to $::env(PIN_MAP_OUT)"
