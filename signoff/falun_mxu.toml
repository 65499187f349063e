include = "signoff/falun_mxu.limits.toml"
design = "designs/falun_mxu.json"

# The flow's variant: ecod, the top's final layout after its seven ECO passes (make top-eco,
# top-eco-route, top-eco-final, top-eco-balance, top-eco-balance-final, top-eco-third,
# top-eco-hold), or base, eco, ecor, ecof, ecob, ecobf or ecoc for the stages before it. Every
# variant's synthesis is the base's.
[vars]
variant = "ecod"

[files]
synth = "build/flow/falun_mxu/results/asap7/falun_mxu/base/1_2_yosys.v"
odb = "build/flow/falun_mxu/results/asap7/falun_mxu/$variant/6_final.odb"
gds = "build/flow/falun_mxu/results/asap7/falun_mxu/$variant/6_final.gds"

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
gds = "build/flow/mxu_tile/results/asap7/mxu_tile/eco/6_final.gds"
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
# rail on a 50 um grid. Each footprint feeds its rail's two straps at points
# 4 um apart. The lists are written by flow/falun_mxu/feeds.tcl from the final
# database.
[power]
sources.VDD = [
  ["M9", 31.732, 17.000], ["M9", 31.732, 21.000], ["M9", 31.732, 25.000], ["M9", 31.732, 29.000], ["M9", 31.732, 33.000],
  ["M9", 23.399, 17.000], ["M9", 23.399, 21.000], ["M9", 23.399, 25.000], ["M9", 23.399, 29.000], ["M9", 23.399, 33.000],
  ["M9", 31.732, 67.000], ["M9", 31.732, 71.000], ["M9", 31.732, 75.000], ["M9", 31.732, 79.000], ["M9", 31.732, 83.000],
  ["M9", 23.399, 67.000], ["M9", 23.399, 71.000], ["M9", 23.399, 75.000], ["M9", 23.399, 79.000], ["M9", 23.399, 83.000],
  ["M9", 31.732, 117.000], ["M9", 31.732, 121.000], ["M9", 31.732, 125.000], ["M9", 31.732, 129.000], ["M9", 31.732, 133.000],
  ["M9", 23.399, 117.000], ["M9", 23.399, 121.000], ["M9", 23.399, 125.000], ["M9", 23.399, 129.000], ["M9", 23.399, 133.000],
  ["M9", 31.732, 167.000], ["M9", 31.732, 171.000], ["M9", 31.732, 175.000], ["M9", 31.732, 179.000], ["M9", 31.732, 183.000],
  ["M9", 23.399, 167.000], ["M9", 23.399, 171.000], ["M9", 23.399, 175.000], ["M9", 23.399, 179.000], ["M9", 23.399, 183.000],
  ["M9", 31.732, 217.000], ["M9", 31.732, 221.000], ["M9", 31.732, 225.000], ["M9", 31.732, 229.000], ["M9", 31.732, 233.000],
  ["M9", 23.399, 217.000], ["M9", 23.399, 221.000], ["M9", 23.399, 225.000], ["M9", 23.399, 229.000], ["M9", 23.399, 233.000],
  ["M9", 81.730, 17.000], ["M9", 81.730, 21.000], ["M9", 81.730, 25.000], ["M9", 81.730, 29.000], ["M9", 81.730, 33.000],
  ["M9", 73.397, 17.000], ["M9", 73.397, 21.000], ["M9", 73.397, 25.000], ["M9", 73.397, 29.000], ["M9", 73.397, 33.000],
  ["M9", 81.730, 67.000], ["M9", 81.730, 71.000], ["M9", 81.730, 75.000], ["M9", 81.730, 79.000], ["M9", 81.730, 83.000],
  ["M9", 73.397, 67.000], ["M9", 73.397, 71.000], ["M9", 73.397, 75.000], ["M9", 73.397, 79.000], ["M9", 73.397, 83.000],
  ["M9", 81.730, 117.000], ["M9", 81.730, 121.000], ["M9", 81.730, 125.000], ["M9", 81.730, 129.000], ["M9", 81.730, 133.000],
  ["M9", 73.397, 117.000], ["M9", 73.397, 121.000], ["M9", 73.397, 125.000], ["M9", 73.397, 129.000], ["M9", 73.397, 133.000],
  ["M9", 81.730, 167.000], ["M9", 81.730, 171.000], ["M9", 81.730, 175.000], ["M9", 81.730, 179.000], ["M9", 81.730, 183.000],
  ["M9", 73.397, 167.000], ["M9", 73.397, 171.000], ["M9", 73.397, 175.000], ["M9", 73.397, 179.000], ["M9", 73.397, 183.000],
  ["M9", 81.730, 217.000], ["M9", 81.730, 221.000], ["M9", 81.730, 225.000], ["M9", 81.730, 229.000], ["M9", 81.730, 233.000],
  ["M9", 73.397, 217.000], ["M9", 73.397, 221.000], ["M9", 73.397, 225.000], ["M9", 73.397, 229.000], ["M9", 73.397, 233.000],
  ["M9", 131.728, 17.000], ["M9", 131.728, 21.000], ["M9", 131.728, 25.000], ["M9", 131.728, 29.000], ["M9", 131.728, 33.000],
  ["M9", 123.395, 17.000], ["M9", 123.395, 21.000], ["M9", 123.395, 25.000], ["M9", 123.395, 29.000], ["M9", 123.395, 33.000],
  ["M9", 131.728, 67.000], ["M9", 131.728, 71.000], ["M9", 131.728, 75.000], ["M9", 131.728, 79.000], ["M9", 131.728, 83.000],
  ["M9", 123.395, 67.000], ["M9", 123.395, 71.000], ["M9", 123.395, 75.000], ["M9", 123.395, 79.000], ["M9", 123.395, 83.000],
  ["M9", 131.728, 117.000], ["M9", 131.728, 121.000], ["M9", 131.728, 125.000], ["M9", 131.728, 129.000], ["M9", 131.728, 133.000],
  ["M9", 123.395, 117.000], ["M9", 123.395, 121.000], ["M9", 123.395, 125.000], ["M9", 123.395, 129.000], ["M9", 123.395, 133.000],
  ["M9", 131.728, 167.000], ["M9", 131.728, 171.000], ["M9", 131.728, 175.000], ["M9", 131.728, 179.000], ["M9", 131.728, 183.000],
  ["M9", 123.395, 167.000], ["M9", 123.395, 171.000], ["M9", 123.395, 175.000], ["M9", 123.395, 179.000], ["M9", 123.395, 183.000],
  ["M9", 131.728, 217.000], ["M9", 131.728, 221.000], ["M9", 131.728, 225.000], ["M9", 131.728, 229.000], ["M9", 131.728, 233.000],
  ["M9", 123.395, 217.000], ["M9", 123.395, 221.000], ["M9", 123.395, 225.000], ["M9", 123.395, 229.000], ["M9", 123.395, 233.000],
  ["M9", 181.726, 17.000], ["M9", 181.726, 21.000], ["M9", 181.726, 25.000], ["M9", 181.726, 29.000], ["M9", 181.726, 33.000],
  ["M9", 173.393, 17.000], ["M9", 173.393, 21.000], ["M9", 173.393, 25.000], ["M9", 173.393, 29.000], ["M9", 173.393, 33.000],
  ["M9", 181.726, 67.000], ["M9", 181.726, 71.000], ["M9", 181.726, 75.000], ["M9", 181.726, 79.000], ["M9", 181.726, 83.000],
  ["M9", 173.393, 67.000], ["M9", 173.393, 71.000], ["M9", 173.393, 75.000], ["M9", 173.393, 79.000], ["M9", 173.393, 83.000],
  ["M9", 181.726, 117.000], ["M9", 181.726, 121.000], ["M9", 181.726, 125.000], ["M9", 181.726, 129.000], ["M9", 181.726, 133.000],
  ["M9", 173.393, 117.000], ["M9", 173.393, 121.000], ["M9", 173.393, 125.000], ["M9", 173.393, 129.000], ["M9", 173.393, 133.000],
  ["M9", 181.726, 167.000], ["M9", 181.726, 171.000], ["M9", 181.726, 175.000], ["M9", 181.726, 179.000], ["M9", 181.726, 183.000],
  ["M9", 173.393, 167.000], ["M9", 173.393, 171.000], ["M9", 173.393, 175.000], ["M9", 173.393, 179.000], ["M9", 173.393, 183.000],
  ["M9", 181.726, 217.000], ["M9", 181.726, 221.000], ["M9", 181.726, 225.000], ["M9", 181.726, 229.000], ["M9", 181.726, 233.000],
  ["M9", 173.393, 217.000], ["M9", 173.393, 221.000], ["M9", 173.393, 225.000], ["M9", 173.393, 229.000], ["M9", 173.393, 233.000],
  ["M9", 231.724, 17.000], ["M9", 231.724, 21.000], ["M9", 231.724, 25.000], ["M9", 231.724, 29.000], ["M9", 231.724, 33.000],
  ["M9", 223.391, 17.000], ["M9", 223.391, 21.000], ["M9", 223.391, 25.000], ["M9", 223.391, 29.000], ["M9", 223.391, 33.000],
  ["M9", 231.724, 67.000], ["M9", 231.724, 71.000], ["M9", 231.724, 75.000], ["M9", 231.724, 79.000], ["M9", 231.724, 83.000],
  ["M9", 223.391, 67.000], ["M9", 223.391, 71.000], ["M9", 223.391, 75.000], ["M9", 223.391, 79.000], ["M9", 223.391, 83.000],
  ["M9", 231.724, 117.000], ["M9", 231.724, 121.000], ["M9", 231.724, 125.000], ["M9", 231.724, 129.000], ["M9", 231.724, 133.000],
  ["M9", 223.391, 117.000], ["M9", 223.391, 121.000], ["M9", 223.391, 125.000], ["M9", 223.391, 129.000], ["M9", 223.391, 133.000],
  ["M9", 231.724, 167.000], ["M9", 231.724, 171.000], ["M9", 231.724, 175.000], ["M9", 231.724, 179.000], ["M9", 231.724, 183.000],
  ["M9", 223.391, 167.000], ["M9", 223.391, 171.000], ["M9", 223.391, 175.000], ["M9", 223.391, 179.000], ["M9", 223.391, 183.000],
  ["M9", 231.724, 217.000], ["M9", 231.724, 221.000], ["M9", 231.724, 225.000], ["M9", 231.724, 229.000], ["M9", 231.724, 233.000],
  ["M9", 223.391, 217.000], ["M9", 223.391, 221.000], ["M9", 223.391, 225.000], ["M9", 223.391, 229.000], ["M9", 223.391, 233.000],
  ["M9", 281.722, 17.000], ["M9", 281.722, 21.000], ["M9", 281.722, 25.000], ["M9", 281.722, 29.000], ["M9", 281.722, 33.000],
  ["M9", 273.389, 17.000], ["M9", 273.389, 21.000], ["M9", 273.389, 25.000], ["M9", 273.389, 29.000], ["M9", 273.389, 33.000],
  ["M9", 281.722, 67.000], ["M9", 281.722, 71.000], ["M9", 281.722, 75.000], ["M9", 281.722, 79.000], ["M9", 281.722, 83.000],
  ["M9", 273.389, 67.000], ["M9", 273.389, 71.000], ["M9", 273.389, 75.000], ["M9", 273.389, 79.000], ["M9", 273.389, 83.000],
  ["M9", 281.722, 117.000], ["M9", 281.722, 121.000], ["M9", 281.722, 125.000], ["M9", 281.722, 129.000], ["M9", 281.722, 133.000],
  ["M9", 273.389, 117.000], ["M9", 273.389, 121.000], ["M9", 273.389, 125.000], ["M9", 273.389, 129.000], ["M9", 273.389, 133.000],
  ["M9", 281.722, 167.000], ["M9", 281.722, 171.000], ["M9", 281.722, 175.000], ["M9", 281.722, 179.000], ["M9", 281.722, 183.000],
  ["M9", 273.389, 167.000], ["M9", 273.389, 171.000], ["M9", 273.389, 175.000], ["M9", 273.389, 179.000], ["M9", 273.389, 183.000],
  ["M9", 281.722, 217.000], ["M9", 281.722, 221.000], ["M9", 281.722, 225.000], ["M9", 281.722, 229.000], ["M9", 281.722, 233.000],
  ["M9", 273.389, 217.000], ["M9", 273.389, 221.000], ["M9", 273.389, 225.000], ["M9", 273.389, 229.000], ["M9", 273.389, 233.000],
  ["M9", 331.720, 17.000], ["M9", 331.720, 21.000], ["M9", 331.720, 25.000], ["M9", 331.720, 29.000], ["M9", 331.720, 33.000],
  ["M9", 323.387, 17.000], ["M9", 323.387, 21.000], ["M9", 323.387, 25.000], ["M9", 323.387, 29.000], ["M9", 323.387, 33.000],
  ["M9", 331.720, 67.000], ["M9", 331.720, 71.000], ["M9", 331.720, 75.000], ["M9", 331.720, 79.000], ["M9", 331.720, 83.000],
  ["M9", 323.387, 67.000], ["M9", 323.387, 71.000], ["M9", 323.387, 75.000], ["M9", 323.387, 79.000], ["M9", 323.387, 83.000],
  ["M9", 331.720, 117.000], ["M9", 331.720, 121.000], ["M9", 331.720, 125.000], ["M9", 331.720, 129.000], ["M9", 331.720, 133.000],
  ["M9", 323.387, 117.000], ["M9", 323.387, 121.000], ["M9", 323.387, 125.000], ["M9", 323.387, 129.000], ["M9", 323.387, 133.000],
  ["M9", 331.720, 167.000], ["M9", 331.720, 171.000], ["M9", 331.720, 175.000], ["M9", 331.720, 179.000], ["M9", 331.720, 183.000],
  ["M9", 323.387, 167.000], ["M9", 323.387, 171.000], ["M9", 323.387, 175.000], ["M9", 323.387, 179.000], ["M9", 323.387, 183.000],
  ["M9", 331.720, 217.000], ["M9", 331.720, 221.000], ["M9", 331.720, 225.000], ["M9", 331.720, 229.000], ["M9", 331.720, 233.000],
  ["M9", 323.387, 217.000], ["M9", 323.387, 221.000], ["M9", 323.387, 225.000], ["M9", 323.387, 229.000], ["M9", 323.387, 233.000],
  ["M9", 381.718, 17.000], ["M9", 381.718, 21.000], ["M9", 381.718, 25.000], ["M9", 381.718, 29.000], ["M9", 381.718, 33.000],
  ["M9", 373.385, 17.000], ["M9", 373.385, 21.000], ["M9", 373.385, 25.000], ["M9", 373.385, 29.000], ["M9", 373.385, 33.000],
  ["M9", 381.718, 67.000], ["M9", 381.718, 71.000], ["M9", 381.718, 75.000], ["M9", 381.718, 79.000], ["M9", 381.718, 83.000],
  ["M9", 373.385, 67.000], ["M9", 373.385, 71.000], ["M9", 373.385, 75.000], ["M9", 373.385, 79.000], ["M9", 373.385, 83.000],
  ["M9", 381.718, 117.000], ["M9", 381.718, 121.000], ["M9", 381.718, 125.000], ["M9", 381.718, 129.000], ["M9", 381.718, 133.000],
  ["M9", 373.385, 117.000], ["M9", 373.385, 121.000], ["M9", 373.385, 125.000], ["M9", 373.385, 129.000], ["M9", 373.385, 133.000],
  ["M9", 381.718, 167.000], ["M9", 381.718, 171.000], ["M9", 381.718, 175.000], ["M9", 381.718, 179.000], ["M9", 381.718, 183.000],
  ["M9", 373.385, 167.000], ["M9", 373.385, 171.000], ["M9", 373.385, 175.000], ["M9", 373.385, 179.000], ["M9", 373.385, 183.000],
  ["M9", 381.718, 217.000], ["M9", 381.718, 221.000], ["M9", 381.718, 225.000], ["M9", 381.718, 229.000], ["M9", 381.718, 233.000],
  ["M9", 373.385, 217.000], ["M9", 373.385, 221.000], ["M9", 373.385, 225.000], ["M9", 373.385, 229.000], ["M9", 373.385, 233.000],
  ["M9", 431.716, 17.000], ["M9", 431.716, 21.000], ["M9", 431.716, 25.000], ["M9", 431.716, 29.000], ["M9", 431.716, 33.000],
  ["M9", 423.383, 17.000], ["M9", 423.383, 21.000], ["M9", 423.383, 25.000], ["M9", 423.383, 29.000], ["M9", 423.383, 33.000],
  ["M9", 431.716, 67.000], ["M9", 431.716, 71.000], ["M9", 431.716, 75.000], ["M9", 431.716, 79.000], ["M9", 431.716, 83.000],
  ["M9", 423.383, 67.000], ["M9", 423.383, 71.000], ["M9", 423.383, 75.000], ["M9", 423.383, 79.000], ["M9", 423.383, 83.000],
  ["M9", 431.716, 117.000], ["M9", 431.716, 121.000], ["M9", 431.716, 125.000], ["M9", 431.716, 129.000], ["M9", 431.716, 133.000],
  ["M9", 423.383, 117.000], ["M9", 423.383, 121.000], ["M9", 423.383, 125.000], ["M9", 423.383, 129.000], ["M9", 423.383, 133.000],
  ["M9", 431.716, 167.000], ["M9", 431.716, 171.000], ["M9", 431.716, 175.000], ["M9", 431.716, 179.000], ["M9", 431.716, 183.000],
  ["M9", 423.383, 167.000], ["M9", 423.383, 171.000], ["M9", 423.383, 175.000], ["M9", 423.383, 179.000], ["M9", 423.383, 183.000],
  ["M9", 431.716, 217.000], ["M9", 431.716, 221.000], ["M9", 431.716, 225.000], ["M9", 431.716, 229.000], ["M9", 431.716, 233.000],
  ["M9", 423.383, 217.000], ["M9", 423.383, 221.000], ["M9", 423.383, 225.000], ["M9", 423.383, 229.000], ["M9", 423.383, 233.000],
  ["M9", 481.714, 17.000], ["M9", 481.714, 21.000], ["M9", 481.714, 25.000], ["M9", 481.714, 29.000], ["M9", 481.714, 33.000],
  ["M9", 473.381, 17.000], ["M9", 473.381, 21.000], ["M9", 473.381, 25.000], ["M9", 473.381, 29.000], ["M9", 473.381, 33.000],
  ["M9", 481.714, 67.000], ["M9", 481.714, 71.000], ["M9", 481.714, 75.000], ["M9", 481.714, 79.000], ["M9", 481.714, 83.000],
  ["M9", 473.381, 67.000], ["M9", 473.381, 71.000], ["M9", 473.381, 75.000], ["M9", 473.381, 79.000], ["M9", 473.381, 83.000],
  ["M9", 481.714, 117.000], ["M9", 481.714, 121.000], ["M9", 481.714, 125.000], ["M9", 481.714, 129.000], ["M9", 481.714, 133.000],
  ["M9", 473.381, 117.000], ["M9", 473.381, 121.000], ["M9", 473.381, 125.000], ["M9", 473.381, 129.000], ["M9", 473.381, 133.000],
  ["M9", 481.714, 167.000], ["M9", 481.714, 171.000], ["M9", 481.714, 175.000], ["M9", 481.714, 179.000], ["M9", 481.714, 183.000],
  ["M9", 473.381, 167.000], ["M9", 473.381, 171.000], ["M9", 473.381, 175.000], ["M9", 473.381, 179.000], ["M9", 473.381, 183.000],
  ["M9", 481.714, 217.000], ["M9", 481.714, 221.000], ["M9", 481.714, 225.000], ["M9", 481.714, 229.000], ["M9", 481.714, 233.000],
  ["M9", 473.381, 217.000], ["M9", 473.381, 221.000], ["M9", 473.381, 225.000], ["M9", 473.381, 229.000], ["M9", 473.381, 233.000],
  ["M9", 531.712, 17.000], ["M9", 531.712, 21.000], ["M9", 531.712, 25.000], ["M9", 531.712, 29.000], ["M9", 531.712, 33.000],
  ["M9", 523.379, 17.000], ["M9", 523.379, 21.000], ["M9", 523.379, 25.000], ["M9", 523.379, 29.000], ["M9", 523.379, 33.000],
  ["M9", 531.712, 67.000], ["M9", 531.712, 71.000], ["M9", 531.712, 75.000], ["M9", 531.712, 79.000], ["M9", 531.712, 83.000],
  ["M9", 523.379, 67.000], ["M9", 523.379, 71.000], ["M9", 523.379, 75.000], ["M9", 523.379, 79.000], ["M9", 523.379, 83.000],
  ["M9", 531.712, 117.000], ["M9", 531.712, 121.000], ["M9", 531.712, 125.000], ["M9", 531.712, 129.000], ["M9", 531.712, 133.000],
  ["M9", 523.379, 117.000], ["M9", 523.379, 121.000], ["M9", 523.379, 125.000], ["M9", 523.379, 129.000], ["M9", 523.379, 133.000],
  ["M9", 531.712, 167.000], ["M9", 531.712, 171.000], ["M9", 531.712, 175.000], ["M9", 531.712, 179.000], ["M9", 531.712, 183.000],
  ["M9", 523.379, 167.000], ["M9", 523.379, 171.000], ["M9", 523.379, 175.000], ["M9", 523.379, 179.000], ["M9", 523.379, 183.000],
  ["M9", 531.712, 217.000], ["M9", 531.712, 221.000], ["M9", 531.712, 225.000], ["M9", 531.712, 229.000], ["M9", 531.712, 233.000],
  ["M9", 523.379, 217.000], ["M9", 523.379, 221.000], ["M9", 523.379, 225.000], ["M9", 523.379, 229.000], ["M9", 523.379, 233.000],
  ["M9", 581.710, 17.000], ["M9", 581.710, 21.000], ["M9", 581.710, 25.000], ["M9", 581.710, 29.000], ["M9", 581.710, 33.000],
  ["M9", 573.377, 17.000], ["M9", 573.377, 21.000], ["M9", 573.377, 25.000], ["M9", 573.377, 29.000], ["M9", 573.377, 33.000],
  ["M9", 581.710, 67.000], ["M9", 581.710, 71.000], ["M9", 581.710, 75.000], ["M9", 581.710, 79.000], ["M9", 581.710, 83.000],
  ["M9", 573.377, 67.000], ["M9", 573.377, 71.000], ["M9", 573.377, 75.000], ["M9", 573.377, 79.000], ["M9", 573.377, 83.000],
  ["M9", 581.710, 117.000], ["M9", 581.710, 121.000], ["M9", 581.710, 125.000], ["M9", 581.710, 129.000], ["M9", 581.710, 133.000],
  ["M9", 573.377, 117.000], ["M9", 573.377, 121.000], ["M9", 573.377, 125.000], ["M9", 573.377, 129.000], ["M9", 573.377, 133.000],
  ["M9", 581.710, 167.000], ["M9", 581.710, 171.000], ["M9", 581.710, 175.000], ["M9", 581.710, 179.000], ["M9", 581.710, 183.000],
  ["M9", 573.377, 167.000], ["M9", 573.377, 171.000], ["M9", 573.377, 175.000], ["M9", 573.377, 179.000], ["M9", 573.377, 183.000],
  ["M9", 581.710, 217.000], ["M9", 581.710, 221.000], ["M9", 581.710, 225.000], ["M9", 581.710, 229.000], ["M9", 581.710, 233.000],
  ["M9", 573.377, 217.000], ["M9", 573.377, 221.000], ["M9", 573.377, 225.000], ["M9", 573.377, 229.000], ["M9", 573.377, 233.000],
  ["M9", 631.708, 17.000], ["M9", 631.708, 21.000], ["M9", 631.708, 25.000], ["M9", 631.708, 29.000], ["M9", 631.708, 33.000],
  ["M9", 623.375, 17.000], ["M9", 623.375, 21.000], ["M9", 623.375, 25.000], ["M9", 623.375, 29.000], ["M9", 623.375, 33.000],
  ["M9", 631.708, 67.000], ["M9", 631.708, 71.000], ["M9", 631.708, 75.000], ["M9", 631.708, 79.000], ["M9", 631.708, 83.000],
  ["M9", 623.375, 67.000], ["M9", 623.375, 71.000], ["M9", 623.375, 75.000], ["M9", 623.375, 79.000], ["M9", 623.375, 83.000],
  ["M9", 631.708, 117.000], ["M9", 631.708, 121.000], ["M9", 631.708, 125.000], ["M9", 631.708, 129.000], ["M9", 631.708, 133.000],
  ["M9", 623.375, 117.000], ["M9", 623.375, 121.000], ["M9", 623.375, 125.000], ["M9", 623.375, 129.000], ["M9", 623.375, 133.000],
  ["M9", 631.708, 167.000], ["M9", 631.708, 171.000], ["M9", 631.708, 175.000], ["M9", 631.708, 179.000], ["M9", 631.708, 183.000],
  ["M9", 623.375, 167.000], ["M9", 623.375, 171.000], ["M9", 623.375, 175.000], ["M9", 623.375, 179.000], ["M9", 623.375, 183.000],
  ["M9", 631.708, 217.000], ["M9", 631.708, 221.000], ["M9", 631.708, 225.000], ["M9", 631.708, 229.000], ["M9", 631.708, 233.000],
  ["M9", 623.375, 217.000], ["M9", 623.375, 221.000], ["M9", 623.375, 225.000], ["M9", 623.375, 229.000], ["M9", 623.375, 233.000],
  ["M9", 681.706, 17.000], ["M9", 681.706, 21.000], ["M9", 681.706, 25.000], ["M9", 681.706, 29.000], ["M9", 681.706, 33.000],
  ["M9", 673.373, 17.000], ["M9", 673.373, 21.000], ["M9", 673.373, 25.000], ["M9", 673.373, 29.000], ["M9", 673.373, 33.000],
  ["M9", 681.706, 67.000], ["M9", 681.706, 71.000], ["M9", 681.706, 75.000], ["M9", 681.706, 79.000], ["M9", 681.706, 83.000],
  ["M9", 673.373, 67.000], ["M9", 673.373, 71.000], ["M9", 673.373, 75.000], ["M9", 673.373, 79.000], ["M9", 673.373, 83.000],
  ["M9", 681.706, 117.000], ["M9", 681.706, 121.000], ["M9", 681.706, 125.000], ["M9", 681.706, 129.000], ["M9", 681.706, 133.000],
  ["M9", 673.373, 117.000], ["M9", 673.373, 121.000], ["M9", 673.373, 125.000], ["M9", 673.373, 129.000], ["M9", 673.373, 133.000],
  ["M9", 681.706, 167.000], ["M9", 681.706, 171.000], ["M9", 681.706, 175.000], ["M9", 681.706, 179.000], ["M9", 681.706, 183.000],
  ["M9", 673.373, 167.000], ["M9", 673.373, 171.000], ["M9", 673.373, 175.000], ["M9", 673.373, 179.000], ["M9", 673.373, 183.000],
  ["M9", 681.706, 217.000], ["M9", 681.706, 221.000], ["M9", 681.706, 225.000], ["M9", 681.706, 229.000], ["M9", 681.706, 233.000],
  ["M9", 673.373, 217.000], ["M9", 673.373, 221.000], ["M9", 673.373, 225.000], ["M9", 673.373, 229.000], ["M9", 673.373, 233.000],
]
# VSS: 65 footprints, 650 points
sources.VSS = [
  ["M9", 51.598, 42.000], ["M9", 51.598, 46.000], ["M9", 51.598, 50.000], ["M9", 51.598, 54.000], ["M9", 51.598, 58.000],
  ["M9", 43.265, 42.000], ["M9", 43.265, 46.000], ["M9", 43.265, 50.000], ["M9", 43.265, 54.000], ["M9", 43.265, 58.000],
  ["M9", 51.598, 92.000], ["M9", 51.598, 96.000], ["M9", 51.598, 100.000], ["M9", 51.598, 104.000], ["M9", 51.598, 108.000],
  ["M9", 43.265, 92.000], ["M9", 43.265, 96.000], ["M9", 43.265, 100.000], ["M9", 43.265, 104.000], ["M9", 43.265, 108.000],
  ["M9", 51.598, 142.000], ["M9", 51.598, 146.000], ["M9", 51.598, 150.000], ["M9", 51.598, 154.000], ["M9", 51.598, 158.000],
  ["M9", 43.265, 142.000], ["M9", 43.265, 146.000], ["M9", 43.265, 150.000], ["M9", 43.265, 154.000], ["M9", 43.265, 158.000],
  ["M9", 51.598, 192.000], ["M9", 51.598, 196.000], ["M9", 51.598, 200.000], ["M9", 51.598, 204.000], ["M9", 51.598, 208.000],
  ["M9", 43.265, 192.000], ["M9", 43.265, 196.000], ["M9", 43.265, 200.000], ["M9", 43.265, 204.000], ["M9", 43.265, 208.000],
  ["M9", 51.598, 242.000], ["M9", 51.598, 246.000], ["M9", 51.598, 250.000], ["M9", 51.598, 254.000], ["M9", 51.598, 258.000],
  ["M9", 43.265, 242.000], ["M9", 43.265, 246.000], ["M9", 43.265, 250.000], ["M9", 43.265, 254.000], ["M9", 43.265, 258.000],
  ["M9", 101.596, 42.000], ["M9", 101.596, 46.000], ["M9", 101.596, 50.000], ["M9", 101.596, 54.000], ["M9", 101.596, 58.000],
  ["M9", 93.263, 42.000], ["M9", 93.263, 46.000], ["M9", 93.263, 50.000], ["M9", 93.263, 54.000], ["M9", 93.263, 58.000],
  ["M9", 101.596, 92.000], ["M9", 101.596, 96.000], ["M9", 101.596, 100.000], ["M9", 101.596, 104.000], ["M9", 101.596, 108.000],
  ["M9", 93.263, 92.000], ["M9", 93.263, 96.000], ["M9", 93.263, 100.000], ["M9", 93.263, 104.000], ["M9", 93.263, 108.000],
  ["M9", 101.596, 142.000], ["M9", 101.596, 146.000], ["M9", 101.596, 150.000], ["M9", 101.596, 154.000], ["M9", 101.596, 158.000],
  ["M9", 93.263, 142.000], ["M9", 93.263, 146.000], ["M9", 93.263, 150.000], ["M9", 93.263, 154.000], ["M9", 93.263, 158.000],
  ["M9", 101.596, 192.000], ["M9", 101.596, 196.000], ["M9", 101.596, 200.000], ["M9", 101.596, 204.000], ["M9", 101.596, 208.000],
  ["M9", 93.263, 192.000], ["M9", 93.263, 196.000], ["M9", 93.263, 200.000], ["M9", 93.263, 204.000], ["M9", 93.263, 208.000],
  ["M9", 101.596, 242.000], ["M9", 101.596, 246.000], ["M9", 101.596, 250.000], ["M9", 101.596, 254.000], ["M9", 101.596, 258.000],
  ["M9", 93.263, 242.000], ["M9", 93.263, 246.000], ["M9", 93.263, 250.000], ["M9", 93.263, 254.000], ["M9", 93.263, 258.000],
  ["M9", 151.594, 42.000], ["M9", 151.594, 46.000], ["M9", 151.594, 50.000], ["M9", 151.594, 54.000], ["M9", 151.594, 58.000],
  ["M9", 143.261, 42.000], ["M9", 143.261, 46.000], ["M9", 143.261, 50.000], ["M9", 143.261, 54.000], ["M9", 143.261, 58.000],
  ["M9", 151.594, 92.000], ["M9", 151.594, 96.000], ["M9", 151.594, 100.000], ["M9", 151.594, 104.000], ["M9", 151.594, 108.000],
  ["M9", 143.261, 92.000], ["M9", 143.261, 96.000], ["M9", 143.261, 100.000], ["M9", 143.261, 104.000], ["M9", 143.261, 108.000],
  ["M9", 151.594, 142.000], ["M9", 151.594, 146.000], ["M9", 151.594, 150.000], ["M9", 151.594, 154.000], ["M9", 151.594, 158.000],
  ["M9", 143.261, 142.000], ["M9", 143.261, 146.000], ["M9", 143.261, 150.000], ["M9", 143.261, 154.000], ["M9", 143.261, 158.000],
  ["M9", 151.594, 192.000], ["M9", 151.594, 196.000], ["M9", 151.594, 200.000], ["M9", 151.594, 204.000], ["M9", 151.594, 208.000],
  ["M9", 143.261, 192.000], ["M9", 143.261, 196.000], ["M9", 143.261, 200.000], ["M9", 143.261, 204.000], ["M9", 143.261, 208.000],
  ["M9", 151.594, 242.000], ["M9", 151.594, 246.000], ["M9", 151.594, 250.000], ["M9", 151.594, 254.000], ["M9", 151.594, 258.000],
  ["M9", 143.261, 242.000], ["M9", 143.261, 246.000], ["M9", 143.261, 250.000], ["M9", 143.261, 254.000], ["M9", 143.261, 258.000],
  ["M9", 201.592, 42.000], ["M9", 201.592, 46.000], ["M9", 201.592, 50.000], ["M9", 201.592, 54.000], ["M9", 201.592, 58.000],
  ["M9", 193.259, 42.000], ["M9", 193.259, 46.000], ["M9", 193.259, 50.000], ["M9", 193.259, 54.000], ["M9", 193.259, 58.000],
  ["M9", 201.592, 92.000], ["M9", 201.592, 96.000], ["M9", 201.592, 100.000], ["M9", 201.592, 104.000], ["M9", 201.592, 108.000],
  ["M9", 193.259, 92.000], ["M9", 193.259, 96.000], ["M9", 193.259, 100.000], ["M9", 193.259, 104.000], ["M9", 193.259, 108.000],
  ["M9", 201.592, 142.000], ["M9", 201.592, 146.000], ["M9", 201.592, 150.000], ["M9", 201.592, 154.000], ["M9", 201.592, 158.000],
  ["M9", 193.259, 142.000], ["M9", 193.259, 146.000], ["M9", 193.259, 150.000], ["M9", 193.259, 154.000], ["M9", 193.259, 158.000],
  ["M9", 201.592, 192.000], ["M9", 201.592, 196.000], ["M9", 201.592, 200.000], ["M9", 201.592, 204.000], ["M9", 201.592, 208.000],
  ["M9", 193.259, 192.000], ["M9", 193.259, 196.000], ["M9", 193.259, 200.000], ["M9", 193.259, 204.000], ["M9", 193.259, 208.000],
  ["M9", 201.592, 242.000], ["M9", 201.592, 246.000], ["M9", 201.592, 250.000], ["M9", 201.592, 254.000], ["M9", 201.592, 258.000],
  ["M9", 193.259, 242.000], ["M9", 193.259, 246.000], ["M9", 193.259, 250.000], ["M9", 193.259, 254.000], ["M9", 193.259, 258.000],
  ["M9", 251.590, 42.000], ["M9", 251.590, 46.000], ["M9", 251.590, 50.000], ["M9", 251.590, 54.000], ["M9", 251.590, 58.000],
  ["M9", 243.257, 42.000], ["M9", 243.257, 46.000], ["M9", 243.257, 50.000], ["M9", 243.257, 54.000], ["M9", 243.257, 58.000],
  ["M9", 251.590, 92.000], ["M9", 251.590, 96.000], ["M9", 251.590, 100.000], ["M9", 251.590, 104.000], ["M9", 251.590, 108.000],
  ["M9", 243.257, 92.000], ["M9", 243.257, 96.000], ["M9", 243.257, 100.000], ["M9", 243.257, 104.000], ["M9", 243.257, 108.000],
  ["M9", 251.590, 142.000], ["M9", 251.590, 146.000], ["M9", 251.590, 150.000], ["M9", 251.590, 154.000], ["M9", 251.590, 158.000],
  ["M9", 243.257, 142.000], ["M9", 243.257, 146.000], ["M9", 243.257, 150.000], ["M9", 243.257, 154.000], ["M9", 243.257, 158.000],
  ["M9", 251.590, 192.000], ["M9", 251.590, 196.000], ["M9", 251.590, 200.000], ["M9", 251.590, 204.000], ["M9", 251.590, 208.000],
  ["M9", 243.257, 192.000], ["M9", 243.257, 196.000], ["M9", 243.257, 200.000], ["M9", 243.257, 204.000], ["M9", 243.257, 208.000],
  ["M9", 251.590, 242.000], ["M9", 251.590, 246.000], ["M9", 251.590, 250.000], ["M9", 251.590, 254.000], ["M9", 251.590, 258.000],
  ["M9", 243.257, 242.000], ["M9", 243.257, 246.000], ["M9", 243.257, 250.000], ["M9", 243.257, 254.000], ["M9", 243.257, 258.000],
  ["M9", 301.588, 42.000], ["M9", 301.588, 46.000], ["M9", 301.588, 50.000], ["M9", 301.588, 54.000], ["M9", 301.588, 58.000],
  ["M9", 293.255, 42.000], ["M9", 293.255, 46.000], ["M9", 293.255, 50.000], ["M9", 293.255, 54.000], ["M9", 293.255, 58.000],
  ["M9", 301.588, 92.000], ["M9", 301.588, 96.000], ["M9", 301.588, 100.000], ["M9", 301.588, 104.000], ["M9", 301.588, 108.000],
  ["M9", 293.255, 92.000], ["M9", 293.255, 96.000], ["M9", 293.255, 100.000], ["M9", 293.255, 104.000], ["M9", 293.255, 108.000],
  ["M9", 301.588, 142.000], ["M9", 301.588, 146.000], ["M9", 301.588, 150.000], ["M9", 301.588, 154.000], ["M9", 301.588, 158.000],
  ["M9", 293.255, 142.000], ["M9", 293.255, 146.000], ["M9", 293.255, 150.000], ["M9", 293.255, 154.000], ["M9", 293.255, 158.000],
  ["M9", 301.588, 192.000], ["M9", 301.588, 196.000], ["M9", 301.588, 200.000], ["M9", 301.588, 204.000], ["M9", 301.588, 208.000],
  ["M9", 293.255, 192.000], ["M9", 293.255, 196.000], ["M9", 293.255, 200.000], ["M9", 293.255, 204.000], ["M9", 293.255, 208.000],
  ["M9", 301.588, 242.000], ["M9", 301.588, 246.000], ["M9", 301.588, 250.000], ["M9", 301.588, 254.000], ["M9", 301.588, 258.000],
  ["M9", 293.255, 242.000], ["M9", 293.255, 246.000], ["M9", 293.255, 250.000], ["M9", 293.255, 254.000], ["M9", 293.255, 258.000],
  ["M9", 351.586, 42.000], ["M9", 351.586, 46.000], ["M9", 351.586, 50.000], ["M9", 351.586, 54.000], ["M9", 351.586, 58.000],
  ["M9", 343.253, 42.000], ["M9", 343.253, 46.000], ["M9", 343.253, 50.000], ["M9", 343.253, 54.000], ["M9", 343.253, 58.000],
  ["M9", 351.586, 92.000], ["M9", 351.586, 96.000], ["M9", 351.586, 100.000], ["M9", 351.586, 104.000], ["M9", 351.586, 108.000],
  ["M9", 343.253, 92.000], ["M9", 343.253, 96.000], ["M9", 343.253, 100.000], ["M9", 343.253, 104.000], ["M9", 343.253, 108.000],
  ["M9", 351.586, 142.000], ["M9", 351.586, 146.000], ["M9", 351.586, 150.000], ["M9", 351.586, 154.000], ["M9", 351.586, 158.000],
  ["M9", 343.253, 142.000], ["M9", 343.253, 146.000], ["M9", 343.253, 150.000], ["M9", 343.253, 154.000], ["M9", 343.253, 158.000],
  ["M9", 351.586, 192.000], ["M9", 351.586, 196.000], ["M9", 351.586, 200.000], ["M9", 351.586, 204.000], ["M9", 351.586, 208.000],
  ["M9", 343.253, 192.000], ["M9", 343.253, 196.000], ["M9", 343.253, 200.000], ["M9", 343.253, 204.000], ["M9", 343.253, 208.000],
  ["M9", 351.586, 242.000], ["M9", 351.586, 246.000], ["M9", 351.586, 250.000], ["M9", 351.586, 254.000], ["M9", 351.586, 258.000],
  ["M9", 343.253, 242.000], ["M9", 343.253, 246.000], ["M9", 343.253, 250.000], ["M9", 343.253, 254.000], ["M9", 343.253, 258.000],
  ["M9", 401.584, 42.000], ["M9", 401.584, 46.000], ["M9", 401.584, 50.000], ["M9", 401.584, 54.000], ["M9", 401.584, 58.000],
  ["M9", 393.251, 42.000], ["M9", 393.251, 46.000], ["M9", 393.251, 50.000], ["M9", 393.251, 54.000], ["M9", 393.251, 58.000],
  ["M9", 401.584, 92.000], ["M9", 401.584, 96.000], ["M9", 401.584, 100.000], ["M9", 401.584, 104.000], ["M9", 401.584, 108.000],
  ["M9", 393.251, 92.000], ["M9", 393.251, 96.000], ["M9", 393.251, 100.000], ["M9", 393.251, 104.000], ["M9", 393.251, 108.000],
  ["M9", 401.584, 142.000], ["M9", 401.584, 146.000], ["M9", 401.584, 150.000], ["M9", 401.584, 154.000], ["M9", 401.584, 158.000],
  ["M9", 393.251, 142.000], ["M9", 393.251, 146.000], ["M9", 393.251, 150.000], ["M9", 393.251, 154.000], ["M9", 393.251, 158.000],
  ["M9", 401.584, 192.000], ["M9", 401.584, 196.000], ["M9", 401.584, 200.000], ["M9", 401.584, 204.000], ["M9", 401.584, 208.000],
  ["M9", 393.251, 192.000], ["M9", 393.251, 196.000], ["M9", 393.251, 200.000], ["M9", 393.251, 204.000], ["M9", 393.251, 208.000],
  ["M9", 401.584, 242.000], ["M9", 401.584, 246.000], ["M9", 401.584, 250.000], ["M9", 401.584, 254.000], ["M9", 401.584, 258.000],
  ["M9", 393.251, 242.000], ["M9", 393.251, 246.000], ["M9", 393.251, 250.000], ["M9", 393.251, 254.000], ["M9", 393.251, 258.000],
  ["M9", 451.582, 42.000], ["M9", 451.582, 46.000], ["M9", 451.582, 50.000], ["M9", 451.582, 54.000], ["M9", 451.582, 58.000],
  ["M9", 443.249, 42.000], ["M9", 443.249, 46.000], ["M9", 443.249, 50.000], ["M9", 443.249, 54.000], ["M9", 443.249, 58.000],
  ["M9", 451.582, 92.000], ["M9", 451.582, 96.000], ["M9", 451.582, 100.000], ["M9", 451.582, 104.000], ["M9", 451.582, 108.000],
  ["M9", 443.249, 92.000], ["M9", 443.249, 96.000], ["M9", 443.249, 100.000], ["M9", 443.249, 104.000], ["M9", 443.249, 108.000],
  ["M9", 451.582, 142.000], ["M9", 451.582, 146.000], ["M9", 451.582, 150.000], ["M9", 451.582, 154.000], ["M9", 451.582, 158.000],
  ["M9", 443.249, 142.000], ["M9", 443.249, 146.000], ["M9", 443.249, 150.000], ["M9", 443.249, 154.000], ["M9", 443.249, 158.000],
  ["M9", 451.582, 192.000], ["M9", 451.582, 196.000], ["M9", 451.582, 200.000], ["M9", 451.582, 204.000], ["M9", 451.582, 208.000],
  ["M9", 443.249, 192.000], ["M9", 443.249, 196.000], ["M9", 443.249, 200.000], ["M9", 443.249, 204.000], ["M9", 443.249, 208.000],
  ["M9", 451.582, 242.000], ["M9", 451.582, 246.000], ["M9", 451.582, 250.000], ["M9", 451.582, 254.000], ["M9", 451.582, 258.000],
  ["M9", 443.249, 242.000], ["M9", 443.249, 246.000], ["M9", 443.249, 250.000], ["M9", 443.249, 254.000], ["M9", 443.249, 258.000],
  ["M9", 501.580, 42.000], ["M9", 501.580, 46.000], ["M9", 501.580, 50.000], ["M9", 501.580, 54.000], ["M9", 501.580, 58.000],
  ["M9", 493.247, 42.000], ["M9", 493.247, 46.000], ["M9", 493.247, 50.000], ["M9", 493.247, 54.000], ["M9", 493.247, 58.000],
  ["M9", 501.580, 92.000], ["M9", 501.580, 96.000], ["M9", 501.580, 100.000], ["M9", 501.580, 104.000], ["M9", 501.580, 108.000],
  ["M9", 493.247, 92.000], ["M9", 493.247, 96.000], ["M9", 493.247, 100.000], ["M9", 493.247, 104.000], ["M9", 493.247, 108.000],
  ["M9", 501.580, 142.000], ["M9", 501.580, 146.000], ["M9", 501.580, 150.000], ["M9", 501.580, 154.000], ["M9", 501.580, 158.000],
  ["M9", 493.247, 142.000], ["M9", 493.247, 146.000], ["M9", 493.247, 150.000], ["M9", 493.247, 154.000], ["M9", 493.247, 158.000],
  ["M9", 501.580, 192.000], ["M9", 501.580, 196.000], ["M9", 501.580, 200.000], ["M9", 501.580, 204.000], ["M9", 501.580, 208.000],
  ["M9", 493.247, 192.000], ["M9", 493.247, 196.000], ["M9", 493.247, 200.000], ["M9", 493.247, 204.000], ["M9", 493.247, 208.000],
  ["M9", 501.580, 242.000], ["M9", 501.580, 246.000], ["M9", 501.580, 250.000], ["M9", 501.580, 254.000], ["M9", 501.580, 258.000],
  ["M9", 493.247, 242.000], ["M9", 493.247, 246.000], ["M9", 493.247, 250.000], ["M9", 493.247, 254.000], ["M9", 493.247, 258.000],
  ["M9", 551.578, 42.000], ["M9", 551.578, 46.000], ["M9", 551.578, 50.000], ["M9", 551.578, 54.000], ["M9", 551.578, 58.000],
  ["M9", 543.245, 42.000], ["M9", 543.245, 46.000], ["M9", 543.245, 50.000], ["M9", 543.245, 54.000], ["M9", 543.245, 58.000],
  ["M9", 551.578, 92.000], ["M9", 551.578, 96.000], ["M9", 551.578, 100.000], ["M9", 551.578, 104.000], ["M9", 551.578, 108.000],
  ["M9", 543.245, 92.000], ["M9", 543.245, 96.000], ["M9", 543.245, 100.000], ["M9", 543.245, 104.000], ["M9", 543.245, 108.000],
  ["M9", 551.578, 142.000], ["M9", 551.578, 146.000], ["M9", 551.578, 150.000], ["M9", 551.578, 154.000], ["M9", 551.578, 158.000],
  ["M9", 543.245, 142.000], ["M9", 543.245, 146.000], ["M9", 543.245, 150.000], ["M9", 543.245, 154.000], ["M9", 543.245, 158.000],
  ["M9", 551.578, 192.000], ["M9", 551.578, 196.000], ["M9", 551.578, 200.000], ["M9", 551.578, 204.000], ["M9", 551.578, 208.000],
  ["M9", 543.245, 192.000], ["M9", 543.245, 196.000], ["M9", 543.245, 200.000], ["M9", 543.245, 204.000], ["M9", 543.245, 208.000],
  ["M9", 551.578, 242.000], ["M9", 551.578, 246.000], ["M9", 551.578, 250.000], ["M9", 551.578, 254.000], ["M9", 551.578, 258.000],
  ["M9", 543.245, 242.000], ["M9", 543.245, 246.000], ["M9", 543.245, 250.000], ["M9", 543.245, 254.000], ["M9", 543.245, 258.000],
  ["M9", 601.576, 42.000], ["M9", 601.576, 46.000], ["M9", 601.576, 50.000], ["M9", 601.576, 54.000], ["M9", 601.576, 58.000],
  ["M9", 593.243, 42.000], ["M9", 593.243, 46.000], ["M9", 593.243, 50.000], ["M9", 593.243, 54.000], ["M9", 593.243, 58.000],
  ["M9", 601.576, 92.000], ["M9", 601.576, 96.000], ["M9", 601.576, 100.000], ["M9", 601.576, 104.000], ["M9", 601.576, 108.000],
  ["M9", 593.243, 92.000], ["M9", 593.243, 96.000], ["M9", 593.243, 100.000], ["M9", 593.243, 104.000], ["M9", 593.243, 108.000],
  ["M9", 601.576, 142.000], ["M9", 601.576, 146.000], ["M9", 601.576, 150.000], ["M9", 601.576, 154.000], ["M9", 601.576, 158.000],
  ["M9", 593.243, 142.000], ["M9", 593.243, 146.000], ["M9", 593.243, 150.000], ["M9", 593.243, 154.000], ["M9", 593.243, 158.000],
  ["M9", 601.576, 192.000], ["M9", 601.576, 196.000], ["M9", 601.576, 200.000], ["M9", 601.576, 204.000], ["M9", 601.576, 208.000],
  ["M9", 593.243, 192.000], ["M9", 593.243, 196.000], ["M9", 593.243, 200.000], ["M9", 593.243, 204.000], ["M9", 593.243, 208.000],
  ["M9", 601.576, 242.000], ["M9", 601.576, 246.000], ["M9", 601.576, 250.000], ["M9", 601.576, 254.000], ["M9", 601.576, 258.000],
  ["M9", 593.243, 242.000], ["M9", 593.243, 246.000], ["M9", 593.243, 250.000], ["M9", 593.243, 254.000], ["M9", 593.243, 258.000],
  ["M9", 651.574, 42.000], ["M9", 651.574, 46.000], ["M9", 651.574, 50.000], ["M9", 651.574, 54.000], ["M9", 651.574, 58.000],
  ["M9", 643.241, 42.000], ["M9", 643.241, 46.000], ["M9", 643.241, 50.000], ["M9", 643.241, 54.000], ["M9", 643.241, 58.000],
  ["M9", 651.574, 92.000], ["M9", 651.574, 96.000], ["M9", 651.574, 100.000], ["M9", 651.574, 104.000], ["M9", 651.574, 108.000],
  ["M9", 643.241, 92.000], ["M9", 643.241, 96.000], ["M9", 643.241, 100.000], ["M9", 643.241, 104.000], ["M9", 643.241, 108.000],
  ["M9", 651.574, 142.000], ["M9", 651.574, 146.000], ["M9", 651.574, 150.000], ["M9", 651.574, 154.000], ["M9", 651.574, 158.000],
  ["M9", 643.241, 142.000], ["M9", 643.241, 146.000], ["M9", 643.241, 150.000], ["M9", 643.241, 154.000], ["M9", 643.241, 158.000],
  ["M9", 651.574, 192.000], ["M9", 651.574, 196.000], ["M9", 651.574, 200.000], ["M9", 651.574, 204.000], ["M9", 651.574, 208.000],
  ["M9", 643.241, 192.000], ["M9", 643.241, 196.000], ["M9", 643.241, 200.000], ["M9", 643.241, 204.000], ["M9", 643.241, 208.000],
  ["M9", 651.574, 242.000], ["M9", 651.574, 246.000], ["M9", 651.574, 250.000], ["M9", 651.574, 254.000], ["M9", 651.574, 258.000],
  ["M9", 643.241, 242.000], ["M9", 643.241, 246.000], ["M9", 643.241, 250.000], ["M9", 643.241, 254.000], ["M9", 643.241, 258.000],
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
