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

# TIMING MODEL
# The source latency would go into every arc, so it is zero here, as the top
# adds its own.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(TILE_VIEW_DIR)
set lib_file $::env(TILE_VIEW_DIR)/mxu_tile_$corner.lib
write_timing_model -library_name mxu_tile_$corner -cell_name mxu_tile $lib_file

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

# The model's setup and hold arcs are scalar, whatever the input's slew, and
# the tile was signed off with a BUFx2 driving each input. At the top a configuration net to all
# eight tiles was left with 2 ns of slew at a tile pin (run top-route-39b7737),
# as the model gave the top's repair no limit there. Each input now carries
# a limit of 80 ps, so that the top repairs its nets into the tiles.
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 80.0;" text]
if {$inputs < 1} {
  error "tile views: no input pins in $lib_file"
}
puts "tile views: a transition limit of 80 ps on $inputs inputs"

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
