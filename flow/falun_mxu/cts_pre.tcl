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

# REGISTER TRUNK
# The top's registers and clock gates all sit in the spine, 700 um long. Built
# by the tree builder from one root, their tree spread by up to 170 ps on
# routed wires against its estimate, and hold repair took about 14,000
# buffers (run top-route-98cde06). Here the register clock gets a trunk of its
# own: a buffer beside the clk pin, one at the spine's centre, and a binary
# tree along the spine to eight taps, one in the middle of each eighth of the
# spine, every tap at the same wire length from the root. Each tap drives a
# leaf for the clock gates of its eighth and leaves for its registers, below
# which this script builds the last level too. The tree builder works only on
# the gated nets and pclk (-clk_nets), and cts_post.tcl balances the leaves'
# mean arrivals with delay buffers.
global register_leaves
set register_leaves {}
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set trunk_cell BUFx24_ASAP7_75t_R
set segments 8

# The loads are OpenSTA pin objects: escaped names in the registers' paths
# don't survive a round trip through get_pins.
proc register_trunk_buffer {cell net loads x y name} {
  set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} {
    utl::error FLW 944 "clock buffer $name was not inserted"
  }
  return [[[$inst findITerm Y] getNet] getName]
}

# Repeaters. A trunk net drives its loads over up to 350 um of the spine,
# and unrepeated such a net read 418 ps of slew and 140 ps of wire delay at
# the slow corner on routed wires (run top-route-39b7737), where the tree had
# been balanced on placement estimates. Every load of a trunk net that lies
# more than a span from its driver gets a chain of repeaters, evenly spaced
# on the path that runs first along x from the driver, then along y to the
# load: along the spine, or down the middle channel. At 80 um on M4 or M5 a
# segment's wire adds about 12 ps of delay. The symmetric trunks get
# symmetric chains.
proc repeat_trunk_nets {prefix cell span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  set total 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] - drive_x drive_y
    set drive_x [expr {$drive_x / double($dbu)}]
    set drive_y [expr {$drive_y / double($dbu)}]
    # The loads as OpenSTA pins, as in register_trunk_buffer.
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set term [sta::sta_to_db_pin $pin]
      lassign [$term getAvgXY] - load_x load_y
      set load_x [expr {$load_x / double($dbu)}]
      set load_y [expr {$load_y / double($dbu)}]
      set along_x [expr {$load_x - $drive_x}]
      set along_y [expr {$load_y - $drive_y}]
      set length [expr {abs($along_x) + abs($along_y)}]
      set count [expr {int(ceil($length / $span)) - 1}]
      if {$count < 1} {
        continue
      }
      set load $pin
      set load_net [$net getName]
      # From the load back to the driver, each repeater driving the next.
      for {set index $count} {$index >= 1} {incr index -1} {
        set distance [expr {$length * $index / ($count + 1)}]
        if {$distance <= abs($along_x)} {
          set x [expr {$drive_x + ($along_x < 0 ? -$distance : $distance)}]
          set y $drive_y
        } else {
          set x $load_x
          set rest [expr {$distance - abs($along_x)}]
          set y [expr {$drive_y + ($along_y < 0 ? -$rest : $rest)}]
        }
        set repeater [insert_buffer -buffer_cell $cell -net $load_net -load_pins $load \
          -location [list $x $y] -buffer_name ${prefix}_repeat -net_name ${prefix}_repeat]
        set load [get_pins "[get_full_name $repeater]/A"]
        incr total
      }
    }
  }
  puts "Repeaters on the trunk nets of $prefix: $total"
  return $total
}

# The spine lies between the south row's tops and the north row's bottoms.
set spine_bottom 0
set spine_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
  }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set segment_width [expr {[$core dx] / double($dbu) / $segments}]

