# Detector floorplan

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core is fixed by the settings; report the synthesized share of it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "Floorplan: %.1f um2 of cells, %.1f um2 of macros, core %.2f um (%.1f%% before scan and repair), die %.2f um" \
  $cell_area $macro_area $core_side [expr {100 * ($cell_area + $macro_area) / $core_side / $core_side}] $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Replace the flops by scan flops
replace_scan_flops scan_en

# Place the macros in columns along the west edge, flush with the core's
# south-west corner: first the sample macros by name, then the decision
# macro. Mirrored, their pins face east into the logic. The columns stand
# two halos apart, so that no row is left between them.
set sample_macros {}
set decision_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend sample_macros [$inst getName] }
    fakeram7_256x32 { lappend decision_macros [$inst getName] }
  }
}
set core [$block getCoreArea]
set x [expr {double([$core xMin]) / $dbu}]
set y [expr {double([$core yMin]) / $dbu}]
foreach name [concat [lsort $sample_macros] [lsort $decision_macros]] {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $macro_orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %s at %.3f %.3f %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  set x [expr {double([$box xMax]) / $dbu + 2 * $macro_halo}]
}

# Insert taps, cutting the rows around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Build the power grid
source $flow_dir/common/grid.tcl
pdngen
check_supplies -floorplanning

# Place the pins on the east edge: estimate ports at the north end, then
# clock, reset, scan and configuration, then the stream ports
set estimate_ports [get_ports {est_req_* est_rsp_*}]
set control_ports [get_ports {clk rst_n scan_* cfg_*}]
set stream_ports [get_ports {in_* out_*}]
set control_top [expr {$die_side * (1.0 - $estimate_share)}]
set stream_top [expr {$control_top - $die_side * $control_share}]
set_io_pin_constraint -pin_names $estimate_ports -region $pin_edge:$control_top-$die_side
set_io_pin_constraint -pin_names $control_ports -region $pin_edge:$stream_top-$control_top
set_io_pin_constraint -pin_names $stream_ports -region $pin_edge:0-$stream_top
if {[info exists frozen_pin_table]} {
  place_frozen_pins $frozen_pin_table detector
} else {
  place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 2
}

# Save the floorplan
check_macros
report_area_figures
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts "Floorplan: done in [expr {[clock seconds] - $started}] s"
