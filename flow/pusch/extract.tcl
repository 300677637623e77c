# Top typical parasitics

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the final database, which was saved ahead of its extraction
read_db $results/final/$design.odb

# Extract with the kit's only rules, as for the slow and fast files, and
# write the typical corner's copy
set views $::env(VIEWS_DIR)
file mkdir $views
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $views/${design}_tt.spef
puts "Final: typical parasitics written to $views/${design}_tt.spef in [expr {[clock seconds] - $started}] s"
