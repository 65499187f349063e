# PLACEMENT GATE
# Stops on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, after global placement.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TILE_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# Every object query of the constraints must match something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_$command
  proc $command {args} [format {
    set found [::check_%1$s {*}$args]
    if {[llength $found] == 0} {
      lappend ::failures "constraint matches nothing: %1$s $args"
    }
    return $found
  } $command]
}
read_sdc $::env(TILE_SDC)

# CONSTRAINTS
foreach {flag label} {-unconstrained_endpoints "unconstrained endpoint" -no_clock "unclocked register"
                      -no_input_delay "input without delay" -no_output_delay "output without delay"
                      -multiple_clock "register with several clocks"} {
  set errors [sta::check_timing_cmd [expr {$flag eq "-no_input_delay"}] [expr {$flag eq "-no_output_delay"}] \
    [expr {$flag eq "-multiple_clock"}] [expr {$flag eq "-no_clock"}] \
    [expr {$flag eq "-unconstrained_endpoints"}] 0 0]
  foreach error $errors {
    foreach object [lrange $error 1 end] {
      lappend failures "$label: $object"
    }
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 5} {
  lappend failures "[llength $macros] macros, the tile has 5"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "$net_name has no block pin"
  } elseif {[llength [$net getSWires]] == 0} {
    lappend failures "$net_name has no grid"
  }
}

foreach failure [lsort -unique $failures] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "placement gate: [llength [lsort -unique $failures]] failures"
}
puts "placement gate: clean"
