# Clock arrival at the registers that drive or sample a port, after the clock tree. Each clock's
# port registers must lie within SKEW_LIMIT_PS of their mean. At the top, the registers that drive or
# sample a tile pin are held against the tile's own port registers as well: the arrival at the tile's
# clk pin plus the tile's mean insertion must lie within TILE_OFFSET_LIMIT_PS of their mean.

foreach name {SKEW_ODB SKEW_LIBS SKEW_SDC SKEW_LEVEL SKEW_OUT SKEW_LIMIT_PS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_clock_skew: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SKEW_ODB) $::env(SKEW_LIBS) $::env(SKEW_SDC)] {
  if {![file readable $path]} {
    puts "port_clock_skew: cannot read $path"
    exit 1
  }
}
set level $::env(SKEW_LEVEL)
set limit $::env(SKEW_LIMIT_PS)
set excluded [expr {[info exists ::env(SKEW_EXCLUDE)] ? $::env(SKEW_EXCLUDE) : {}}]

# DESIGN
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  estimate_parasitics -placement
}
source $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# arrivals are read from the timing graph, so the timing is brought up to date first
sta::worst_slack_cmd max

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# LATENCY
# Late arrival of the rising clock edge at a register's clock pin, in ps, and the clock it belongs to.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
    return {}
  }
  set edge [[sta::find_clock $clock] time rise]
  return [list $clock [expr {([$path arrival] - $edge) * 1e12}]]
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return {}
}

