# CLOCKS
# Only the clocks, at the periods of the functional constraints. write_timing_model would count a
# driving cell on a clock port into every arc, and the chip adds its own drivers, uncertainty and
# derates to the model's arcs.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
