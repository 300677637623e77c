# Semporna-PUSCH top level (pusch): the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The decision SRAMs (fakeram7_256x32, 1 mW each) sit only inside the
# partitions, whose own runs count them; the top takes each partition's power
# from that run.
[power]
macro_mw.fakeram_256x128 = 3.0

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

# outline fixed at RTL freeze: 425.52 x 265.94 um, from the partition's routed
# utilization, two partitions and a 10 um channel high, 1.6 times as wide
[[goal]]
figure = "die_area_um2"
min = 113100
max = 113200
