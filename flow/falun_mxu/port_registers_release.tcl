# NORTH PORT REGISTERS RELEASED (after global placement)
# port_registers.tcl fixed them beside their pins for global placement; they
# go back to placed, so that repair and the legalizer treat them as any cell.
if {![info exists ::north_port_registers] || [llength $::north_port_registers] == 0} {
  error "port_registers_release: port_registers.tcl fixed no register in this session"
}
set block [ord::get_db_block]
foreach name $::north_port_registers {
  [$block findInst $name] setPlacementStatus PLACED
}
puts "port_registers_release: [llength $::north_port_registers] registers released"
