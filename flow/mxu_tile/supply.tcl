# SUPPLY PINS OF NEW CELLS
# Buffers and resized cells from this step join VDD and VSS by the rules
# that pdn.tcl stored in the database.
global_connect
