# SCAN CHAINS
# After placement without pins, the scan flip-flops are cut into balanced
# chains by location: strips of equal count from west to east, one chain a
# strip. A chain runs north through the west half of its strip and back
# south through the east half, so both its ends are near the south edge.
# SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set chains $::env(TILE_SCAN_CHAINS)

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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [concat [centre $inst] [list $inst]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "only $count scan flip-flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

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

  # The RTL ties each scan output low. The tie goes, and the port takes the
  # chain's last QN.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    foreach pin [$tied getITerms] {
      set driver [$pin getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  puts "Scan chain $chain: [llength $order] flip-flops"
}
