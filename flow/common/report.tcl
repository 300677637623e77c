# Area and timing reports

# Print cell counts and the utilization (cells, taps and macros over the
# core); fillers count as free area
proc report_area_figures {} {
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[$core dx] * $to_um * [$core dy] * $to_um}]
  puts [format "Area: die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[$die dx] * $to_um}] [expr {[$die dy] * $to_um}] \
    [expr {[$core dx] * $to_um}] [expr {[$core dy] * $to_um}]]
  puts [format "Area: %d cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2" \
    $cells $cell_area $taps $tap_area $macros $macro_area]
  puts [format "Area: utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  report_slvt_count
}

# Print the share of SLVT among the standard cells
proc report_slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "Area: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Time the late paths by group and print the worst of each
proc report_setup_figures {report_file} {
  group_path -name in2reg -from [all_inputs] -to [all_registers]
  group_path -name reg2out -from [all_registers] -to [all_outputs]
  group_path -name in2out -from [all_inputs] -to [all_outputs]
  group_path -name reg2reg -from [all_registers] -to [all_registers]

  puts "Timing: setup WNS [format %.1f [sta::worst_slack -max]], TNS [format %.1f [sta::total_negative_slack -max]]"
  foreach group {reg2reg in2reg reg2out in2out} {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "Timing: $group has no paths"
      continue
    }
    set path [lindex $paths 0]
    puts [format "Timing: %-8s worst %.1f from %s to %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_file
  report_checks -path_delay max -format end -group_path_count 50 >> $report_file
  report_tns >> $report_file
  report_wns >> $report_file
}

# Print the worst slack, total negative slack and failing ends of each corner
proc report_corner_figures {stage corners} {
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
      }
      set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0] slack]
      puts [format "Timing: %s %s %s WNS %.1f, TNS %.1f, %d failing ends" \
        $stage $corner $check $worst $total [llength $ends]]
    }
  }
}

# Print the tree's insertion delay and skew of each corner
proc report_clock_figures {stage corners} {
  foreach corner $corners {
    puts "Clock: $stage $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}

# Repair setup. Where the settings give a utilization ceiling for repair,
# SLVT is freed (setup_cells, without the smallest drives in small_cells),
# threshold voltages are swapped on the same footprint first, and sizing and
# buffering follow under the ceiling; otherwise this is one plain repair.
proc repair_setup_timing {args} {
  if {![info exists ::max_utilization]} {
    repair_timing -setup {*}$args
    return
  }
  unset_dont_use [get_lib_cells $::setup_cells]
  set_dont_use [get_lib_cells $::small_cells]
  puts "Timing: setup repair with SLVT freed, same footprint first"
  repair_timing -setup -match_cell_footprint {*}$args
  report_slvt_count
  if {[catch {repair_timing -setup -max_utilization $::max_utilization {*}$args} message]} {
    if {![string match *RSZ-0025* $message]} {
      error $message
    }
    puts "Timing: setup repair stopped at the utilization ceiling of $::max_utilization%"
  }
  set_dont_use [get_lib_cells $::setup_cells]
  report_slvt_count
}
