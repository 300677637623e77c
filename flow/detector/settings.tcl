# Detector settings

# Outline
# The routed cells come out about 30% above the synthesized ones (scan 11 to
# 13%, then clock tree, hold and timing repair), and the outline is sized for
# them until the routed area is measured.
set target_utilization 0.54
set cell_growth 1.30
set core_margin 1.08

# Macros
set macro_halo 2.7
set macro_orientation MY

# Pins
set pin_edge right
set pin_layer M4
set estimate_share 0.40
set control_share 0.10

# Routing
set min_routing_layer M2
set max_routing_layer M6
set grid_pin_layer M6

# Taps
set tap_distance 25

# Scan
set scan_chains 2

# Placement
set place_density 0.60
