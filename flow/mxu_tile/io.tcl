# PIN REGIONS
# Every pin is on the south edge, which faces the cluster's spine: fill pins
# on the west half, drain, status and error pins on the east half, clock,
# reset, test controls and configuration in the middle. Pins stay clear of
# the macros in the south-west and south-east corners. The scan pins may go
# anywhere along the edge, so the pin placer puts each one near its chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clear [expr {$::env(TILE_PIN_HALO) + $::env(TILE_HOLD_BAND)}]
set west_end [expr {double([$core xMin]) / $dbu + [[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu) + $clear}]
set east_end [expr {double([$core xMax]) / $dbu - [[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu) - $clear}]
set middle_west [expr {$die_middle - 6.0}]
set middle_east [expr {$die_middle + 6.0}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $west_end $middle_west] \
  -pin_names [port_names {fill_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $middle_west $middle_east] \
  -pin_names [port_names {rst_n scan_en test_mode cfg_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $middle_east $east_end] \
  -pin_names [port_names {drain_* stat_* err_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $west_end $east_end] \
  -pin_names [port_names {scan_in[*] scan_out[*]}]

# The clock pin sits on the M5 track nearest the middle of the edge.
set clock_x [expr {0.012 + round(($die_middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {double([$die yMin]) / $dbu}]] \
  -pin_size {0.024 0.240} -force_to_die_boundary
