# NETLIST AND DEF OF A STAGE
read_db $::env(RESULTS_DIR)/$::env(TILE_NETLIST_ODB)
set stem $::env(RESULTS_DIR)/[file rootname $::env(TILE_NETLIST_ODB)]
write_verilog $stem.v
write_def $stem.def
