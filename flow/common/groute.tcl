# Global routing

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the tree and constraints
read_built_stage $results/3_cts.odb

# Route on the grid, keeping a share of each layer for the detailed router
set_route_layers
global_route -congestion_report_file $results/4_groute_congestion.rpt -verbose

# Repair what the routes show, then route the changed nets again
estimate_parasitics -global_routing
report_corner_figures groute $corners
repair_design
repair_setup_timing -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Report and save
estimate_parasitics -global_routing
report_area_figures
report_clock_figures groute $corners
report_corner_figures repaired $corners
report_setup_figures $results/4_groute_timing.rpt
write_db $results/4_groute.odb
write_def $results/4_groute.def
write_guides $results/4_groute.guide
puts "Route: global done in [expr {[clock seconds] - $started}] s"
