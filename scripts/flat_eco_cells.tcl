# CELLS FOR THE TOP'S LAST ECO, FROM FLAT TIMING
# Sign-off times the top with each tile as its Liberty view, and the view's setup arcs come from a
# session of the tile alone with no OCV derates and an ideal input slew. Flat timing (flat_timing.tcl)
# reads the tile's own netlist and parasitics, where the tile's clock tree takes the early derate,
# its input buffer the slew that the top delivers and its data path the late derate: on the ecof
# variant of run top-route-ce637ad a fill address bit into u_tile4 read +20.2 ps with the view and
# -15.2 ps flat. This script lists the top's cells on the flat setup paths with less slack than
# FLAT_ECO_MARGIN_PS, for the threshold-voltage ECO (flow/falun_mxu/eco.tcl, TOP_ECO_CELLS): each
# RVT cell of the top (not of a tile, which is hardened) with its LVT twin, one to a line.
# FLAT_ECO_CELLS names the list. Paths inside a tile alone are the tile's and are not listed.

foreach name {FLAT_ECO_CELLS FLAT_ECO_MARGIN_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_eco_cells: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] flat_load.tcl]

set margin $::env(FLAT_ECO_MARGIN_PS)
set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
# Points are read before any other timing query (see eco.tcl).
set cells {}
set tile_only 0
set fixed 0
foreach path $paths {
  set top_cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string first / $name] >= 0} {
      continue
    }
    incr top_cells
    set master [get_property $cell ref_name]
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
      dict set cells $name ${base}_ASAP7_75t_L
    } else {
      incr fixed
    }
  }
  if {$top_cells == 0} {
    incr tile_only
  }
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set channel [open $::env(FLAT_ECO_CELLS) w]
puts $channel "# Written by scripts/flat_eco_cells.tcl: $mode $corner, [llength $paths] endpoints under $margin ps\
  (worst [format %.1f $worst] ps), [dict size $cells] RVT cells of the top on their paths"
dict for {name twin} $cells {
  puts $channel "$name $twin"
}
close $channel
puts [format "flat_eco_cells: %s %s worst %.1f ps; %d endpoints under %s ps, %d of them on paths inside a tile alone;\
  %d RVT cells of the top listed (%d points on cells without an RVT master)" \
  $mode $corner $worst [llength $paths] $margin $tile_only [dict size $cells] $fixed]
if {$tile_only > 0} {
  puts "flat_eco_cells: WARNING: $tile_only endpoints under the margin have no cell of the top on their path"
}
