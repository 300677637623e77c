# Top stage setup after placement

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl
source $flow_dir/pusch/arrivals.tcl

# Read each corner's partition view
set views $::env(PARTITION_LIBS)
dict for {view_corner lib_file} $views {
  read_liberty -corner $view_corner $lib_file
}

# Leave out the repairs' buffering against crosstalk on nets into and over
# the partitions. No check of the sign-off asks for it, and at global route
# it took 4,500 buffers and left the routes overflowing.
proc keep_noise_cures_off {} {
  set_signoff_parts -noise_cures 0
}

# Read the constraints as for a built tree, so that port delays count from
# the tree's mean arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Read a saved stage with its constraints
proc read_stage {odb_file} {
  read_built_stage $odb_file
  keep_noise_cures_off
}

# Repair setup with SLVT freed, apart from its smallest drives
proc repair_setup {} {
  unset_dont_use [get_lib_cells $::setup_cells]
  set_dont_use [get_lib_cells $::small_cells]
  repair_timing -setup -setup_margin $::setup_margin
  set_dont_use [get_lib_cells $::setup_cells]
}

# Repair setup on the routed wires with SLVT freed, on the same footprint
# and without moving a cell, so that the routes stay as they are
proc repair_routed_setup {margin} {
  unset_dont_use [get_lib_cells $::setup_cells]
  set_dont_use [get_lib_cells $::small_cells]
  repair_timing -setup -setup_margin $margin -match_cell_footprint -skip_cell_moves -skip_placing_again
  set_dont_use [get_lib_cells $::setup_cells]
}

# Repair hold at both corners to a margin, with the delay cells freed. The
# bank inputs need about 50 ps each, five buffers without them.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use [get_lib_cells $::hold_cells]
}

# Print a stage's cells, slack at each corner and clock arrivals at the
# crossings, and write its late paths
proc report_stage_figures {stage report_file} {
  report_area_figures
  report_corner_figures $stage $::corners
  puts [format "Timing: %s hold WNS %.1f over the corners" $stage [sta::worst_slack -min]]
  report_partition_arrivals $stage $::corners $::views
  report_crossing_arrivals $stage $::corners $::views
  report_setup_figures $report_file
}
