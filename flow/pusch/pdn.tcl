# Top power grid

source $flow_dir/common/grid.tcl

# Add straps on M7 to M9 over the whole die. The M6 to M7 and M8 to M9 vias
# get a wider cut pitch, since the default arrays break the cut spacing
# rules there.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch \
  -offset $m7_strap_offset

# Put M8 and M9 straps of each rail every 10 um, so that the bumps, 50 um
# apart and 25 um between the rails, all land on straps of their own rail.
# The M8 offset puts an M8 strap of the rail under every bump: fed from a
# point between two M8 straps, each bump's current ran along its M9 strap
# and cost about 8 mV of the top's 14 mV share.
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells detector
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
