# Detector settings of the two-lane derivative, over the release's

# Outline
# Frozen from the routed area of the first layout: cells, taps and macros
# took 9,625 um2, 53.7% of a 133.92 um core, so a core of 133.38 um (247
# row pairs) puts the routed layout at 54%.
set core_side 133.38

# Pins
set frozen_pin_table flow/pins_l2.tsv
