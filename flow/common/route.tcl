# Stage steps after the clock tree

# Read a stage behind the tree with the constraints, ports timed from the
# tree's mean arrival
proc read_built_stage {database} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Set the routing layers and the share of each that global routing leaves free
proc set_route_layers {} {
  set layers $::min_routing_layer-$::max_routing_layer
  set_routing_layers -signal $layers -clock $layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Route on the tracks, fill every row beside the taps, and return the count
# of what the router's checker finds after fill
proc route_and_fill {report_stem} {
  detailed_route -output_drc ${report_stem}_drc.rpt -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
  filler_placement $::filler_cells
  global_connect
  check_placement
  detailed_route -check_only -output_drc ${report_stem}_drc_filled.rpt
  set stream [open ${report_stem}_drc_filled.rpt]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $violations
}