# port registers: {clock {instance latency}}
source [file join [file dirname [info script]] port_walk.tcl]
proc port_registers {objects direction} {
  set registers {}
  foreach object $objects {
    set found {}
    set seen {}
    # a port's net carries its name; a macro pin is asked for its net
    if {[string first / [get_full_name $object]] < 0} {
      set net [get_nets -quiet [get_full_name $object]]
    } else {
      set net [get_nets -quiet -of_objects $object]
    }
    if {$net eq "" || $net eq "NULL"} continue
    walk $net $direction found seen 0
    foreach inst [dict keys $found] {
      set clock_pin [clock_pin $inst]
      if {$clock_pin eq ""} continue
      set arrival [latency $clock_pin]
      if {$arrival eq ""} continue
      dict set registers [lindex $arrival 0] [get_full_name $inst] [lindex $arrival 1]
    }
  }
  return $registers
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc judge {label registers limit} {
  set report {}
  dict for {clock members} $registers {
    set values [dict values $members]
    set average [mean $values]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set spread [expr {max($latest - $average, $average - $earliest)}]
    set line [format "%s %s: %d registers, mean %.1f ps, %.1f to %.1f ps, %.1f ps from the mean (limit %.1f)" \
      $label $clock [dict size $members] $average $earliest $latest $spread $limit]
    puts $line
    lappend report $line
    if {$average <= 0} {
      fail "$label $clock: no insertion delay, so no clock tree"
    }
    if {$spread > $limit} {
      fail [format "%s %s: a register is %.1f ps from the mean" $label $clock $spread]
      set worst [lsort -real -stride 2 -index 1 $members]
      puts "  earliest: [lrange $worst 0 1]  latest: [lrange $worst end-1 end]"
    }
  }
  return $report
}

# PORTS OF THIS LEVEL
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set registers [port_registers $inputs forward]
dict for {clock members} [port_registers $outputs backward] {
  dict for {inst value} $members {
    dict set registers $clock $inst $value
  }
}
if {![dict size $registers]} {
  fail "no register drives or samples a port"
}
set summary [judge "$level ports" $registers $limit]

# LEAF GROUPS
# Each port register's arrival by the buffer that drives its clock pin and by the leaf of the
# register trunk above it (a net named clk_reg_reg* or clk_reg_port*), so that a spread can be traced to its group.
proc clock_driver {inst} {
  set pin [clock_pin $inst]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$drivers eq ""} {
    return {}
  }
  return [list [get_full_name $net] [[lindex $drivers 0] instance]]
}
proc trunk_leaf {inst} {
  for {set depth 0} {$depth < 12} {incr depth} {
    lassign [clock_driver $inst] net driver
    if {$net eq ""} {
      return ""
    }
    if {[regexp {^clk_reg_(reg|port)\d+_\d+$} $net]} {
      return $net
    }
    set inst $driver
  }
  return ""
}
set groups [dict create]
if {[dict exists $registers clk]} {
  dict for {name value} [dict get $registers clk] {
    set inst [get_cells $name]
    set leaf [trunk_leaf $inst]
    if {$leaf eq ""} {
      continue
    }
    dict lappend groups "$leaf [lindex [clock_driver $inst] 0]" $value
  }
}
set group_lines {}
dict for {key values} $groups {
  lassign $key leaf net
  lappend group_lines [list $leaf $net [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set all_values {}
if {[dict exists $registers clk]} {
  set all_values [dict values [dict get $registers clk]]
}
set out [open $::env(SKEW_OUT) w]
foreach line $summary {
  puts $out $line
}
if {[llength $all_values]} {
  puts $out [format "insertion_ps %.1f" [mean $all_values]]
}
if {[dict exists $registers clk]} {
  dict for {name value} [dict get $registers clk] {
    set inst [get_cells $name]
    puts $out [format "register %s %.1f %s %s" $name $value [lindex [clock_driver $inst] 0] [trunk_leaf $inst]]
  }
}
foreach line [lsort -real -index 3 $group_lines] {
  puts $out [format "group %s %s: %d port registers, mean %.1f ps, %.1f to %.1f ps" {*}$line]
}

# TILE PINS
# The spine's registers on each tile pin against the tile's own port registers, whose insertion the
# tile's run wrote to SKEW_TILE_SUMMARY.
if {[info exists ::env(SKEW_TILE_SUMMARY)] && $::env(SKEW_TILE_SUMMARY) ne ""} {
  foreach name {TILE_OFFSET_LIMIT_PS SKEW_TILES} {
    if {![info exists ::env($name)]} {
      puts "port_clock_skew: $name is not set"
      exit 1
    }
  }
  set tile_insertion ""
  if {[file readable $::env(SKEW_TILE_SUMMARY)]} {
    set summary_file [open $::env(SKEW_TILE_SUMMARY)]
    regexp -line {^insertion_ps (\S+)} [read $summary_file] -> tile_insertion
    close $summary_file
  }
  if {$tile_insertion eq ""} {
    fail "no tile insertion in $::env(SKEW_TILE_SUMMARY)"
  } else {
    foreach tile $::env(SKEW_TILES) {
      set pins_in {}
      set pins_out {}
      foreach pin [get_pins $tile/*] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} {
          set clock_arrival [latency $pin]
          continue
        }
        set skip 0
        foreach pattern $excluded {
          if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        if {[get_property $pin direction] eq "input"} {
          lappend pins_in $pin
        } else {
          lappend pins_out $pin
        }
      }
      set spine [port_registers $pins_in backward]
      dict for {clock members} [port_registers $pins_out forward] {
        dict for {inst value} $members {
          dict set spine $clock $inst $value
        }
      }
      if {![dict exists $spine clk] || $clock_arrival eq ""} {
        fail "$tile: no spine register or no clock at its clk pin"
        continue
      }
      judge "$tile spine" [dict create clk [dict get $spine clk]] $limit
      set spine_mean [mean [dict values [dict get $spine clk]]]
      set tile_mean [expr {[lindex $clock_arrival 1] + $tile_insertion}]
      set offset [expr {$tile_mean - $spine_mean}]
      set line [format "%s: clk pin %.1f ps + insertion %.1f ps = %.1f ps against the spine's %.1f ps, offset %.1f ps (limit %.1f)" \
        $tile [lindex $clock_arrival 1] $tile_insertion $tile_mean $spine_mean $offset $::env(TILE_OFFSET_LIMIT_PS)]
      puts $line
      puts $out $line
      if {abs($offset) > $::env(TILE_OFFSET_LIMIT_PS)} {
        fail [format "%s: tile registers are clocked %.1f ps from the spine's" $tile $offset]
      }
    }
  }
}

foreach failure $failures {
  puts $out "FAIL: $failure"
}
close $out
if {[llength $failures]} {
  puts "port clock skew $level: [llength $failures] failures"
  exit 1
}
puts "port clock skew $level: PASS"
