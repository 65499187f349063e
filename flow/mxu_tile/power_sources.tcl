# FEED POINTS FOR THE DROP ANALYSIS
# The tile is fed only where the top's M6 straps cross its M5 supply pins.
# Each crossing becomes a source in the [power] table of
# signoff/mxu_tile.toml, between the two marker lines there. The top's M6
# straps are 0.288 um wide at 2.16 um a net, VSS 0.384 um above VDD, and the
# first VDD strap starts 1.504 um from the edge. The tile takes the same
# offset from its own south edge, since its place in the top moves with
# every outline.
read_db $::env(TILE_POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 2.16
set first [dict create VDD [expr {1.504 + 0.144}] VSS [expr {1.504 + 0.384 + 0.144}]]

set lines {}
foreach net_name {VDD VSS} {
  # vertical M5 wires of the net, by their centre line
  set straps [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDY] <= [$wire getDX]} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      dict lappend straps $x [list [$wire yMin] [$wire yMax]]
    }
  }
  if {[dict size $straps] == 0} {
    error "power sources: $net_name has no M5 strap"
  }

  set points 0
  lappend lines "sources.$net_name = \["
  foreach x [lsort -integer [dict keys $straps]] {
    set row {}
    for {set y [dict get $first $net_name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
      set y_dbu [expr {round($y * $dbu)}]
      foreach span [dict get $straps $x] {
        if {$y_dbu >= [lindex $span 0] && $y_dbu <= [lindex $span 1]} {
          lappend row [format {["M5", %.3f, %.3f]} [expr {double($x) / $dbu}] $y]
          break
        }
      }
    }
    if {[llength $row]} {
      lappend lines "  [join $row {, }],"
      incr points [llength $row]
    }
  }
  lappend lines "\]"
  puts "$net_name: $points feed points on [dict size $straps] straps"
}

# SPLICE
set toml signoff/mxu_tile.toml
set channel [open $toml]
set text [read $channel]
close $channel
set begin "# Feed points, written by make tile-power-sources from the routed tile"
set end "# End of feed points"
set start [string first $begin $text]
set stop [string first $end $text]
if {$start < 0 || $stop < $start} {
  error "power sources: no marker lines in $toml"
}
set text "[string range $text 0 [expr {$start + [string length $begin]}]][join $lines \n]\n[string range $text $stop end]"
set channel [open $toml w]
puts -nonewline $channel $text
close $channel
puts "power sources: $toml updated"
