# Semporna-PUSCH speed grade, top level (pusch_fast): the specification's limits.
# The one-lane block of release 1.0 at 1.125 GHz (timed at 0.888 ns), with the
# release's outline and pins, for three carriers.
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

# core clock, 1.125 GHz rounded down to a 0.888 ns period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

# register interface clock, divided by two from clk outside the block
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.776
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
# per lane, and at least 245 in all, the 275 M REs/s that three carriers need
# at 1.126 GHz
[[goal]]
figure = "re_per_lane_kcycle"
value = "bench_re_per_kcycle / bench_lanes"
min = 240

[[goal]]
figure = "re_per_kcycle"
value = "bench_re_per_kcycle"
min = 245

[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 1
max = 1

# release 1.0's outline, unchanged: 425.52 x 265.94 um
[[goal]]
figure = "die_area_um2"
min = 113100
max = 113200
