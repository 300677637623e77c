# Spare cells

# Place cells side by side on the row nearest a point, on free sites. Fixed
# cells (taps, spares already placed) are stepped over; the placer moves the
# other cells out of the way later. Returns the cells' instances.
proc place_side_by_side {block masters names x y} {
  set dbu [$block getDbUnitsPerMicron]
  set want_x [expr {round($x * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }

  # Take the nearest row that holds the whole group
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width + 2000} {
      continue
    }
    set start [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width - 2000)}]
    set distance [expr {abs($start - $want_x) + abs([$box yMin] - $want_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
      set best_start $start
    }
  }
  if {$best eq ""} {
    error "no row for spare cells near $x $y"
  }

  # Step along the row on its sites, over fixed cells
  set box [$best getBBox]
  set site [$best getSpacing]
  set row_y [$box yMin]
  set cursor [expr {[$box xMin] + (($best_start - [$box xMin]) / $site) * $site}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < $row_y + [$box dy] && [$inst_box yMax] > $row_y} {
      lappend fixed [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  set placed {}
  foreach master $masters name $names {
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $fixed {
        lassign $span low high
        if {$cursor < $high && $cursor + [$master getWidth] > $low} {
          set cursor [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$cursor + [$master getWidth] > [$box xMax]} {
      error "row [$best getName] is full near $x $y"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $master $name]
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    lappend fixed [list $cursor [expr {$cursor + [$master getWidth]}]]
    lappend placed $inst
    set cursor [expr {$cursor + [$master getWidth]}]
  }
  return $placed
}

# Mean place of a unit's cells after global placement
proc unit_center {block prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    error "no cells of $prefix"
  }
  return [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_masters [lmap name $spare_cluster {$db findMaster $name}]
if {"NULL" in $spare_masters} {
  error "a spare cell master is missing from $spare_cluster"
}

# Find the column between the partitions
set column_west 0
set column_east [expr {double([[$block getDieArea] xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "detector"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {double([$box xMin]) / $dbu}]
  set east [expr {double([$box xMax]) / $dbu}]
  if {$west < 1.0} {
    set column_west [expr {max($column_west, $east)}]
  } else {
    set column_east [expr {min($column_east, $west)}]
  }
}
set core [$block getCoreArea]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set column_width [expr {$column_east - $column_west}]
set core_height [expr {$core_north - $core_south}]

# Spread clusters on a regular grid over the column, centred in it
set anchors {}
set columns [expr {max(1, int(floor($column_width / $spare_pitch)))}]
set rows [expr {max(1, int(floor($core_height / $spare_pitch)))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$column_west + ($column_width - ($columns - 1) * $spare_pitch) / 2 + $column * $spare_pitch}]
    set y [expr {$core_south + ($core_height - ($rows - 1) * $spare_pitch) / 2 + $row * $spare_pitch}]
    lappend anchors [list grid $x $y clk]
  }
}

# Add four clusters around each unit that a change is most likely to touch.
# Those at the register block clock their flops by axil_clk.
foreach unit $spare_units {
  lassign [unit_center $block $unit] center_x center_y
  set clock [expr {$unit eq "u_regs" ? "axil_clk" : "clk"}]
  foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
    set x [expr {min(max($center_x + $dx * $spare_unit_offset, $column_west + 5), $column_east - 10)}]
    set y [expr {min(max($center_y + $dy * $spare_unit_offset, $core_south + 1), $core_north - 1)}]
    lappend anchors [list $unit $x $y $clock]
  }
}

# Create each cluster: inputs on the cluster's tie-low cell, flops on the
# scan enable and their clock, outputs open. The flops join the chains when
# they are stitched.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set created 0
set flops [dict create clk 0 axil_clk 0]
set number 0
foreach anchor $anchors {
  lassign $anchor unit x y clock
  set prefix [format "spare_%02d" $number]
  set names [lmap master $spare_masters {
    format "%s_%s" $prefix [string tolower [lindex [split [$master getName] _] 0]]
  }]
  set index 0
  set unique {}
  foreach name $names {
    lappend unique ${name}_$index
    incr index
  }
  set cells [place_side_by_side $block $spare_masters $unique $x $y]

  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  set clock_net [[$block findBTerm $clock] getNet]
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $tie_net
    }
  }
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable_net
      [$inst findITerm CLK] connect $clock_net
      dict incr flops $clock
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  incr created [llength $cells]
  puts [format "Spares: cluster %s (%s) at %.1f %.1f, %d cells, flops on %s" $prefix $unit $x $y [llength $cells] $clock]
  incr number
}

# Put the revision field's tie cells in pairs beside the register block,
# each bit's two cells side by side, so that a metal change can move it
lassign [unit_center $block u_regs] regs_x regs_y
for {set bit 0} {$bit < 8} {incr bit} {
  set low [$block findInst "u_regs.u_revision.g_bit\[$bit\].u_low"]
  set high [$block findInst "u_regs.u_revision.g_bit\[$bit\].u_high"]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "revision bit $bit has lost a tie cell"
  }
  set cells [place_side_by_side $block [list [$low getMaster] [$high getMaster]] \
    [list [$low getName] [$high getName]] [expr {$regs_x - 6}] [expr {$regs_y - 4 + $bit * 0.27}]]
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
}

set top_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr top_cells
  }
}
puts [format "Spares: %d clusters, %d cells (%.1f%% of the top's %d cells), %d flops on clk, %d on axil_clk" \
  [llength $anchors] $created [expr {100.0 * $created / $top_cells}] $top_cells [dict get $flops clk] \
  [dict get $flops axil_clk]]
