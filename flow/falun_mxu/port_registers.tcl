# NORTH PORT REGISTERS AT THEIR PINS (before global placement)
# The fabric ports are on the north edge, above an 8 um strip, and global
# placement spread their registers from that strip down the channels to the
# spine, pulled by the fill and drain trees' roots: the drain port's 139
# output registers lay over 75 x 126 um, and drain_ready, which selects each
# of them, missed by 119.4 ps after the clock tree (run top-cts-82b9b44). The
# budget of a port counts from its pin, so each register that samples or
# drives a north port is set in the strip's top rows beside its pins, fixed
# while global placement places the logic around it, and released afterwards
# (port_registers_release.tcl) for the legalizer. The path on into the
# cluster keeps its whole cycle.
source scripts/port_walk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]

# Ports whose pin is on the north edge; clk has its own tree.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "port_registers: [$bterm getName] has no pin"
  }
  if {$pin_y >= $die_top - $dbu} {
    dict set ports [$bterm getName] $pin_x
  }
}
if {[dict size $ports] == 0} {
  error "port_registers: no port on the north edge"
}

# The registers behind each port, as the clock tree's port leaves find them.
set port_registers {}
dict for {name pin_x} $ports {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set found {}
  set seen {}
  walk $net [expr {[get_property [get_ports $name] direction] eq "input" ? "forward" : "backward"}] found seen 0
  dict set port_registers $name [lmap inst [dict keys $found] {[sta::sta_to_db_inst $inst] getName}]
}

# A register goes beside the mean of its data pins. A control port that
# reaches more than eight registers (drain_ready, fill_valid) only counts for a
# register that has no data pin.
set register_pins {}
set register_controls {}
dict for {name registers} $port_registers {
  set kind [expr {[llength $registers] > 8 ? "control" : "data"}]
  foreach register $registers {
    if {$kind eq "data"} {
      dict lappend register_pins $register [dict get $ports $name]
    } else {
      dict lappend register_controls $register [dict get $ports $name]
    }
  }
}
dict for {register xs} $register_controls {
  if {![dict exists $register_pins $register]} {
    dict set register_pins $register $xs
  }
}

# The strip's top rows, highest first. Registers go into the first rows_used
# of them, each at the free place nearest its target, leaving the rows below
# for their logic and the repair's buffers.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list $y $row]
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]
set rows_used 4
set top_y [lindex [[lindex $rows 0] getOrigin] 1]
set strip {}
foreach row $rows {
  if {[lindex [$row getOrigin] 1] != $top_y - [llength $strip] * [[$row getSite] getHeight]} {
    continue
  }
  lappend strip $row
  if {[llength $strip] == $rows_used} {
    break
  }
}
if {[llength $strip] < $rows_used} {
  error "port_registers: only [llength $strip] whole rows at the top of the core"
}

set targets {}
dict for {register xs} $register_pins {
  lappend targets [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $register]
}
set site_width [[[lindex $strip 0] getSite] getWidth]
set cursors {}
foreach row $strip {
  set box [$row getBBox]
  # each row's free intervals as {start end} pairs, in dbu, kept sorted
  lappend cursors [list [list [$box xMin] [$box xMax]]]
}

# The free place in a row nearest x for a cell of the given width, or {} if
# none; the intervals are cut where the cell is put.
proc nearest_place {intervals x width} {
  set best {}
  set best_distance 0
  set index 0
  foreach interval $intervals {
    lassign $interval start end
    if {$end - $start >= $width} {
      set at [expr {max($start, min($end - $width, $x))}]
      set distance [expr {abs($at - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $at]
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

set ::north_port_registers {}
set placed 0
set furthest 0.0
foreach entry [lsort -real -index 0 $targets] {
  lassign $entry target name
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {int(round(($target - $width / 2.0) / $site_width)) * $site_width}]
  set choice {}
  set choice_distance 0
  for {set row_index 0} {$row_index < [llength $strip]} {incr row_index} {
    set row [lindex $strip $row_index]
    set origin_x [lindex [$row getOrigin] 0]
    set place [nearest_place [lindex $cursors $row_index] $x $width]
    if {$place eq ""} {
      continue
    }
    lassign $place interval at
    set at [expr {$origin_x + (($at - $origin_x) / $site_width) * $site_width}]
    set distance [expr {abs($at - $x)}]
    if {$choice eq "" || $distance < $choice_distance} {
      set choice [list $row_index $interval $at]
      set choice_distance $distance
    }
  }
  if {$choice eq ""} {
    error "port_registers: no room in the strip for $name"
  }
  lassign $choice row_index interval at
  set row [lindex $strip $row_index]
  set intervals [lindex $cursors $row_index]
  lassign [lindex $intervals $interval] start end
  set pieces {}
  if {$at - $start >= $site_width} {
    lappend pieces [list $start $at]
  }
  if {$end - ($at + $width) >= $site_width} {
    lappend pieces [list [expr {$at + $width}] $end]
  }
  lset cursors $row_index [lreplace $intervals $interval $interval {*}$pieces]

  lassign [$inst getLocation] old_x old_y
  set y [lindex [$row getOrigin] 1]
  set furthest [expr {max($furthest, (abs($old_x - $at) + abs($old_y - $y)) / double($dbu))}]
  $inst setOrient [$row getOrient]
  $inst setLocation $at $y
  $inst setPlacementStatus FIRM
  lappend ::north_port_registers $name
  incr placed
}
puts [format "port_registers: %d registers of %d north ports fixed in the top %d rows, the furthest moved %.1f um" \
  $placed [dict size $ports] $rows_used $furthest]