# PORT REGISTERS
# The registers that drive or sample a port of the cluster (the fabric's skid
# registers in the north strip, the fault outputs at the west end) are held
# to one another's clock arrival, as the port budgets assume. Mixed into the
# eighths' leaves with the registers around them, they were 35.4 ps from
# their mean at this stage (run top-route-7143c9a), so they get leaves of their own, which
# cts_post.tcl balances at the slow corner. Ports are the same as the skew
# check's: no clock, reset or test port.
source scripts/port_walk.tcl
global port_leaves
set port_leaves {}
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk rst_n presetn test_mode scan_en} || [string match scan_* $name] ||
      [string match tile_scan_* $name]} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set found {}
  set seen {}
  walk $net [expr {[get_property $port direction] eq "input" ? "forward" : "backward"}] found seen 0
  foreach inst [dict keys $found] {
    dict set port_registers [[sta::sta_to_db_inst $inst] getName] 1
  }
}
puts "Port registers: [dict size $port_registers]"

# TILE-FACING REGISTERS
# The registers that drive or sample a tile pin are held within 30 ps of
# their mean, tile by tile, by the tile's port budgets. On the eighths' leaves
# they lay 52.5 to 70.3 ps from it (run top-eco-balance-2583fe0), the fill
# tree's merged column registers and the status registers furthest, so they
# get leaves of their own too, balanced with the port leaves.
set tile_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} {
    continue
  }
  foreach pin [get_pins [$inst getName]/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk rst_n test_mode scan_en} || [string match scan_* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set found {}
    set seen {}
    walk $net [expr {[get_property $pin direction] eq "input" ? "backward" : "forward"}] found seen 0
    foreach register [dict keys $found] {
      set register_name [[sta::sta_to_db_inst $register] getName]
      if {![dict exists $port_registers $register_name]} {
        dict set tile_registers $register_name 1
      }
    }
  }
}
puts "Tile-facing registers: [dict size $tile_registers]"

# Sinks by eighth and kind. Anything else on the net stops the run, so that
# no sink is left off the trunk unseen.
#
# NORTH STRIP
# The north ports' registers stand in the strip above the north tiles
# (port_registers.tcl), and so do some of their neighbours. Hung from the
# spine's taps, a leaf there was reached by 130 um of wire up a channel, and
# such leaves read 857 to 880 ps slow against 590 to 606 fast where the
# spine's leaves read about 0.6 as much fast as slow, so the balance, which
# weighs both corners, left the leaves 842 to 971 ps apart at the slow corner
# (run top-cts-3af1edc). The strip's registers get a trunk of their own from
# the root, which stands in the strip under the clk pin, and their leaves are
# brought to the others' arrival by delay buffers, as the spine's are.
set north_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    set north_bottom [expr {max($north_bottom, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set north_sinks [dict create]
set north_pins {}
set spine_pins {}
set sinks [dict create]
set sink_x [dict create]
set all_sinks {}
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    set kind reg
    if {[dict exists $port_registers [$inst getName]]} {
      set kind port
    } elseif {[dict exists $tile_registers [$inst getName]]} {
      set kind tile
    }
  } else {
    utl::error FLW 945 "[get_full_name $pin] ($master) is neither a register nor a clock gate"
  }
  lassign [$inst getLocation] x y
  set segment [expr {min($segments - 1, max(0, int(($x / double($dbu) - $core_x0) / $segment_width)))}]
  if {$kind ne "gate" && $y / double($dbu) >= $north_bottom} {
    dict lappend north_sinks "n $kind" $pin
    lappend north_pins $pin
  } else {
    dict lappend sinks "$segment $kind" $pin
    lappend spine_pins $pin
  }
  dict set sink_x $pin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend all_sinks $pin
}
proc sinks_between {sinks first last} {
  set pins {}
  dict for {key list} $sinks {
    if {[lindex $key 0] >= $first && [lindex $key 0] <= $last} {
      lappend pins {*}$list
    }
  }
  return $pins
}

set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$port_box yMin] / double($dbu) - 6.0}]
set center_x [expr {$core_x0 + $segments * $segment_width / 2}]
set root_net [register_trunk_buffer $trunk_cell [$clock_net getName] $all_sinks $root_x $root_y clk_reg_root]
global north_net
set north_net ""
if {[llength $north_pins]} {
  set north_net [register_trunk_buffer $trunk_cell $root_net $north_pins [expr {$root_x + 2.0}] $root_y \
    clk_reg_north]
}
set net [register_trunk_buffer $trunk_cell $root_net $spine_pins $center_x [expr {$spine_y + 3.0}] clk_reg_spine]

