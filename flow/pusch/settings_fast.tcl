# Top settings of the speed grade (pusch_fast), over the release's. The
# outline, bank places, channels, grid and pins are the release's; the top's
# repair already frees SLVT for setup.

# Pins
# The grade's netlist differs from the release's, so the pin placer would
# put the pins elsewhere: each pin takes its place from the frozen table.
set frozen_pin_table flow/pins.tsv
