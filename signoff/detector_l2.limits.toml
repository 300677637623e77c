# Semporna-PUSCH two-lane derivative, detector partition (detector_l2): the specification's limits.
# The partition of pusch_l2, with two branch lanes.
kind = "block"
kit = "asap7"
# own cells: about 35,500, as the two-lane partition measured at synthesis
cells = 71000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# two branch lanes, as the top's bench reads them from the register block
[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 2
max = 2
