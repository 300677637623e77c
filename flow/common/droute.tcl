# Detailed routing and fill

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the global routes and constraints
read_built_stage $results/4_groute.odb

# Route, fill and check
set_route_layers
puts "Route: [route_and_fill $results/5_route] violations after fill"

# Report and save
report_area_figures
write_db $results/5_route.odb
write_def $results/5_route.def
puts "Route: detailed done in [expr {[clock seconds] - $started}] s"
