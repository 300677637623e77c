# Top floorplan

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and banks
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "detector" && [regexp {u_det(\d)} [$inst getName] -> number]} {
    dict set partitions u_det$number $inst
  } elseif {[$master getName] eq "fakeram_256x128" && [regexp {u_bank[\\\[]*(\d)} [$inst getName] -> number]} {
    dict set banks $number $inst
  } else {
    error "unexpected block [$inst getName] ([$master getName])"
  }
}
if {[dict size $partitions] != 4 || [dict size $banks] != 8} {
  error "found [dict size $partitions] partitions and [dict size $banks] banks"
}

# Size the die from the partition: two partitions and a channel high, 1.6
# times as wide. The channel is rounded down to whole rows, so that the
# northern partitions end on the last row.
set partition_master [[dict get $partitions u_det0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set row_height 0.27
set site_width 0.054
set die_height [expr {2 * $partition_height + floor($partition_channel / $row_height) * $row_height}]

# Lower the die to the nearest height that keeps the pins of the mirrored
# northern partitions on the tracks of their layer. A copy mirrored in y
# has them there only where the die height is twice the tracks' offset plus
# whole pitches, and the router finds no access to pins off the tracks.
lassign $partition_pin_tracks track_offset track_pitch
set die_height [expr {round(1000 * (floor(($die_height - 2 * $track_offset) / $track_pitch) * $track_pitch \
  + 2 * $track_offset)) / 1000.0}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
puts [format "Floorplan: partition %.2f x %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Replace the flops by scan flops, and join the partitions' chains to the
# top's scan ports
replace_scan_flops scan_en
join_partition_chains scan_in scan_out

# Place the partitions at the corners, flush with the die, pins facing the
# column. They reach into the core margin, where place_macro refuses them.
set west_x 0.0
set east_x [expr {$die_width - $partition_width}]
set south_y 0.0
set north_y [expr {$die_height - $partition_height}]
set corners [dict create u_det0 [list $west_x $south_y] u_det1 [list $west_x $north_y] \
  u_det2 [list $east_x $south_y] u_det3 [list $east_x $north_y]]
dict for {name inst} $partitions {
  lassign [dict get $corners $name] x y
  $inst setOrient [dict get $partition_orientations $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Place the banks upright in the column, in two rows about mid-height. Each
# row holds two pairs, and the banks of a pair face each other across a
# channel for their command and read registers. The pairs and the column's
# edges are evenly spaced.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set column_west [expr {$partition_width + $macro_halo}]
set column_east [expr {$die_width - $partition_width - $macro_halo}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_gap [expr {($column_east - $column_west - 2 * $pair_width) / 3}]
set row_y [list [expr {$die_height / 2 - $bank_row_gap / 2 - $bank_height}] \
  [expr {$die_height / 2 + $bank_row_gap / 2}]]
for {set number 0} {$number < 8} {incr number} {
  set row [expr {$number / 4}]
  set pair [expr {($number % 4) / 2}]
  set side [expr {$number % 2}]
  set x [expr {$column_west + $pair_gap + $pair * ($pair_width + $pair_gap) + $side * ($bank_width + $bank_channel)}]
  set inst [dict get $banks $number]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
    -orientation [expr {$side == 0 ? "MY" : "R0"}]
  $inst setPlacementStatus FIRM
}
foreach inst [concat [dict values $partitions] [dict values $banks]] {
  set box [$inst getBBox]
  puts [format "Floorplan: %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Cut the rows around the blocks, and insert taps. The vertical halo takes
# half the channel between stacked partitions, which keeps the channel free
# of cells.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$partition_channel / 2}]
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Build the power grid
source $flow_dir/pusch/pdn.tcl
check_supplies -floorplanning

# Place the south pins in the fabric's order, west to east and bit 0 first,
# spread over the column
set south_pins {}
foreach name $south_ports {
  if {[llength [get_ports -quiet $name\[0\]]] == 0} {
    lappend south_pins $name
    continue
  }
  for {set bit 0} {[llength [get_ports -quiet $name\[$bit\]]] > 0} {incr bit} {
    lappend south_pins $name\[$bit\]
  }
}
set column_length [expr {$column_east - $column_west}]
set pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer] getPitch] / double($dbu)}]
set spacing [expr {int($column_length / [llength $south_pins] / $pitch)}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$column_west-$column_east -group -order

# Place the clock, reset, register and scan pins on the north edge
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:$column_west-$column_east
if {[info exists frozen_pin_table]} {
  place_frozen_pins $frozen_pin_table pusch
} else {
  place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $spacing -min_distance_in_tracks
}

# Save the floorplan
check_macros
report_area_figures
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts "Floorplan: done in [expr {[clock seconds] - $started}] s"
