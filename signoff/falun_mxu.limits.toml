kind = "block"
kit = "asap7"
cells = 28000                  # twice the cluster logic's estimate of 14,000

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
# Fabric inputs take the fill budget and fabric outputs the drain budget.
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "fault_*"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER
[limits]
ir_drop_pct = 2.5              # the top grid's share of 3%; a tile has 0.5

# ROUTING
[routing]
top_layer = "M7"               # M8 and M9 carry power only

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_macs_per_cycle"
min = 256.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

# OUTLINE
# Frozen with the RTL: two rows of four tiles of 166.43 x 111.78 um, channels
# of at most 10 um and the spine between the rows, 705.71 x 260.56 um.
[[goal]]
figure = "die_area_um2"
max = 184800
