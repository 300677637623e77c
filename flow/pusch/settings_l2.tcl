# Top settings of the two-lane derivative, over the release's

# Pins
set frozen_pin_table flow/pins_l2.tsv

# Power grid above the partitions' M6
# A two-lane partition draws 30.8 mW, which the drop analysis takes at its
# own node. M7 straps every 2.7 um and M8 and M9 straps of 2.0 um, the
# widest that the kit allows, took that node from 1.82% to 1.33% of the
# supply (run pusch_l2-1).
set m7_strap_pitch 2.7
set upper_strap_width 2.0
set upper_strap_spacing 3.0

# Clock tree and repair
# With the spare flops on the tree, the top's port registers beside the
# northern partitions were clocked up to 27.8 ps after their inside at SS on
# the routes (35.9 ps timed flat, 30 allowed). One buffer on those
# partitions' clock pins takes them later. The partitions' scan enables
# then missed by 115.6 ps at SS on a branch from deep in the enable tree,
# so their branch leaves the port ahead of repair, as in the speed grade.
# Timed flat at SS with those two buffers (run pusch_l2-4), the top's
# registers on u_det0's ports were still clocked 5.2 to 34.0 ps after the
# partition's own, and on u_det2's -2.7 to 26.0 ps, while the delayed
# partitions stood at -11.3 to 25.4 ps. u_det0 takes the buffer too. With
# a buffer on all four, u_det2's outputs were launched 32.3 ps after the
# top's registers (flat at SS). With the buffer on u_det0, u_det1 and u_det3
# in the first layout of release 1.4 (commit d82be1e), those partitions
# stood 0.4 to 33.3 ps late against the top's registers, flat at SS, and
# u_det2 -16.8 to 12.9 ps: the two-lane top keeps every pin undelayed.
set partition_clock_delays {}
