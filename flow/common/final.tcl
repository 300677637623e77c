# Final database, netlist and parasitics

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the routed layout and constraints
read_built_stage $results/5_eco.odb

# Save the database, its DEF and the netlist ahead of extraction
set final $results/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

# Extract the wires and time each corner on its own copy
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $platform/$extraction_rules
foreach corner $corners {
  set spef $final/${design}_[string tolower $corner].spef
  write_spef $spef
  read_spef -corner $corner $spef
}
# A partition's typical view is written from the same extraction
write_spef $final/${design}_tt.spef

# Report
report_area_figures
report_clock_figures final $corners
report_corner_figures final $corners
report_setup_figures $results/6_final_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $results/6_final_hold.rpt
puts "Final: done in [expr {[clock seconds] - $started}] s"
