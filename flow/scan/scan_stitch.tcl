# SCAN CHAINS
# After placement without pins, the scan flip-flops of each clock are cut into
# balanced chains by location. SCAN_CHAINS lists each clock port with its
# number of chains, and chains are numbered in that order. With SCAN_ENDS at
# south, a clock's flops are cut into strips of equal count from west to east;
# a chain runs north through the west half of its strip and back south through
# the east half, so both its ends are near the south edge. With west, the
# strips run from south to north and the chain goes east and back west.
# SDFH has only QN, so every stage inverts.
#
# Within each run of a chain, the flops of one clock gate follow each other:
# each gate's flops are ordered by place and the gate takes the place of
# their mean, among the flops that no gate drives. A shift path between two
# branches of the tree carries the skew between them, which the top's first
# tree put at up to 199 ps at SS, and ordered by place alone the chains
# crossed between the drain buffers' gated entries at most stages (about
# 9,000 hold buffers, run top-place-views).

set block [ord::get_db_block]
set chain_plan $::env(SCAN_CHAINS)
set chain_ends [expr {[info exists ::env(SCAN_ENDS)] ? $::env(SCAN_ENDS) : "south"}]
set last_excluded [expr {[info exists ::env(SCAN_LAST_EXCLUDE)] ? $::env(SCAN_LAST_EXCLUDE) : {}}]
if {$chain_ends ni {south west}} {
  utl::error FLW 932 "SCAN_ENDS is $chain_ends, not south or west"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Clock port that reaches a clock pin through buffers, inverters and clock
# gates, and the first gate on the way. The port is empty where the pin is
# driven by anything else, and the gate where no gate drives it.
proc clock_trace {pin} {
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $gate]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set pin [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [$inst findITerm A]
    } else {
      break
    }
  }
  return [list "" $gate]
}

# Entries {along across inst} in chain order along the run: ascending across,
# or descending with -decreasing, each clock gate's flops together at their
# mean place.
proc run_order {entries args} {
  set sums [dict create]
  foreach entry $entries {
    set gate [lindex [clock_trace [[lindex $entry 2] findITerm CLK]] 1]
    if {$gate ne ""} {
      dict incr sums $gate [lindex $entry 1]
      dict incr sums "$gate count"
    }
  }
  set keyed {}
  foreach entry $entries {
    set gate [lindex [clock_trace [[lindex $entry 2] findITerm CLK]] 1]
    if {$gate eq ""} {
      set place [lindex $entry 1]
      set group [[lindex $entry 2] getName]
    } else {
      set place [expr {[dict get $sums $gate] / [dict get $sums "$gate count"]}]
      set group $gate
    }
    lappend keyed [list $place $group [lindex $entry 1] $entry]
  }
  set keyed [lsort {*}$args -integer -index 2 $keyed]
  set keyed [lsort {*}$args -dictionary -index 1 $keyed]
  set keyed [lsort {*}$args -integer -index 0 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 3]
  }
  return $order
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# FLOPS BY CLOCK
# Sort keys are (along the strips, across them), so one ordering serves both
# edges.
set flops [dict create]
foreach {clock count} $chain_plan {
  dict set flops $clock {}
}
set foreign 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [lindex [clock_trace [$inst findITerm CLK]] 0]
  if {![dict exists $flops $clock]} {
    utl::warn FLW 933 "[$inst getName] is clocked by '$clock', which has no chain"
    incr foreign
    continue
  }
  lassign [centre $inst] x y
  if {$chain_ends eq "south"} {
    dict lappend flops $clock [list $x $y $inst]
  } else {
    dict lappend flops $clock [list $y $x $inst]
  }
}
if {$foreign} {
  utl::error FLW 934 "$foreign scan flip-flops are on no chain"
}

# STITCHING
set chain 0
foreach {clock count} $chain_plan {
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set total [llength $members]
  if {$total < $count} {
    utl::error FLW 931 "only $total scan flip-flops on $clock for $count chains"
  }

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set strip [lrange $members $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [run_order [lrange $strip 0 [expr {$half - 1}]]] \
      [run_order [lrange $strip $half end] -decreasing]]

    # A synchroniser's first stage may be metastable, so it never drives a
    # scan output: the nearest other flop takes the last place.
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [excluded [[lindex $order $tail 2] getName] $last_excluded]} {
      incr tail -1
    }
    if {$tail < 0} {
      utl::error FLW 935 "chain $chain has no flip-flop that may end it"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $order {
      set inst [lindex $entry 2]
      set scan_pin [$inst findITerm SI]
      if {[$scan_pin getNet] ne "NULL"} {
        $scan_pin disconnect
      }
      $scan_pin connect $previous
      set previous [output_net $block $inst]
    }

    # The RTL ties each scan output low. The tie goes, and the port takes
    # the chain's last QN.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      utl::error FLW 930 "no port scan_out\[$chain\]"
    }
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      set loads [llength [$tied getBTerms]]
      foreach pin [$tied getITerms] {
        set driver [$pin getInst]
        if {[string match TIE* [[$driver getMaster] getName]] &&
            [llength [$tied getITerms]] == 1 && $loads == 0} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $port connect $previous
    puts [format "Scan chain %d on %s: %d flip-flops, last %s" $chain $clock [llength $order] \
      [[lindex $order end 2] getName]]
    incr chain
  }
}
