# CLOCK TREE SET-UP
# Clock wires are estimated on M5, where the trunks route, instead of the
# platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# TILE CLOCK PINS
# The tiles get a trunk of their own (cts_post.tcl), so their clock pins
# leave the net here and the tree builder sees only the top's registers and
# clock gates. Left on, the tiles joined the clock gates on one macro tree and
# the placed tile's clock pin load of about 1 pF each put them 3.5 ns late.
global tile_clock_pins
set tile_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/clk is not connected"
  }
  lappend tile_clock_pins [$inst getName]
  $pin disconnect
}
puts "Tile clock pins held out of the tree: [llength $tile_clock_pins]"
