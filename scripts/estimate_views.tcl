# Netlist and placement-estimated SPEF of a database that is not routed yet, for trial runs of the
# checks. Reads CHECK_ODB and writes CHECK_NETLIST and CHECK_SPEF.

foreach name {CHECK_ODB CHECK_NETLIST CHECK_SPEF CHECK_LIBS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "estimate_views: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "estimate_views: no database $::env(CHECK_ODB)"
  exit 1
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
if {![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
  puts "estimate_views: no SPEF written"
  exit 1
}
