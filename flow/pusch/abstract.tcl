# Top abstract for the chip

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the routed top under one corner's libraries and partition view,
# with its parasitics ahead of the constraints
set corner_name [string tolower $corner]
set views $::env(VIEWS_DIR)
read_db $results/final/$design.odb
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC_FILE)
set_propagated_clock [all_clocks]

# Write the timing view of this corner, and the LEF view once
write_timing_model -library_name ${design}_$corner_name $views/${design}_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "Final: $corner view written in [expr {[clock seconds] - $started}] s"
