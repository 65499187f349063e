# OUTPUT BUFFERS AT THEIR PINS
# Global placement leaves a port's output buffer anywhere between its driver
# and the pin, and a buffer far from the south edge drives the rest of the way
# on the tile's own wire. A timing view gives only the buffer's slew at the
# pin, so such a pin reads faster in the view than in flat timing. Each output
# buffer is moved into the rows just above its pin before repair, which then
# sees the long wire inside the tile, on the buffer's input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_used 3
set moved 0
set furthest 0.0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![[$buffer getMaster] isCore] || [llength [$net getITerms]] != 1 || [$buffer findITerm A] eq "NULL"} {
    continue
  }

  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "port_buffers: [$bterm getName] has no pin"
  }
  set width [[$buffer getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
  set y [expr {[$core yMin] + ($moved % $rows_used) * $row_height}]
  lassign [$buffer getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
  set furthest [expr {max($furthest, $distance)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}

if {$moved == 0} {
  error "port_buffers: no output buffer found"
}
puts [format "port_buffers: %d output buffers moved to their pins, the furthest by %.1f um" $moved $furthest]

source [file join [file dirname [info script]] supply.tcl]
