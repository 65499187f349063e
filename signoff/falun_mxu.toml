include = "signoff/falun_mxu.limits.toml"
design = "designs/falun_mxu.json"

[files]
synth = "build/flow/falun_mxu/results/asap7/falun_mxu/base/1_2_yosys.v"
odb = "build/flow/falun_mxu/results/asap7/falun_mxu/base/6_final.odb"
gds = "build/flow/falun_mxu/results/asap7/falun_mxu/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/falun_mxu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/falun_mxu.shift.sdc"]

# TILES AND MEMORIES
[[macro]]
name = "mxu_tile"
lef = "build/flow/mxu_tile/views/mxu_tile.lef"
gds = "build/flow/mxu_tile/results/asap7/mxu_tile/base/6_final.gds"
lib = { slow = "build/flow/mxu_tile/views/mxu_tile_slow.lib", typical = "build/flow/mxu_tile/views/mxu_tile_typical.lib", fast = "build/flow/mxu_tile/views/mxu_tile_fast.lib" }
report = "build/signoff/mxu_tile/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# PORTS
# Scan ports are timed in shift at a quarter of the 10 ns period; the
# fabric, fault and APB ports keep their functional budgets in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tile_scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fault_*"
modes = ["shift"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and passes a two-stage synchroniser in its own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "tile_scan_in*", "tile_scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"
