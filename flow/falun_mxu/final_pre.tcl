# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the mesh (PSM-0021). These are the extraction rules'
# figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# NET NAMES
# The trunk scripts give insert_buffer one name for a buffer and for its
# output net, and it numbers both from one counter, so a net can take the
# name of another buffer: 15 nets of the trunks' repeaters did in run
# top-route-bc092e6. The SPEF then names both alike, and its readers drop
# those nets' parasitics (STA-1652, "pin clk_reg_repeat13604:34 not found").
# Each such net is renamed here, before the final database, netlist and
# SPEF are written.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {![$net rename ${name}_net]} {
    utl::error FLW 947 "net $name shares its name with an instance and could not be renamed"
  }
  incr renamed
}
puts "Nets renamed apart from instances: $renamed"