# Each level halves the span: halves, quarters, eighths.
# An eighth's registers are split into leaves of at most one clock gate's
# fanout (136), halving each group across its longer side, so that every
# leaf's tree has about the same depth and wire. The middle channel holds
# some 600 registers up to 120 um above the spine. Leaves of 17 and 818
# registers, balanced with delay buffers at the slow corner, were 80 to
# 180 ps apart at the fast one, since a big tree's wire delay shrinks less
# than the buffers' delay does. Each leaf's buffer stands at its registers'
# centre.
set leaf_size 136

# The tree builder takes no net that a buffer drives: of the 73 nets named in
# -clk_nets it found only the clock gates' and pclk, and left each register
# leaf driving up to 136 clock pins (slews of 290 to 360 ps at FF). So every
# register leaf gets a level of its own below it: clusters of at most 16
# registers, halved the same way, each behind a buffer at its registers'
# centre, about the fanout of the tree builder's own last level.
set cluster_size 16

# In port leaves of 136 the leaf's wires and the repeaters on far clusters
# still spread the port registers by 125 ps at this stage (a trial on the
# placement of run top-route-7143c9a). Their leaves hold 32 and their
# clusters 8, so each leaf's tree is short and alike: 18 ps from the mean.
set port_leaf_size 32
set port_cluster_size 8

# Tile-facing registers lie along the spine beside their tile's pins, so
# their leaves can be larger than the port leaves.
set tile_leaf_size 64
set tile_cluster_size 16

# Longest side of a leaf's and of a cluster's registers (um), by kind. With
# no bound on the other registers' leaves, two of them that reached from the
# spine into the channels read 862.0 and 804.2 ps slow against 598.4 and
# 551.3 fast, and the balance, which weighs both corners, left the leaves
# 838.6 to 955.7 ps apart at the slow corner (run top-cts-deb9910).
set leaf_span [dict create reg 60.0 port 30.0 tile 40.0]
set cluster_span [dict create reg 20.0 port 10.0 tile 15.0]

# A group is halved while it has more than size registers or, for the port and
# tile-facing kinds, while its longer side exceeds span um. By count alone, one
# port leaf of 32 held the fault registers and fill skid registers 100 um
# apart, and its two clusters came 185 ps apart behind one leaf buffer (run
# top-cts-a000cc1, the north port registers at their pins): 122.5 ps from the
# port registers' mean.
proc register_groups {pins sink_x size {span 1e9}} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set placed {}
  foreach pin $pins {
    lappend placed [concat [dict get $sink_x $pin] [list $pin]]
  }
  set spans {}
  foreach axis {0 1} {
    set values [lsort -real [lmap entry $placed {lindex $entry $axis}]]
    lappend spans [expr {[lindex $values end] - [lindex $values 0]}]
  }
  if {[llength $pins] <= $size && [tcl::mathfunc::max {*}$spans] <= $span} {
    return [list $pins]
  }
  set axis [expr {[lindex $spans 1] > [lindex $spans 0] ? 1 : 0}]
  set sorted [lmap entry [lsort -real -index $axis $placed] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $sink_x $size $span] \
    [register_groups [lrange $sorted $half end] $sink_x $size $span]]
}

