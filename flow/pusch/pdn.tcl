# Top power grid

source $flow_dir/common/grid.tcl

# Add straps on M7 to M9 over the whole die. The M6 to M7 and M8 to M9 vias
# get a wider cut pitch, since the default arrays break the cut spacing
# rules there.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells detector
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
