# CLOCK SLEW
# Sign-off holds every clock pin to 60 ps at TT. The flow times SS and FF
# only, the tree builder keeps each clock gate at the size that mxu_icg gives
# it (ICGx1), and repair_design leaves clock nets alone. The first routed tile
# read 75.1 ps at TT on 23 clock pins (run tile-signoff-1d0b1cd).
#
# The kit's Liberty gives ICGx1 an output slew 1.61 times as long at SS as at
# TT, at 5, 15 and 30 fF alike (81.5 against 50.5 ps at 5 fF). A clock pin
# held to TILE_CLOCK_SLEW_SS at SS therefore stays under 60 ps at TT with that
# ratio's margin. Each driver of a clock net whose slowest sink pin is over
# the target is sized up one step of its family a round, until none is over
# or the family ends; those left over are listed.

proc tile_clock_families {} {
  return {
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20}
  }
}

# The next size of a master such as ICGx1_ASAP7_75t_R, or "" at a family's end
proc tile_clock_next_size {master} {
  if {![regexp {^(.*)(_ASAP7_75t_[RLS]+)$} $master - base suffix]} {
    return ""
  }
  foreach family [tile_clock_families] {
    set index [lsearch -exact $family $base]
    if {$index >= 0 && $index + 1 < [llength $family]} {
      return "[lindex $family [expr {$index + 1}]]$suffix"
    }
  }
  return ""
}

# Clock pins are the Liberty clock pins of registers, macros and gates.
proc tile_clock_slew_repair {target_ps rounds parasitics} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set over {}
    foreach clock_pin [get_pins -hierarchical -filter "is_clock == 1"] {
      set slew [get_property $clock_pin slew_max]
      if {$slew <= $target_ps} {
        continue
      }
      set net [get_nets -quiet -of_objects $clock_pin]
      if {$net eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $over $inst_name] || [lindex [dict get $over $inst_name] 0] < $slew} {
        dict set over $inst_name [list $slew $driver]
      }
    }
    if {[dict size $over] == 0} {
      puts "clock slew: every clock pin at or under $target_ps ps at the slow corner after [expr {$round - 1}] rounds"
      return
    }
    set sized 0
    dict for {inst_name entry} $over {
      lassign $entry slew driver
      set master [get_property [get_cells $inst_name] ref_name]

      # A driver whose own output is under the target loses the rest on the
      # wire, which no size mends.
      set driver_slew [get_property $driver slew_max]
      if {$driver_slew <= $target_ps} {
        puts [format "clock slew: %s (%s) gives %.1f ps and its net %.1f ps, on the wire" \
          $inst_name $master $driver_slew $slew]
        continue
      }
      set next [tile_clock_next_size $master]
      if {$next eq ""} {
        puts "clock slew: $inst_name ($master) drives [format %.1f $slew] ps and has no larger size"
        continue
      }
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$next] 0]
      puts "clock slew: $inst_name $master -> $next ([format %.1f $slew] ps)"
      incr sized
    }
    if {$sized == 0} {
      puts "clock slew: [dict size $over] drivers stay over $target_ps ps"
      return
    }
    estimate_parasitics $parasitics
  }
  puts "clock slew: stopped after $rounds rounds"
}
