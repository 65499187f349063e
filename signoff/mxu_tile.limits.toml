kind = "block"
kit = "asap7"
cells = 54000                  # twice the estimate of 27,000

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# POWER
[limits]
ir_drop_pct = 0.5              # the tile's share of 3%; the top grid has 2.5

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_128x64 = 5.0
macro_mw.fakeregfile_128x64 = 7.0

# ROUTING
[routing]
top_layer = "M5"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_tile_macs_per_cycle"
min = 32.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

# OUTLINE
# Frozen with the RTL: 166.43 x 111.78 um, the outline that 56% utilization
# of the frozen netlist and its macros gives at an aspect of about 1.5 to 1.
[[goal]]
figure = "die_area_um2"
max = 18700
