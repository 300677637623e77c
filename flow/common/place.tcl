# Global and detailed placement

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the floorplan and constraints
read_db $results/1_floorplan.odb
read_sdc $::env(SDC_FILE)

# Place once for wire length, to order the scan chains
global_placement -density $place_density -skip_io
stitch_scan_chains scan_in scan_out
check_constraints $results/2_place_constraints.rpt

# Place again, timing driven
global_placement -density $place_density -timing_driven

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_setup_timing

# Legalize and check
detailed_placement
optimize_mirroring
check_placement
check_macros
check_supplies

# Report and save
estimate_parasitics -placement
report_area_figures
report_setup_figures $results/2_place_timing.rpt
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
puts "Place: done in [expr {[clock seconds] - $started}] s"
