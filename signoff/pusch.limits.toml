# Semporna-PUSCH top level (pusch): the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0
# bumps on the M9 straps, 50 um apart on each rail, VDD and VSS 25 um apart
sources.VDD = [
  ["M9", 39.66, 12.5], ["M9", 39.66, 62.5], ["M9", 39.66, 112.5], ["M9", 39.66, 162.5],
  ["M9", 39.66, 212.5], ["M9", 39.66, 262.5], ["M9", 89.66, 12.5], ["M9", 89.66, 62.5],
  ["M9", 89.66, 112.5], ["M9", 89.66, 162.5], ["M9", 89.66, 212.5], ["M9", 89.66, 262.5],
  ["M9", 139.66, 12.5], ["M9", 139.66, 62.5], ["M9", 139.66, 112.5], ["M9", 139.66, 162.5],
  ["M9", 139.66, 212.5], ["M9", 139.66, 262.5], ["M9", 189.66, 12.5], ["M9", 189.66, 62.5],
  ["M9", 189.66, 112.5], ["M9", 189.66, 162.5], ["M9", 189.66, 212.5], ["M9", 189.66, 262.5],
  ["M9", 239.66, 12.5], ["M9", 239.66, 62.5], ["M9", 239.66, 112.5], ["M9", 239.66, 162.5],
  ["M9", 239.66, 212.5], ["M9", 239.66, 262.5], ["M9", 289.66, 12.5], ["M9", 289.66, 62.5],
  ["M9", 289.66, 112.5], ["M9", 289.66, 162.5], ["M9", 289.66, 212.5], ["M9", 289.66, 262.5],
  ["M9", 339.66, 12.5], ["M9", 339.66, 62.5], ["M9", 339.66, 112.5], ["M9", 339.66, 162.5],
  ["M9", 339.66, 212.5], ["M9", 339.66, 262.5], ["M9", 389.66, 12.5], ["M9", 389.66, 62.5],
  ["M9", 389.66, 112.5], ["M9", 389.66, 162.5], ["M9", 389.66, 212.5], ["M9", 389.66, 262.5],
]
sources.VSS = [
  ["M9", 14.66, 37.5], ["M9", 14.66, 87.5], ["M9", 14.66, 137.5], ["M9", 14.66, 187.5],
  ["M9", 14.66, 237.5], ["M9", 64.66, 37.5], ["M9", 64.66, 87.5], ["M9", 64.66, 137.5],
  ["M9", 64.66, 187.5], ["M9", 64.66, 237.5], ["M9", 114.66, 37.5], ["M9", 114.66, 87.5],
  ["M9", 114.66, 137.5], ["M9", 114.66, 187.5], ["M9", 114.66, 237.5], ["M9", 164.66, 37.5],
  ["M9", 164.66, 87.5], ["M9", 164.66, 137.5], ["M9", 164.66, 187.5], ["M9", 164.66, 237.5],
  ["M9", 214.66, 37.5], ["M9", 214.66, 87.5], ["M9", 214.66, 137.5], ["M9", 214.66, 187.5],
  ["M9", 214.66, 237.5], ["M9", 264.66, 37.5], ["M9", 264.66, 87.5], ["M9", 264.66, 137.5],
  ["M9", 264.66, 187.5], ["M9", 264.66, 237.5], ["M9", 314.66, 37.5], ["M9", 314.66, 87.5],
  ["M9", 314.66, 137.5], ["M9", 314.66, 187.5], ["M9", 314.66, 237.5], ["M9", 364.66, 37.5],
  ["M9", 364.66, 87.5], ["M9", 364.66, 137.5], ["M9", 364.66, 187.5], ["M9", 364.66, 237.5],
  ["M9", 414.66, 37.5], ["M9", 414.66, 87.5], ["M9", 414.66, 137.5], ["M9", 414.66, 187.5],
  ["M9", 414.66, 237.5],
]

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register interface clock, divided by two from clk outside the block
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# south edge streams
[[timing.port]]
name = "s_smp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_est_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_sym_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# north edge register interface
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "axil_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1]

# other ports
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained detection rate of the workload run
[[goal]]
figure = "re_per_lane_kcycle"
value = "bench_re_per_kcycle / bench_lanes"
min = 240
