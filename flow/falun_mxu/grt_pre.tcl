# GLOBAL ROUTING CAPACITY
# The platform takes a quarter of every layer's tracks from the global router (fastroute.tcl,
# sourced at the floorplan). On the top that left the spine short once repair had added its
# buffers. In the global route of run top-route-684904d, 44 nets ran 50 um or more beyond their
# pins, over the tiles on M6 and M7; one was the clock of a drain-buffer entry, whose 87 um detour
# made its hold miss at FF. Routed again from scratch at a quarter, 39 still did (estimated
# -171.6 ps setup, -15.5 ps hold); at 15%, none did and 4 ran 20 um beyond, with 5% less wire
# (-85.4 and -1.2 ps). Record runs/top-grt-capacity.rst. It is set here, before the stage's first
# route; the placement stages do not read it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_GRT_ADJUSTMENT)
