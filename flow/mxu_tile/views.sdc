# CLOCK
# Only the clock, at the period of the functional constraints. The top adds
# its own driver, uncertainty and derates to the model's arcs, so none of
# them is set here, and port budgets play no part in a timing model.
create_clock -name clk -period 1250 [get_ports clk]