proc centre {pins sink_x} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [dict get $sink_x $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# The leaves of one eighth (label: its index) or of the north strip (n), by
# kind, each with its clusters below it, driven from net.
proc register_leaves_of {sinks net first} {
  upvar trunk_cell trunk_cell sink_x sink_x leaf_size leaf_size cluster_size cluster_size \
    port_leaf_size port_leaf_size port_cluster_size port_cluster_size tile_leaf_size tile_leaf_size \
    tile_cluster_size tile_cluster_size leaf_span leaf_span cluster_span cluster_span
  global register_leaves port_leaves
  foreach kind {reg port tile} {
    if {![dict exists $sinks "$first $kind"]} {
      continue
    }
    set group 0
    set size [dict get [dict create reg $leaf_size port $port_leaf_size tile $tile_leaf_size] $kind]
    foreach members [register_groups [dict get $sinks "$first $kind"] $sink_x $size \
      [dict get $leaf_span $kind]] {
      set leaf [register_trunk_buffer $trunk_cell $net $members {*}[centre $members $sink_x] \
        clk_reg_${kind}${first}_$group]
      lappend register_leaves $leaf
      if {$kind ne "reg"} {
        lappend port_leaves $leaf
      }
      set cluster 0
      set size [dict get [dict create reg $cluster_size port $port_cluster_size tile $tile_cluster_size] $kind]
      foreach pins [register_groups $members $sink_x $size [dict get $cluster_span $kind]] {
        register_trunk_buffer $trunk_cell $leaf $pins {*}[centre $pins $sink_x] \
          clk_reg_${kind}${first}_${group}_$cluster
        incr cluster
      }
      incr group
    }
  }
}

proc register_trunk_level {sinks net first last} {
  upvar core_x0 core_x0 segment_width segment_width spine_y spine_y trunk_cell trunk_cell \
    sink_x sink_x leaf_size leaf_size cluster_size cluster_size port_leaf_size port_leaf_size \
    port_cluster_size port_cluster_size tile_leaf_size tile_leaf_size tile_cluster_size tile_cluster_size \
    leaf_span leaf_span cluster_span cluster_span
  global register_leaves port_leaves
  set count [expr {$last - $first + 1}]
  if {$count == 1} {
    if {[dict exists $sinks "$first gate"]} {
      set x [expr {$core_x0 + ($first + 0.5) * $segment_width}]
      lappend register_leaves [register_trunk_buffer $trunk_cell $net [dict get $sinks "$first gate"] \
        $x [expr {$spine_y - 3.0}] clk_reg_gate$first]
    }
    register_leaves_of $sinks $net $first
    return
  }
  set half [expr {$count / 2}]
  foreach {from to} [list $first [expr {$first + $half - 1}] [expr {$first + $half}] $last] {
    set pins [sinks_between $sinks $from $to]
    if {[llength $pins] == 0} {
      continue
    }
    set x [expr {$core_x0 + ($from + $to + 1) / 2.0 * $segment_width}]
    set branch [register_trunk_buffer $trunk_cell $net $pins $x [expr {$spine_y + 3.0}] clk_reg_${from}_$to]
    # At an eighth this buffer is the tap, and the next level its leaves.
    register_trunk_level $sinks $branch $from $to
  }
}
register_trunk_level $sinks $net 0 [expr {$segments - 1}]
if {$north_net ne ""} {
  register_leaves_of $north_sinks $north_net n
}
puts "North strip: [llength $north_pins] registers above y = [format %.2f $north_bottom] um on a trunk of their own"
repeat_trunk_nets clk_reg $trunk_cell 80.0

# The tree builder works on every clock gate's output and on pclk, and on
# nothing else.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} {
      lappend tree_nets [$out getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
# The tree builder splits -clk_nets at white space and looks each name up as
# it stands, so the names go in as one plain string, not as a Tcl list.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "]]
puts "Register trunk: [llength $all_sinks] sinks, [llength $register_leaves] leaves ([llength $port_leaves] of port and tile-facing registers), [llength $tree_nets] nets for the tree builder"
