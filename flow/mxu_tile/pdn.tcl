# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows and M5 straps, which are the tile's supply
# pins, so the cluster reaches them from M6. M4 carries supply only inside
# the SRAMs: core straps on M4 run parallel to the M2 rails, and pdngen then
# finds no room for the M2 to M5 vias under them (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRIDS
# The SRAMs bring their supply on M4 across their full width; the core's M5
# straps pass over them and take it down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(TILE_MACROS) \
  -halo [list $::env(TILE_SIDE_HALO) $::env(TILE_SIDE_HALO) $::env(TILE_SIDE_HALO) $::env(TILE_SIDE_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}
