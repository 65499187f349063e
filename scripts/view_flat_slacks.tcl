source [file join [file dirname [info script]] flat_load.tcl]

# TIMING
# Clock reconvergence pessimism removal is turned off. A pin's slack in the timing graph takes the
# required time of its endpoint's worst path, and with the removal on that time can carry a credit
# that the path through the pin does not get: with the views, u_tile7/err_uncorrectable read
# 507.8 ps of hold slack at SS on the base variant of run base10, and its worst path 473.9 ps. The
# common clock path of a path across a tile's edge lies in the top's tree, the same on both sides,
# so the difference is compared without the credit. Pin slacks are read from the last update, so
# both path searches run first.
set sta_crpr_enabled 0
report_checks -path_delay max -group_path_count 20 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $prefix.hold.rpt

# SLACK AT EACH TILE PIN
# A view's pin is a leaf pin with its own slack. Flat, a tile pin is hierarchical and has none, so
# its slack is the worst over the leaf pins on the far side of the edge: the loads inside the tile
# for an input, the loads outside it for an output. Every path through those loads crosses the edge
# at this pin. The output's driver is not used because it can also feed the tile's own logic.
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "-"}]
}

proc worst_slack {pins side} {
  set worst "-"
  set where "-"
  foreach pin $pins {
    set slack [pin_slack $pin $side]
    if {$slack ne "-" && ($worst eq "-" || $slack < $worst)} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

set table [open $prefix.tile_pins w]
puts $table "# $mode $corner [expr {$tile_view eq {} ? {flat} : {views}}]: tile pin direction leaves setup_ps setup_leaf hold_ps hold_leaf"
set rows 0
set bare {}
foreach tile $::env(FLAT_TILES) {
  foreach pin [get_pins -quiet $tile/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $tile/] end]
    set direction [get_property $pin direction]
    if {$tile_view ne ""} {
      set leaves [list $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set leaves {}
      if {[llength $net]} {
        foreach load [sta::net_load_pins $net] {
          set inside [string match $tile/* [get_full_name $load]]
          if {$inside == ($direction eq "input")} {
            lappend leaves $load
          }
        }
      }
    }
    if {[llength $leaves] == 0} {
      lappend bare $name
    }
    lassign [worst_slack $leaves max] setup setup_leaf
    lassign [worst_slack $leaves min] hold hold_leaf
    puts $table [format "%s %s %s %d %s %s %s %s" $tile $port $direction [llength $leaves] $setup $setup_leaf $hold $hold_leaf]
    incr rows
  }
}
close $table
puts "view_flat: $mode $corner [expr {$tile_view eq {} ? {flat} : {views}}], $rows tile pins,\
  [llength $bare] without a leaf pin on the far side[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"
if {$rows == 0} {
  puts "view_flat: no tile pin found"
  exit 1
}
