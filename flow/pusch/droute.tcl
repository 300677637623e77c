# Top detailed route and fill

source [file dirname [file dirname [file normalize [info script]]]]/pusch/stage.tcl

# Read the global routes and constraints
read_stage $results/4_groute.odb
set_route_layers

# Route on the tracks and fill, then count what the router's checker and
# the wiring check find
set violations [route_and_fill $results/5_route]
set faults [check_wiring]
puts "Route: $violations violations and $faults wiring faults after fill"

# Report and save ahead of extraction, which drops the router's patches
report_area_figures
write_db $results/5_route.odb
write_def $results/5_route.def

# Trim axil_clk's root delay on extracted wires, on which clk reached the
# crossings 30 ps sooner than on the estimates that the chain was built on.
# Each corner reads the parasitics from the file, since the timer reads the
# extraction in place wrongly at the second corner.
# A delay buffer changes to SLVT to be faster or to RVT to be slower, which
# keeps its footprint and wires. The final stage takes the changes.
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $results/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $results/5_route.spef
}

# Return the largest gap at the crossings and the sign of the mean gap at
# the corner where it is largest
proc crossing_state {stage} {
  lassign [report_crossing_arrivals $stage $::corners $::views] gap means
  set late 0.0
  foreach mean $means {
    if {abs($mean) > abs($late)} {
      set late $mean
    }
  }
  return [list $gap [expr {$late > 0 ? 1 : -1}]]
}
lassign [crossing_state extracted] gap late
set trims {}
foreach name [lsort -dictionary [lmap inst [get_cells axil_clk_delay_*] {get_full_name $inst}]] {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set trimmed [regsub {_[A-Z]+$} $master [expr {$late > 0 ? "_SL" : "_R"}]]
  unset_dont_touch $inst
  replace_cell $inst [get_lib_cells */$trimmed]
  lassign [crossing_state trim_[llength $trims]] trial trial_late
  if {$trial >= $gap} {
    replace_cell $inst [get_lib_cells */$master]
    set_dont_touch $inst
    break
  }
  set_dont_touch $inst
  lappend trims $name $trimmed
  set gap $trial
  set late $trial_late
}
set stream [open $results/5_route_trims.txt w]
foreach {name trimmed} $trims {
  puts $stream [list $name $trimmed]
}
close $stream
puts "Route: [expr {[llength $trims] / 2}] axil_clk delay buffers trimmed"
puts "Route: detailed route done in [expr {[clock seconds] - $started}] s"
