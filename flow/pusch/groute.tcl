# Top global route and repair

source [file dirname [file dirname [file normalize [info script]]]]/pusch/stage.tcl

# Read the tree and constraints
read_stage $results/3_cts.odb
set_route_layers

# Route, and time on the routes
global_route -congestion_report_file $results/4_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_figures routed $corners
report_partition_arrivals routed $corners $views

# Even out the tree on its routes. The partitions' pins moved by up to
# 20 ps against the registers from the placement's estimate.
repair_clock_tree -max_skew $clock_max_skew
estimate_parasitics -global_routing
report_partition_arrivals evened $corners $views
report_crossing_arrivals evened $corners $views

# Repair on the routes, then route the changes again
global_route -start_incremental
repair_design
repair_setup
repair_hold $routed_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/4_groute_congestion.rpt

# Report and save
estimate_parasitics -global_routing
report_stage_figures groute $results/4_groute_timing.rpt
write_guides $results/4_groute.guide
write_db $results/4_groute.odb
write_def $results/4_groute.def
puts "Route: global route done in [expr {[clock seconds] - $started}] s"
