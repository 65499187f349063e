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

# POWER
# The chip's grid lands on the M9 straps through one 16 um pad footprint a
# rail on a 50 um grid. Each footprint feeds its rail's strap at points 4 um
# apart. The lists are written by flow/falun_mxu/feeds.tcl from the final
# database.
[power]
sources.VDD = [
  ["M9", 23.400, 17.000], ["M9", 23.400, 21.000], ["M9", 23.400, 25.000], ["M9", 23.400, 29.000], ["M9", 23.400, 33.000],
  ["M9", 23.400, 67.000], ["M9", 23.400, 71.000], ["M9", 23.400, 75.000], ["M9", 23.400, 79.000], ["M9", 23.400, 83.000],
  ["M9", 23.400, 117.000], ["M9", 23.400, 121.000], ["M9", 23.400, 125.000], ["M9", 23.400, 129.000], ["M9", 23.400, 133.000],
  ["M9", 23.400, 167.000], ["M9", 23.400, 171.000], ["M9", 23.400, 175.000], ["M9", 23.400, 179.000], ["M9", 23.400, 183.000],
  ["M9", 23.400, 217.000], ["M9", 23.400, 221.000], ["M9", 23.400, 225.000], ["M9", 23.400, 229.000], ["M9", 23.400, 233.000],
  ["M9", 73.400, 17.000], ["M9", 73.400, 21.000], ["M9", 73.400, 25.000], ["M9", 73.400, 29.000], ["M9", 73.400, 33.000],
  ["M9", 73.400, 67.000], ["M9", 73.400, 71.000], ["M9", 73.400, 75.000], ["M9", 73.400, 79.000], ["M9", 73.400, 83.000],
  ["M9", 73.400, 117.000], ["M9", 73.400, 121.000], ["M9", 73.400, 125.000], ["M9", 73.400, 129.000], ["M9", 73.400, 133.000],
  ["M9", 73.400, 167.000], ["M9", 73.400, 171.000], ["M9", 73.400, 175.000], ["M9", 73.400, 179.000], ["M9", 73.400, 183.000],
  ["M9", 73.400, 217.000], ["M9", 73.400, 221.000], ["M9", 73.400, 225.000], ["M9", 73.400, 229.000], ["M9", 73.400, 233.000],
  ["M9", 123.400, 17.000], ["M9", 123.400, 21.000], ["M9", 123.400, 25.000], ["M9", 123.400, 29.000], ["M9", 123.400, 33.000],
  ["M9", 123.400, 67.000], ["M9", 123.400, 71.000], ["M9", 123.400, 75.000], ["M9", 123.400, 79.000], ["M9", 123.400, 83.000],
  ["M9", 123.400, 117.000], ["M9", 123.400, 121.000], ["M9", 123.400, 125.000], ["M9", 123.400, 129.000], ["M9", 123.400, 133.000],
  ["M9", 123.400, 167.000], ["M9", 123.400, 171.000], ["M9", 123.400, 175.000], ["M9", 123.400, 179.000], ["M9", 123.400, 183.000],
  ["M9", 123.400, 217.000], ["M9", 123.400, 221.000], ["M9", 123.400, 225.000], ["M9", 123.400, 229.000], ["M9", 123.400, 233.000],
  ["M9", 173.400, 17.000], ["M9", 173.400, 21.000], ["M9", 173.400, 25.000], ["M9", 173.400, 29.000], ["M9", 173.400, 33.000],
  ["M9", 173.400, 67.000], ["M9", 173.400, 71.000], ["M9", 173.400, 75.000], ["M9", 173.400, 79.000], ["M9", 173.400, 83.000],
  ["M9", 173.400, 117.000], ["M9", 173.400, 121.000], ["M9", 173.400, 125.000], ["M9", 173.400, 129.000], ["M9", 173.400, 133.000],
  ["M9", 173.400, 167.000], ["M9", 173.400, 171.000], ["M9", 173.400, 175.000], ["M9", 173.400, 179.000], ["M9", 173.400, 183.000],
  ["M9", 173.400, 217.000], ["M9", 173.400, 221.000], ["M9", 173.400, 225.000], ["M9", 173.400, 229.000], ["M9", 173.400, 233.000],
  ["M9", 223.400, 17.000], ["M9", 223.400, 21.000], ["M9", 223.400, 25.000], ["M9", 223.400, 29.000], ["M9", 223.400, 33.000],
  ["M9", 223.400, 67.000], ["M9", 223.400, 71.000], ["M9", 223.400, 75.000], ["M9", 223.400, 79.000], ["M9", 223.400, 83.000],
  ["M9", 223.400, 117.000], ["M9", 223.400, 121.000], ["M9", 223.400, 125.000], ["M9", 223.400, 129.000], ["M9", 223.400, 133.000],
  ["M9", 223.400, 167.000], ["M9", 223.400, 171.000], ["M9", 223.400, 175.000], ["M9", 223.400, 179.000], ["M9", 223.400, 183.000],
  ["M9", 223.400, 217.000], ["M9", 223.400, 221.000], ["M9", 223.400, 225.000], ["M9", 223.400, 229.000], ["M9", 223.400, 233.000],
  ["M9", 273.400, 17.000], ["M9", 273.400, 21.000], ["M9", 273.400, 25.000], ["M9", 273.400, 29.000], ["M9", 273.400, 33.000],
  ["M9", 273.400, 67.000], ["M9", 273.400, 71.000], ["M9", 273.400, 75.000], ["M9", 273.400, 79.000], ["M9", 273.400, 83.000],
  ["M9", 273.400, 117.000], ["M9", 273.400, 121.000], ["M9", 273.400, 125.000], ["M9", 273.400, 129.000], ["M9", 273.400, 133.000],
  ["M9", 273.400, 167.000], ["M9", 273.400, 171.000], ["M9", 273.400, 175.000], ["M9", 273.400, 179.000], ["M9", 273.400, 183.000],
  ["M9", 273.400, 217.000], ["M9", 273.400, 221.000], ["M9", 273.400, 225.000], ["M9", 273.400, 229.000], ["M9", 273.400, 233.000],
  ["M9", 323.400, 17.000], ["M9", 323.400, 21.000], ["M9", 323.400, 25.000], ["M9", 323.400, 29.000], ["M9", 323.400, 33.000],
  ["M9", 323.400, 67.000], ["M9", 323.400, 71.000], ["M9", 323.400, 75.000], ["M9", 323.400, 79.000], ["M9", 323.400, 83.000],
  ["M9", 323.400, 117.000], ["M9", 323.400, 121.000], ["M9", 323.400, 125.000], ["M9", 323.400, 129.000], ["M9", 323.400, 133.000],
  ["M9", 323.400, 167.000], ["M9", 323.400, 171.000], ["M9", 323.400, 175.000], ["M9", 323.400, 179.000], ["M9", 323.400, 183.000],
  ["M9", 323.400, 217.000], ["M9", 323.400, 221.000], ["M9", 323.400, 225.000], ["M9", 323.400, 229.000], ["M9", 323.400, 233.000],
  ["M9", 373.400, 17.000], ["M9", 373.400, 21.000], ["M9", 373.400, 25.000], ["M9", 373.400, 29.000], ["M9", 373.400, 33.000],
  ["M9", 373.400, 67.000], ["M9", 373.400, 71.000], ["M9", 373.400, 75.000], ["M9", 373.400, 79.000], ["M9", 373.400, 83.000],
  ["M9", 373.400, 117.000], ["M9", 373.400, 121.000], ["M9", 373.400, 125.000], ["M9", 373.400, 129.000], ["M9", 373.400, 133.000],
  ["M9", 373.400, 167.000], ["M9", 373.400, 171.000], ["M9", 373.400, 175.000], ["M9", 373.400, 179.000], ["M9", 373.400, 183.000],
  ["M9", 373.400, 217.000], ["M9", 373.400, 221.000], ["M9", 373.400, 225.000], ["M9", 373.400, 229.000], ["M9", 373.400, 233.000],
  ["M9", 423.400, 17.000], ["M9", 423.400, 21.000], ["M9", 423.400, 25.000], ["M9", 423.400, 29.000], ["M9", 423.400, 33.000],
  ["M9", 423.400, 67.000], ["M9", 423.400, 71.000], ["M9", 423.400, 75.000], ["M9", 423.400, 79.000], ["M9", 423.400, 83.000],
  ["M9", 423.400, 117.000], ["M9", 423.400, 121.000], ["M9", 423.400, 125.000], ["M9", 423.400, 129.000], ["M9", 423.400, 133.000],
  ["M9", 423.400, 167.000], ["M9", 423.400, 171.000], ["M9", 423.400, 175.000], ["M9", 423.400, 179.000], ["M9", 423.400, 183.000],
  ["M9", 423.400, 217.000], ["M9", 423.400, 221.000], ["M9", 423.400, 225.000], ["M9", 423.400, 229.000], ["M9", 423.400, 233.000],
  ["M9", 473.400, 17.000], ["M9", 473.400, 21.000], ["M9", 473.400, 25.000], ["M9", 473.400, 29.000], ["M9", 473.400, 33.000],
  ["M9", 473.400, 67.000], ["M9", 473.400, 71.000], ["M9", 473.400, 75.000], ["M9", 473.400, 79.000], ["M9", 473.400, 83.000],
  ["M9", 473.400, 117.000], ["M9", 473.400, 121.000], ["M9", 473.400, 125.000], ["M9", 473.400, 129.000], ["M9", 473.400, 133.000],
  ["M9", 473.400, 167.000], ["M9", 473.400, 171.000], ["M9", 473.400, 175.000], ["M9", 473.400, 179.000], ["M9", 473.400, 183.000],
  ["M9", 473.400, 217.000], ["M9", 473.400, 221.000], ["M9", 473.400, 225.000], ["M9", 473.400, 229.000], ["M9", 473.400, 233.000],
  ["M9", 523.400, 17.000], ["M9", 523.400, 21.000], ["M9", 523.400, 25.000], ["M9", 523.400, 29.000], ["M9", 523.400, 33.000],
  ["M9", 523.400, 67.000], ["M9", 523.400, 71.000], ["M9", 523.400, 75.000], ["M9", 523.400, 79.000], ["M9", 523.400, 83.000],
  ["M9", 523.400, 117.000], ["M9", 523.400, 121.000], ["M9", 523.400, 125.000], ["M9", 523.400, 129.000], ["M9", 523.400, 133.000],
  ["M9", 523.400, 167.000], ["M9", 523.400, 171.000], ["M9", 523.400, 175.000], ["M9", 523.400, 179.000], ["M9", 523.400, 183.000],
  ["M9", 523.400, 217.000], ["M9", 523.400, 221.000], ["M9", 523.400, 225.000], ["M9", 523.400, 229.000], ["M9", 523.400, 233.000],
  ["M9", 573.400, 17.000], ["M9", 573.400, 21.000], ["M9", 573.400, 25.000], ["M9", 573.400, 29.000], ["M9", 573.400, 33.000],
  ["M9", 573.400, 67.000], ["M9", 573.400, 71.000], ["M9", 573.400, 75.000], ["M9", 573.400, 79.000], ["M9", 573.400, 83.000],
  ["M9", 573.400, 117.000], ["M9", 573.400, 121.000], ["M9", 573.400, 125.000], ["M9", 573.400, 129.000], ["M9", 573.400, 133.000],
  ["M9", 573.400, 167.000], ["M9", 573.400, 171.000], ["M9", 573.400, 175.000], ["M9", 573.400, 179.000], ["M9", 573.400, 183.000],
  ["M9", 573.400, 217.000], ["M9", 573.400, 221.000], ["M9", 573.400, 225.000], ["M9", 573.400, 229.000], ["M9", 573.400, 233.000],
  ["M9", 623.400, 17.000], ["M9", 623.400, 21.000], ["M9", 623.400, 25.000], ["M9", 623.400, 29.000], ["M9", 623.400, 33.000],
  ["M9", 623.400, 67.000], ["M9", 623.400, 71.000], ["M9", 623.400, 75.000], ["M9", 623.400, 79.000], ["M9", 623.400, 83.000],
  ["M9", 623.400, 117.000], ["M9", 623.400, 121.000], ["M9", 623.400, 125.000], ["M9", 623.400, 129.000], ["M9", 623.400, 133.000],
  ["M9", 623.400, 167.000], ["M9", 623.400, 171.000], ["M9", 623.400, 175.000], ["M9", 623.400, 179.000], ["M9", 623.400, 183.000],
  ["M9", 623.400, 217.000], ["M9", 623.400, 221.000], ["M9", 623.400, 225.000], ["M9", 623.400, 229.000], ["M9", 623.400, 233.000],
  ["M9", 673.400, 17.000], ["M9", 673.400, 21.000], ["M9", 673.400, 25.000], ["M9", 673.400, 29.000], ["M9", 673.400, 33.000],
  ["M9", 673.400, 67.000], ["M9", 673.400, 71.000], ["M9", 673.400, 75.000], ["M9", 673.400, 79.000], ["M9", 673.400, 83.000],
  ["M9", 673.400, 117.000], ["M9", 673.400, 121.000], ["M9", 673.400, 125.000], ["M9", 673.400, 129.000], ["M9", 673.400, 133.000],
  ["M9", 673.400, 167.000], ["M9", 673.400, 171.000], ["M9", 673.400, 175.000], ["M9", 673.400, 179.000], ["M9", 673.400, 183.000],
  ["M9", 673.400, 217.000], ["M9", 673.400, 221.000], ["M9", 673.400, 225.000], ["M9", 673.400, 229.000], ["M9", 673.400, 233.000],
]
sources.VSS = [
  ["M9", 51.600, 42.000], ["M9", 51.600, 46.000], ["M9", 51.600, 50.000], ["M9", 51.600, 54.000], ["M9", 51.600, 58.000],
  ["M9", 51.600, 92.000], ["M9", 51.600, 96.000], ["M9", 51.600, 100.000], ["M9", 51.600, 104.000], ["M9", 51.600, 108.000],
  ["M9", 51.600, 142.000], ["M9", 51.600, 146.000], ["M9", 51.600, 150.000], ["M9", 51.600, 154.000], ["M9", 51.600, 158.000],
  ["M9", 51.600, 192.000], ["M9", 51.600, 196.000], ["M9", 51.600, 200.000], ["M9", 51.600, 204.000], ["M9", 51.600, 208.000],
  ["M9", 51.600, 242.000], ["M9", 51.600, 246.000], ["M9", 51.600, 250.000], ["M9", 51.600, 254.000], ["M9", 51.600, 258.000],
  ["M9", 101.600, 42.000], ["M9", 101.600, 46.000], ["M9", 101.600, 50.000], ["M9", 101.600, 54.000], ["M9", 101.600, 58.000],
  ["M9", 101.600, 92.000], ["M9", 101.600, 96.000], ["M9", 101.600, 100.000], ["M9", 101.600, 104.000], ["M9", 101.600, 108.000],
  ["M9", 101.600, 142.000], ["M9", 101.600, 146.000], ["M9", 101.600, 150.000], ["M9", 101.600, 154.000], ["M9", 101.600, 158.000],
  ["M9", 101.600, 192.000], ["M9", 101.600, 196.000], ["M9", 101.600, 200.000], ["M9", 101.600, 204.000], ["M9", 101.600, 208.000],
  ["M9", 101.600, 242.000], ["M9", 101.600, 246.000], ["M9", 101.600, 250.000], ["M9", 101.600, 254.000], ["M9", 101.600, 258.000],
  ["M9", 151.600, 42.000], ["M9", 151.600, 46.000], ["M9", 151.600, 50.000], ["M9", 151.600, 54.000], ["M9", 151.600, 58.000],
  ["M9", 151.600, 92.000], ["M9", 151.600, 96.000], ["M9", 151.600, 100.000], ["M9", 151.600, 104.000], ["M9", 151.600, 108.000],
  ["M9", 151.600, 142.000], ["M9", 151.600, 146.000], ["M9", 151.600, 150.000], ["M9", 151.600, 154.000], ["M9", 151.600, 158.000],
  ["M9", 151.600, 192.000], ["M9", 151.600, 196.000], ["M9", 151.600, 200.000], ["M9", 151.600, 204.000], ["M9", 151.600, 208.000],
  ["M9", 151.600, 242.000], ["M9", 151.600, 246.000], ["M9", 151.600, 250.000], ["M9", 151.600, 254.000], ["M9", 151.600, 258.000],
  ["M9", 201.600, 42.000], ["M9", 201.600, 46.000], ["M9", 201.600, 50.000], ["M9", 201.600, 54.000], ["M9", 201.600, 58.000],
  ["M9", 201.600, 92.000], ["M9", 201.600, 96.000], ["M9", 201.600, 100.000], ["M9", 201.600, 104.000], ["M9", 201.600, 108.000],
  ["M9", 201.600, 142.000], ["M9", 201.600, 146.000], ["M9", 201.600, 150.000], ["M9", 201.600, 154.000], ["M9", 201.600, 158.000],
  ["M9", 201.600, 192.000], ["M9", 201.600, 196.000], ["M9", 201.600, 200.000], ["M9", 201.600, 204.000], ["M9", 201.600, 208.000],
  ["M9", 201.600, 242.000], ["M9", 201.600, 246.000], ["M9", 201.600, 250.000], ["M9", 201.600, 254.000], ["M9", 201.600, 258.000],
  ["M9", 251.600, 42.000], ["M9", 251.600, 46.000], ["M9", 251.600, 50.000], ["M9", 251.600, 54.000], ["M9", 251.600, 58.000],
  ["M9", 251.600, 92.000], ["M9", 251.600, 96.000], ["M9", 251.600, 100.000], ["M9", 251.600, 104.000], ["M9", 251.600, 108.000],
  ["M9", 251.600, 142.000], ["M9", 251.600, 146.000], ["M9", 251.600, 150.000], ["M9", 251.600, 154.000], ["M9", 251.600, 158.000],
  ["M9", 251.600, 192.000], ["M9", 251.600, 196.000], ["M9", 251.600, 200.000], ["M9", 251.600, 204.000], ["M9", 251.600, 208.000],
  ["M9", 251.600, 242.000], ["M9", 251.600, 246.000], ["M9", 251.600, 250.000], ["M9", 251.600, 254.000], ["M9", 251.600, 258.000],
  ["M9", 301.600, 42.000], ["M9", 301.600, 46.000], ["M9", 301.600, 50.000], ["M9", 301.600, 54.000], ["M9", 301.600, 58.000],
  ["M9", 301.600, 92.000], ["M9", 301.600, 96.000], ["M9", 301.600, 100.000], ["M9", 301.600, 104.000], ["M9", 301.600, 108.000],
  ["M9", 301.600, 142.000], ["M9", 301.600, 146.000], ["M9", 301.600, 150.000], ["M9", 301.600, 154.000], ["M9", 301.600, 158.000],
  ["M9", 301.600, 192.000], ["M9", 301.600, 196.000], ["M9", 301.600, 200.000], ["M9", 301.600, 204.000], ["M9", 301.600, 208.000],
  ["M9", 301.600, 242.000], ["M9", 301.600, 246.000], ["M9", 301.600, 250.000], ["M9", 301.600, 254.000], ["M9", 301.600, 258.000],
  ["M9", 351.600, 42.000], ["M9", 351.600, 46.000], ["M9", 351.600, 50.000], ["M9", 351.600, 54.000], ["M9", 351.600, 58.000],
  ["M9", 351.600, 92.000], ["M9", 351.600, 96.000], ["M9", 351.600, 100.000], ["M9", 351.600, 104.000], ["M9", 351.600, 108.000],
  ["M9", 351.600, 142.000], ["M9", 351.600, 146.000], ["M9", 351.600, 150.000], ["M9", 351.600, 154.000], ["M9", 351.600, 158.000],
  ["M9", 351.600, 192.000], ["M9", 351.600, 196.000], ["M9", 351.600, 200.000], ["M9", 351.600, 204.000], ["M9", 351.600, 208.000],
  ["M9", 351.600, 242.000], ["M9", 351.600, 246.000], ["M9", 351.600, 250.000], ["M9", 351.600, 254.000], ["M9", 351.600, 258.000],
  ["M9", 401.600, 42.000], ["M9", 401.600, 46.000], ["M9", 401.600, 50.000], ["M9", 401.600, 54.000], ["M9", 401.600, 58.000],
  ["M9", 401.600, 92.000], ["M9", 401.600, 96.000], ["M9", 401.600, 100.000], ["M9", 401.600, 104.000], ["M9", 401.600, 108.000],
  ["M9", 401.600, 142.000], ["M9", 401.600, 146.000], ["M9", 401.600, 150.000], ["M9", 401.600, 154.000], ["M9", 401.600, 158.000],
  ["M9", 401.600, 192.000], ["M9", 401.600, 196.000], ["M9", 401.600, 200.000], ["M9", 401.600, 204.000], ["M9", 401.600, 208.000],
  ["M9", 401.600, 242.000], ["M9", 401.600, 246.000], ["M9", 401.600, 250.000], ["M9", 401.600, 254.000], ["M9", 401.600, 258.000],
  ["M9", 451.600, 42.000], ["M9", 451.600, 46.000], ["M9", 451.600, 50.000], ["M9", 451.600, 54.000], ["M9", 451.600, 58.000],
  ["M9", 451.600, 92.000], ["M9", 451.600, 96.000], ["M9", 451.600, 100.000], ["M9", 451.600, 104.000], ["M9", 451.600, 108.000],
  ["M9", 451.600, 142.000], ["M9", 451.600, 146.000], ["M9", 451.600, 150.000], ["M9", 451.600, 154.000], ["M9", 451.600, 158.000],
  ["M9", 451.600, 192.000], ["M9", 451.600, 196.000], ["M9", 451.600, 200.000], ["M9", 451.600, 204.000], ["M9", 451.600, 208.000],
  ["M9", 451.600, 242.000], ["M9", 451.600, 246.000], ["M9", 451.600, 250.000], ["M9", 451.600, 254.000], ["M9", 451.600, 258.000],
  ["M9", 501.600, 42.000], ["M9", 501.600, 46.000], ["M9", 501.600, 50.000], ["M9", 501.600, 54.000], ["M9", 501.600, 58.000],
  ["M9", 501.600, 92.000], ["M9", 501.600, 96.000], ["M9", 501.600, 100.000], ["M9", 501.600, 104.000], ["M9", 501.600, 108.000],
  ["M9", 501.600, 142.000], ["M9", 501.600, 146.000], ["M9", 501.600, 150.000], ["M9", 501.600, 154.000], ["M9", 501.600, 158.000],
  ["M9", 501.600, 192.000], ["M9", 501.600, 196.000], ["M9", 501.600, 200.000], ["M9", 501.600, 204.000], ["M9", 501.600, 208.000],
  ["M9", 501.600, 242.000], ["M9", 501.600, 246.000], ["M9", 501.600, 250.000], ["M9", 501.600, 254.000], ["M9", 501.600, 258.000],
  ["M9", 551.600, 42.000], ["M9", 551.600, 46.000], ["M9", 551.600, 50.000], ["M9", 551.600, 54.000], ["M9", 551.600, 58.000],
  ["M9", 551.600, 92.000], ["M9", 551.600, 96.000], ["M9", 551.600, 100.000], ["M9", 551.600, 104.000], ["M9", 551.600, 108.000],
  ["M9", 551.600, 142.000], ["M9", 551.600, 146.000], ["M9", 551.600, 150.000], ["M9", 551.600, 154.000], ["M9", 551.600, 158.000],
  ["M9", 551.600, 192.000], ["M9", 551.600, 196.000], ["M9", 551.600, 200.000], ["M9", 551.600, 204.000], ["M9", 551.600, 208.000],
  ["M9", 551.600, 242.000], ["M9", 551.600, 246.000], ["M9", 551.600, 250.000], ["M9", 551.600, 254.000], ["M9", 551.600, 258.000],
  ["M9", 601.600, 42.000], ["M9", 601.600, 46.000], ["M9", 601.600, 50.000], ["M9", 601.600, 54.000], ["M9", 601.600, 58.000],
  ["M9", 601.600, 92.000], ["M9", 601.600, 96.000], ["M9", 601.600, 100.000], ["M9", 601.600, 104.000], ["M9", 601.600, 108.000],
  ["M9", 601.600, 142.000], ["M9", 601.600, 146.000], ["M9", 601.600, 150.000], ["M9", 601.600, 154.000], ["M9", 601.600, 158.000],
  ["M9", 601.600, 192.000], ["M9", 601.600, 196.000], ["M9", 601.600, 200.000], ["M9", 601.600, 204.000], ["M9", 601.600, 208.000],
  ["M9", 601.600, 242.000], ["M9", 601.600, 246.000], ["M9", 601.600, 250.000], ["M9", 601.600, 254.000], ["M9", 601.600, 258.000],
  ["M9", 651.600, 42.000], ["M9", 651.600, 46.000], ["M9", 651.600, 50.000], ["M9", 651.600, 54.000], ["M9", 651.600, 58.000],
  ["M9", 651.600, 92.000], ["M9", 651.600, 96.000], ["M9", 651.600, 100.000], ["M9", 651.600, 104.000], ["M9", 651.600, 108.000],
  ["M9", 651.600, 142.000], ["M9", 651.600, 146.000], ["M9", 651.600, 150.000], ["M9", 651.600, 154.000], ["M9", 651.600, 158.000],
  ["M9", 651.600, 192.000], ["M9", 651.600, 196.000], ["M9", 651.600, 200.000], ["M9", 651.600, 204.000], ["M9", 651.600, 208.000],
  ["M9", 651.600, 242.000], ["M9", 651.600, 246.000], ["M9", 651.600, 250.000], ["M9", 651.600, 254.000], ["M9", 651.600, 258.000],
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and passes a two-stage synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_toggle", "u_cdc.config_seen", "u_cdc.config_toggle", "u_cdc.flag_answer", "u_cdc.request_toggle", "u_cdc.reset_flag"]
reason = "the register crossing's toggles and reset handshake flags, each into a two-stage synchroniser in the other clock's domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.access_index", "u_cdc.access_write", "u_cdc.access_wdata"]
reason = "an APB access's index, direction and write data are held on pclk from the request until the clk side answers; the clk side takes them only on the access that follows the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_rdata"]
to = ["u_regs.apb_prdata"]
reason = "read data is held on clk from the access until the next request; prdata takes it only when the synchronised acknowledge toggle matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_held"]
to = ["u_cdc.replay_limit"]
reason = "the replay limit is held on pclk while its toggle is in flight; the clk side copies it only when the synchronised configuration toggle changes"

[[crossing]]
scheme = "static"
from = ["tile_scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "with scan_en held at 0 in func mode no flop in a tile takes its scan input; the setup false path leaves these ports to shift mode, where they have an input delay on clk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at word addresses, and the interface ignores the byte offset (Falun-MXU interface, APB port and registers)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the register bank starts an access on psel in the setup phase and ends it with pready, so the access phase that penable marks adds nothing to the decode"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field above bit 17 (INJECT uses [17:0])"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "tile_scan_in*", "tile_scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"
