# FEED POINTS
# Prints the [power] sources of signoff/falun_mxu.toml: for each 16 um pad
# footprint of a rail on the 50 um feed grid (VDD from (25, 25) um, VSS from
# (50, 50) um), a point every 4 um along each M9 strap of that rail under the
# footprint. Footprints that would cross the die's edge are left out.
# Run: FEEDS_ODB=<database> openroad -exit -no_init -no_splash flow/falun_mxu/feeds.tcl

read_db $::env(FEEDS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set grid 50.0
set half 8.0
set step 4.0

foreach {rail origin} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }

  set points {}
  set footprints 0
  for {set x $origin} {$x + $half <= $die_width} {set x [expr {$x + $grid}]} {
    for {set y $origin} {$y + $half <= $die_height} {set y [expr {$y + $grid}]} {
      set covered 0
      foreach strap $straps {
        lassign $strap left right bottom top
        set centre [expr {($left + $right) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} {
          continue
        }
        for {set along [expr {$y - $half}]} {$along <= $y + $half} {set along [expr {$along + $step}]} {
          if {$along >= $bottom && $along <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $along]
            set covered 1
          }
        }
      }
      if {!$covered} {
        error [format "no %s strap on M9 under the footprint at (%.1f, %.1f) um" $rail $x $y]
      }
      incr footprints
    }
  }
  puts "# $rail: $footprints footprints, [llength $points] points"
  puts "sources.$rail = \["
  foreach {a b c d e} $points {
    puts "  [join [lsearch -all -inline -not [list $a $b $c $d $e] {}] {, }],"
  }
  puts "\]"
}
