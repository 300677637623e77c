# Detector abstract for the top

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the placed partition under one corner's libraries
read_db $results/2_place.odb
read_sdc $::env(ABSTRACT_SDC_FILE)
estimate_parasitics -placement

# Write the timing view of this corner, and the LEF view once
set corner_name [string tolower $corner]
write_timing_model -library_name detector_$corner_name $results/detector_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/detector.lef
}
