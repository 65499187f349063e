# LIBRARIES OF ONE CORNER
# Each corner gets a session of its own. With several corners loaded,
# write_timing_model gives every view the slow clock to output.
set corner $::env(TILE_VIEW_CORNER)
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# DATABASE
set odb $::env(TILE_VIEW_ODB)
read_db $odb
read_sdc $::env(TILE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS AND CLOCK
# A routed database brings its SPEF from the final report, and before routing
# the wires are estimated from the placement. The clock is propagated once the
# database has a tree (stage 4 and later), and is ideal before that.
if {![regexp {^(\d)_} [file tail $odb] -> stage]} {
  error "tile views: $odb is not a flow stage's database"
}
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
report_clock_latency

# TIMING MODELS
# The source latency would go into every arc, so it is zero here, as the top
# adds its own. write_timing_model gives scalar setup and hold arcs at the
# session's input transition, so one model is written at each slew of
# TILE_VIEW_SLEWS and view_tables.py makes tables of them.
set_clock_latency -source 0 [all_clocks]
set view_dir $::env(TILE_VIEW_DIR)
set raw_dir $view_dir/raw
file mkdir $raw_dir
set slews $::env(TILE_VIEW_SLEWS)
set models {}
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set raw $raw_dir/mxu_tile_${corner}_$slew.lib
  write_timing_model -library_name mxu_tile_$corner -cell_name mxu_tile $raw
  lappend models --model $slew=$raw
}

# DERATE SHARE
# The top's derates reach the model's delay arcs but not its setup and hold
# arcs, and write_timing_model ignores the tile's own. Each input's share is
# its worst setup and hold slack without the tile's derates less that with
# them, under the tile's constraints at this corner (their driver and wire
# load give the inputs their slowest slew for setup and fastest for hold), and
# view_tables.py adds it to the pin's arcs at every slew.
set roles [dict create slow slow typical typical fast fast]
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
read_sdc $::env(TILE_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set slacks [dict create]
foreach derated {1 0} {
  if {!$derated} {
    unset_timing_derate
  }
  foreach name $inputs {
    set port [get_ports $name]
    foreach check {setup_rising hold_rising} side {max min} {
      foreach edge {rise fall} {
        dict set slacks $derated $name $check $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
}
set deltas_file $raw_dir/mxu_tile_${corner}_derate.txt
set deltas [open $deltas_file w]
set timed 0
foreach name $inputs {
  foreach check {setup_rising hold_rising} {
    foreach edge {rise fall} {
      set with [dict get $slacks 1 $name $check $edge]
      set without [dict get $slacks 0 $name $check $edge]
      if {![string is double -strict $with] || ![string is double -strict $without] || abs($with) > 1e6} {
        continue
      }
      foreach slew $slews {
        puts $deltas [format "%s %s %s %s %.3f" $slew $name $check $edge [expr {$without - $with}]]
      }
      incr timed
    }
  }
}
close $deltas
puts "tile views: derate share of $timed input arcs in $deltas_file"

set lib_file $view_dir/mxu_tile_$corner.lib
puts [exec python3 $::env(TILE_VIEW_TABLES) {*}$models --deltas $deltas_file --out $lib_file]

# The model's area is that of the tile's cells. The top counts the tile by its
# outline, so the area is replaced by the die's.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set channel [open $lib_file]
set text [read $channel]
close $channel
if {[regsub {(cell\s*\("mxu_tile"\)\s*\{\s*area : )[0-9.]+;?} $text "\\1$die_area;" text] != 1} {
  error "tile views: no cell area in $lib_file"
}

# The model's clock tree path is propagated even for an ideal clock. Before the
# tree, the clock gates drive their flip-flops unbuffered and that path reads
# several nanoseconds, which the top's tree builder would take as the tile's
# insertion delay. It is set to the ideal clock's zero, as the arcs have it.
if {$stage < 4} {
  set paths [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))} \
    $text {\10.00000\20.00000\3} text]
  if {$paths != 2} {
    error "tile views: $paths clock tree paths in $lib_file, expected 2"
  }
}

# Once the tree is built, the top balances its own tree against the model's
# clock tree path, so that path must lie within the registers' arrivals in
# this session. The model's figures run up to 5% beyond the registers' mean
# rise and fall arrivals (the SRAM clock pins, slew), so 10% is allowed.
if {$stage >= 4} {
  source /opt/signoff/sdc.tcl
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {name time} $corners {
      lappend arrivals [sta::time_sta_ui $time]
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "tile views: register clock arrivals %.1f to %.1f ps" $earliest $latest]
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
    if {![regexp $pattern $text -> path]} {
      error "tile views: no $side clock tree path in $lib_file"
    }
    puts [format "tile views: %s clock tree path %.1f ps" $side $path]
    if {$path < 0.9 * $earliest || $path > 1.1 * $latest} {
      error [format "tile views: %s clock tree path %.1f ps lies outside the register arrivals %.1f to %.1f ps" \
        $side $path $earliest $latest]
    }
  }
}

# PIN LIMITS
# The top must keep each input within the slews of the tables, and load each
# output with no more than the tile was closed for (set_load -max in the
# tile's constraints), so that its repair and sign-off see a net beyond them.
set input_limit [lindex $slews end]
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $input_limit;" text]
if {$inputs < 1} {
  error "tile views: no input pins in $lib_file"
}
set sdc_file [open $::env(TILE_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {\nset_load -max ([0-9.]+) \[all_outputs\]} $sdc_text -> output_limit]} {
  error "tile views: no set_load -max on the outputs in $::env(TILE_SDC)"
}
set outputs [regsub -all {(\n(\s*)direction : output;)} $text "\\1\n\\2max_capacitance : $output_limit;" text]
if {$outputs < 1} {
  error "tile views: no output pins in $lib_file"
}
puts "tile views: a transition limit of $input_limit ps on $inputs inputs, a capacitance limit of $output_limit fF on $outputs outputs"

set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

# ABSTRACT
# The tile routes up to M5, so the abstract covers M1 to M5 whole, with the
# supply straps on M5 as its VDD and VSS pins. M6 and above stay free for the
# top's straps and wires. A placed database has no signal wires yet, so the
# routing layers are blocked here explicitly rather than by what they hold.
# The LEF is written once, in the slow session.
if {$corner ne "slow"} {
  exit
}
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_layer} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEW_DIR)/mxu_tile.lef
