# Top final database, netlist and parasitics

source [file dirname [file dirname [file normalize [info script]]]]/pusch/stage.tcl

# Read the routed layout with its hold repair, or with a metal change, and
# the constraints
read_stage $::env(FINAL_SOURCE)

# Save the database, its DEF and the netlist ahead of extraction, which
# drops the router's patches
set final $results/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

# Extract the wires once, since the kit has one set of rules, and read the
# parasitics into each corner
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $platform/$extraction_rules
foreach corner $corners {
  set spef $final/${design}_[string tolower $corner].spef
  write_spef $spef
  read_spef -corner $corner $spef
}

# Report
report_clock_figures final $corners
report_stage_figures final $results/6_final_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $results/6_final_hold.rpt
puts "Final: done in [expr {[clock seconds] - $started}] s"
