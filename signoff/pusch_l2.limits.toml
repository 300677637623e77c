# Semporna-PUSCH two-lane derivative, top level (pusch_l2): the specification's limits.
# The same block as pusch with two branch lanes in each partition, for three carriers.
kind = "block"
kit = "asap7"
# own cells: about 26,000, as the one-lane top measured at synthesis
cells = 52000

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

# sustained detection rate of the workload run: 240 REs per 1,000 cycles
# per lane, and at least the 275 M REs/s that three carriers need at 1 GHz
[[goal]]
figure = "re_per_lane_kcycle"
value = "bench_re_per_kcycle / bench_lanes"
min = 240

[[goal]]
figure = "re_per_kcycle"
value = "bench_re_per_kcycle"
min = 275

[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 2
max = 2
