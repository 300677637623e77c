# Semporna-PUSCH detector partition (detector): the specification's limits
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

# outline fixed at RTL freeze: 127.98 um square, 54% routed utilization
[[goal]]
figure = "die_area_um2"
min = 16350
max = 16400
