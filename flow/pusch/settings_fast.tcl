# Top settings of the speed grade (pusch_fast), over the release's. The
# outline, bank places, channels, grid and pins are the release's; the top's
# repair already frees SLVT for setup.
