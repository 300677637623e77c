# Detector settings of the speed grade (detector_fast), over the release's.
# The outline, rows, macro places and pins are the release's.

# Repair: SLVT freed for setup repair, without the smallest drives. Each
# setup repair swaps threshold voltages on the same footprint first, then
# sizes and buffers under the ceiling of 55% routed utilization, less what
# the routed changes still add (0.1 to 0.3 points at release).
set setup_cells {*/*_ASAP7_75t_SL}
set small_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL}
set max_utilization 54.8

# Pins
# The grade's netlist differs from the release's, so the pin placer would
# put the pins elsewhere: each pin takes its place from the frozen table.
set frozen_pin_table flow/pins.tsv
