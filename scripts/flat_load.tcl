# The flat design of falun_mxu for one mode and one corner: the top's netlist with every tile as its
# own netlist and parasitics, the mode's constraints and propagated clocks. Sourced by flat_timing.tcl
# (the own flat timing check), flat_eco_cells.tcl (the top's last ECO) and view_flat_slacks.tcl; the
# settings come from the environment. With FLAT_TILE_VIEW each tile is that Liberty view instead, as
# sign-off times the top, under the same constraints.

set tile_view [expr {[info exists ::env(FLAT_TILE_VIEW)] ? $::env(FLAT_TILE_VIEW) : ""}]
set required {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILES FLAT_OUT}
if {$tile_view eq ""} {
  lappend required FLAT_TILE_NETLIST FLAT_TILE_SPEF
}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$tile_view eq ""} {
  set tile_files [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF)]
} else {
  set tile_files [list $tile_view]
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $tile_files] {
  if {![file readable $path]} {
    puts "flat_timing: cannot read $path"
    exit 1
  }
}
file mkdir $::env(FLAT_OUT)
set prefix $::env(FLAT_OUT)/$mode.$corner

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$tile_view eq ""} {
  read_verilog $::env(FLAT_TILE_NETLIST)
} else {
  read_liberty $tile_view
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design falun_mxu

# PARASITICS
# The top's SPEF goes first. A tile's SPEF read after it joins each port net onto the top's network
# at the tile pin, while a later read of the top's SPEF replaces those nets and drops the tile side.
read_spef $::env(FLAT_TOP_SPEF)
if {$tile_view eq ""} {
  foreach tile $::env(FLAT_TILES) {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own registers, as in the flow and
# in sign-off, where each tile is a macro. The tiles' registers are kept out of that mean while the
# SDC is read, and with a built tree the mean is measured on the propagated clocks.
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set ::clock_tree_built $propagated
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $::env(FLAT_TILES)} {
      lappend kept $object
    }
  }
  return $kept
}
# CLOCK GATES IN SHIFT
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 by case analysis. With the
# shift SDC's scan_en at 1 on its port, every register behind a clock gate had no clock in this
# check's shift sessions, which then passed on the ungated registers alone: sign-off's hold check
# read -40.1 ps at FF in shift on a scan hop inside a drain-buffer entry where this check read
# +0.7 ps (eco variant of run top-route-684904d). While the SDC is read, its case on the scan_en
# port goes to the scan flip-flops' SE pins instead, so that each takes its scan input and the
# gates' SE pins stay free and pass the clock. Logic that reads scan_en elsewhere is timed for
# both values.
set scan_en_moved 0
proc flat_scan_se_pins {} {
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
  set pins {}
  foreach cell $scan_flops {
    lappend pins [get_full_name $cell]/SE
  }
  return $pins
}
rename ::set_case_analysis ::set_case_analysis_flat
proc ::set_case_analysis {value objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  if {$::mode eq "shift" && $value eq "1" && $names eq "scan_en" && ![info exists ::env(FLAT_KEEP_PORT_CASE)]} {
    set pins [flat_scan_se_pins]
    if {[llength $pins] == 0} {
      puts "flat_timing: no scan flip-flop in the netlist"
      exit 1
    }
    ::set_case_analysis_flat 1 [get_pins $pins]
    puts "shift: scan_en held at 1 on the SE pins of [llength $pins] scan flip-flops, the clock gates' SE free"
    set ::scan_en_moved 1
    return
  }
  ::set_case_analysis_flat $value $objects
}
source $::env(FLAT_SDC)
rename ::set_case_analysis {}
rename ::set_case_analysis_flat ::set_case_analysis
if {$mode eq "shift" && !$scan_en_moved && ![info exists ::env(FLAT_KEEP_PORT_CASE)]} {
  puts "flat_timing: the shift SDC does not hold scan_en at 1"
  exit 1
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets: [join [split $key ,] { from }]"
}

# The tile's SDC scales the typical-only SRAM views to the corner. The top's SDC does not know the
# SRAMs, so the same derates are set here.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set sram_derate [dict get {slow {0.90 1.52} fast {0.68 1.10}} $corner]
set_timing_derate -early [lindex $sram_derate 0] -cell_delay $sram_cells
set_timing_derate -late [lindex $sram_derate 1] -cell_delay $sram_cells

# FLAT_CLOCKS=ideal is for trial runs on a database without a clock tree.
if {$propagated} {
  set_propagated_clock [all_clocks]
}
