include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/flow/mxu_tile/results/asap7/mxu_tile/base/1_2_yosys.v"
odb = "build/flow/mxu_tile/results/asap7/mxu_tile/base/6_final.odb"
gds = "build/flow/mxu_tile/results/asap7/mxu_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mxu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile.shift.sdc"]

# MEMORIES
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
# The cluster drives and samples every tile port from registers in the spine,
# so 40% of the period is left outside the tile (see constraints/mxu_tile.func.sdc).
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into eight chains after global placement"
