`verilator_config

// Each tile netlist is verilated once, not once for each of the eight instances.
hier_block -module "mxu_tile"
