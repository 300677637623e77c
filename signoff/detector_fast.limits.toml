# Semporna-PUSCH speed grade, detector partition (detector_fast): the specification's limits.
# The partition of pusch_fast: release 1.0's one-lane partition at 1.125 GHz.
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# core clock, 1.125 GHz rounded down to a 0.888 ns period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# one branch lane, as the top's bench reads it from the register block
[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 1
max = 1

# release 1.0's outline, unchanged: 127.98 um square
[[goal]]
figure = "die_area_um2"
min = 16350
max = 16400
