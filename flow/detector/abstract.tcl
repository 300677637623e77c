# Detector abstract for the top

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the routed partition under one corner's libraries, with its parasitics
set corner_name [string tolower $corner]
read_db $results/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/final/${design}_$corner_name.spef

# Write the timing view of this corner, and the LEF view once
write_timing_model -library_name detector_$corner_name $results/detector_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/detector.lef
}
puts "Final: $corner view written in [expr {[clock seconds] - $started}] s"
