# CLOCK TREE SET-UP
# Clock wires are estimated on M5, where the tree's trunks route, instead of
# the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their flip-flops. Their clock pins leave the net here, and
# cts_post.tcl hangs each one on the leaf net of the nearest flip-flop that
# shared its clock.
global tile_sram_clocks
set tile_sram_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" && [[$pin getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set partners {}
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {![[$sink_inst getMaster] isBlock] && [[$sink getMTerm] getName] eq "CLK" &&
          [string match *DF* [[$sink_inst getMaster] getName]]} {
        lappend partners [$sink_inst getName]
      }
    }
    if {[llength $partners] == 0} {
      continue
    }
    lappend tile_sram_clocks [list [$inst getName] [[$pin getMTerm] getName] $partners]
    $pin disconnect
  }
}
puts "SRAM clock pins held out of the tree: [llength $tile_sram_clocks]"
