# Top settings of the speed grade (pusch_fast), over the release's. The
# outline, bank places, channels, grid and pins are the release's; the top's
# repair already frees SLVT for setup.

# Pins
# The grade's netlist differs from the release's, so the pin placer would
# put the pins elsewhere: each pin takes its place from the frozen table.
set frozen_pin_table flow/pins.tsv

# Repair
# With the spare flops on the scan enable, the branch that the tree step
# hung deep in the placed enable tree missed the partitions' flops by
# 15.7 ps at SS (40% of 888 ps outside). The branch now leaves the port
# ahead of repair.
set scan_enable_branch place

# Clock tree
# The grade's top registers stood within 19.9 ps of the partitions' at SS
# (run pusch_fast-3) with no delay on the partitions' clock pins. In the
# first layout of release 1.4 (commit d82be1e) every partition stood 4.0 to
# 40.9 ps early, flat at SS, and the early mean arrival that the input
# budgets follow left s_est_tdata 5.2 ps short of hold. Timed flat at SS
# against the top's registers, two buffers on each clock pin took them -20.0
# to 23.7 (u_det0), -21.7 to 25.4, -28.3 to 34.5 and -27.1 to 29.4 ps late,
# and one buffer -31.2 to 5.1, -23.2 to 5.0, -17.5 to 8.9 and -11.0 to
# 14.2 ps (limit 30). u_det0 takes two, the others one.
set partition_clock_delays {u_det0 {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  u_det1 BUFx2_ASAP7_75t_L u_det2 BUFx2_ASAP7_75t_L u_det3 BUFx2_ASAP7_75t_L}

# Routed repair
# On the extracted routes of the first layouts of release 1.4, paths from the
# estimator's clock-gated prefetch registers into the correlator missed
# setup at SS by up to 25.5 ps with 70 ps of skew against them, after the
# repair behind the tree had met them at global route in other runs. The
# routed stage swaps threshold voltages on those paths before hold repair.
set routed_setup_margin 5
