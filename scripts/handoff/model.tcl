# LIBRARIES OF ONE CORNER
# Each corner gets a session of its own. With several corners loaded, write_timing_model gives
# every model the slow corner's clock to output.
set corner $::env(HANDOFF_CORNER)
set corner_libs [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $lib
}

# DATABASE
set odb $::env(HANDOFF_ODB)
read_db $odb
set block [ord::get_db_block]
set design [$block getName]
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# A hardened block without its Liberty would be a black box, and its arcs would be missing from
# the model without a word.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    if {[$cell liberty_cell] eq "NULL"} {
      error "handoff: [$inst getName] ([[$inst getMaster] getName]) has no Liberty at the $corner corner"
    }
    incr macros
  }
}
puts "handoff: $macros macros timed by their Liberty at the $corner corner"

# TIMING MODEL
# The source latency would go into every arc, so it is zero here. Setup and hold arcs are scalar
# at the input transition of the session.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_input_transition $::env(HANDOFF_SLEW) [all_inputs -no_clocks]
set lib_file $::env(HANDOFF_LIB)
file mkdir [file dirname $lib_file]
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# The model's area is that of the cells. The chip counts the cluster by its outline, so the area is
# replaced by the die's, as in the tile's views.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set channel [open $lib_file]
set text [read $channel]
close $channel
set pattern [string map [list DESIGN $design] {(cell\s*\("?DESIGN"?\)\s*\{\s*area : )[0-9.]+;?}]
if {[regsub $pattern $text "\\1$die_area;" text] != 1} {
  error "handoff: no cell area of $design in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "handoff: $lib_file written, area $die_area um2"
