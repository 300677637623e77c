# Checks that stop a stage

# Make every object query fail when it matches nothing, unless it has
# -quiet, so that a constraint that names nothing stops the run instead of
# leaving a warning
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sta::QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}

# Stop on unconstrained endpoints, unclocked registers and other gaps, each
# of which check_setup counts in a line of its own
proc check_constraints {report_file} {
  check_setup -verbose > $report_file
  set stream [open $report_file]
  set gaps [regexp -all -line {^Warning: There (is|are) [0-9]+} [read $stream]]
  close $stream
  if {$gaps > 0} {
    error "the constraints leave $gaps kinds of gaps, see $report_file"
  }
}

# Stop on supply shapes that are not joined to their grid
proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Stop on a macro that is unplaced, leaves the die, overlaps another one or
# is off the manufacturing grid
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Checks: [expr {[llength $boxes] / 2}] macros placed legally"
}
