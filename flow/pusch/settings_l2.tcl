# Top settings of the two-lane derivative, over the release's

# Power grid above the partitions' M6
# A two-lane partition draws 30.8 mW, which the drop analysis takes at its
# own node. M7 straps every 2.7 um and M8 and M9 straps of 2.0 um, the
# widest that the kit allows, took that node from 1.82% to 1.33% of the
# supply (run pusch_l2-1).
set m7_strap_pitch 2.7
set upper_strap_width 2.0
set upper_strap_spacing 3.0
