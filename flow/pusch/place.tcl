# Top placement with spare cells

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the floorplan and constraints
read_db $results/1_floorplan.odb
read_sdc $::env(SDC_FILE)

# Place once for wire length, to order the scan chains
global_placement -density $place_density -skip_io

# Add the spare cells, whose flops the stitch takes into the chains
source $flow_dir/pusch/spares.tcl
stitch_scan_chains scan_in scan_out
check_constraints $results/2_place_constraints.rpt

# Give the partitions' scan enables a branch of their own from the port,
# ahead of the repair that builds the enable's tree, where the settings ask
# for it here. They have only the port path's share of the period outside.
if {$scan_enable_branch eq "place"} {
  set port_box [[[ord::get_db_block] findBTerm scan_en] getBBox]
  set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins u_det*/scan_en] \
    -location [list [expr {[$port_box xCenter] * $to_um}] [expr {[$port_box yMin] * $to_um - 2.0}]] \
    -buffer_name scan_en_partitions -net_name scan_en_partitions
}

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
