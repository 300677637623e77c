# Top hold repair on the routed layout

source [file dirname [file dirname [file normalize [info script]]]]/pusch/stage.tcl

# Read the routed layout with its port buffers, and take the trims of
# axil_clk's root delay
read_stage $results/5_eco.odb
set block [ord::get_db_block]
set stream [open $results/5_route_trims.txt]
foreach {name trimmed} [read $stream] {
  unset_dont_touch [get_cells $name]
  replace_cell [get_cells $name] [get_lib_cells */$trimmed]
  set_dont_touch [get_cells $name]
}
close $stream

# Time each corner on the extracted wires
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $results/5_hold_before.spef
foreach corner $corners {
  read_spef -corner $corner $results/5_hold_before.spef
}
report_corner_figures extracted $corners
puts [format "Timing: extracted hold WNS %.1f over the corners" [sta::worst_slack -min]]

# Free the rows, and hold every cell where it stands
remove_fillers
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Pad the ends below the routed margin, and route only what changed. The
# extraction's wires stay on every other net.
set_route_layers
global_route -start_incremental
if {[info exists routed_setup_margin]} {
  repair_routed_setup $routed_setup_margin
  report_corner_figures resized $corners
}
repair_hold $routed_hold_margin
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "Route: [llength $added] buffers added on the routes"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the old wires off every net that meets an added buffer
foreach inst $added {
  foreach pin [$inst getITerms] {
    set pin_net [$pin getNet]
    if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL" && [$pin_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$pin_net getWire]
    }
  }
}
global_route -end_incremental
puts "Route: [route_and_fill $results/5_hold] violations after the hold repair"

# Report and save
report_area_figures
write_db $results/5_hold.odb
write_def $results/5_hold.def
puts "Final: hold repair done in [expr {[clock seconds] - $started}] s"
