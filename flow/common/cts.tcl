# Clock tree and repair

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the placement and constraints
read_db $results/2_place.odb
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Build the register tree without the SRAMs, then clock them from its leaves.
# On a tree of their own they were clocked well before the flops.
set detached [detach_macro_clocks clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
attach_macro_clocks clk $detached

# Read the constraints again, so that port delays count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures cts $corners
report_corner_figures tree $corners

# Repair setup, then hold at both corners
repair_design
repair_setup_timing -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
check_macros

# Report and save
estimate_parasitics -placement
report_area_figures
report_corner_figures cts $corners
report_setup_figures $results/3_cts_timing.rpt
write_db $results/3_cts.odb
write_def $results/3_cts.def
puts "Clock: done in [expr {[clock seconds] - $started}] s"
