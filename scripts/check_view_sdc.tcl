# Flat constraints against the project's

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/platform.tcl

# Take a setting from the environment, or stop
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view sdc: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

# Take an input file from the environment, or stop
proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    puts "view sdc: FAIL, $name $path is missing"
    exit 2
  }
  return $path
}

set design [setting DESIGN_NAME]
set mode [setting SDC_MODE]
set netlist [input_file NETLIST]
set spef [input_file SPEF_FILE]
set project_sdc [input_file SDC_FILE]
set view_sdc [input_file VIEW_SDC]
set report_file [setting REPORT]
set tolerance [setting TOLERANCE_PS]
puts "view sdc: $design in $mode at $corner, $view_sdc against $project_sdc"

# Link the routed netlist and read its parasitics
read_verilog $netlist
link_design $design
read_spef -name routed $spef
set libraries [lmap library [get_libs *] {get_name $library}]

# Time the project constraints in a mode of their own, on a built tree
set_mode project
define_scene project -mode project -liberty $libraries -spef routed
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]

# Time the flat file in a second mode on the same libraries and parasitics
read_sdc -mode view $view_sdc
define_scene view -mode view -liberty $libraries -spef routed

# Return the worst slack of the paths that the options pick, over every
# path group, or "none"
proc worst {scene side args} {
  set paths [find_timing_paths -scene $scene -path_delay $side {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Compare each figure; both must exist, and agree within the tolerance
set groups [list \
  setup {max} hold {min} \
  input_setup [list max -from [all_inputs -no_clocks]] input_hold [list min -from [all_inputs -no_clocks]] \
  output_setup [list max -to [all_outputs]] output_hold [list min -to [all_outputs]]]
set lines [list "design $design" "mode $mode" "corner $corner" "tolerance_ps $tolerance"]
set failed {}
foreach {name selection} $groups {
  set project [worst project {*}$selection]
  set view [worst view {*}$selection]
  if {$project eq "none" && $view eq "none"} {
    lappend lines "$name none none"
    puts "view sdc: $name has no paths under either file"
    continue
  }
  if {$project eq "none" || $view eq "none"} {
    lappend failed $name
    lappend lines "$name $project $view FAIL"
    puts "view sdc: FAIL, $name project $project view $view"
    continue
  }
  set difference [expr {$view - $project}]
  set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failed $name
  }
  lappend lines [format "%s %.2f %.2f %+.2f %s" $name $project $view $difference $verdict]
  puts [format "view sdc: %-12s project %9.2f ps  view %9.2f ps  difference %+6.2f ps  %s" \
    $name $project $view $difference $verdict]
}

# Compare every port's worst path on each side, so that a single port's
# delay that went wrong shows even where it is not the worst of its group
set compared 0
set largest 0.0
set largest_at none
foreach port [concat [get_ports [all_inputs -no_clocks]] [get_ports [all_outputs]]] {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set project [worst project $side $direction $port]
    set view [worst view $side $direction $port]
    if {$project eq "none" && $view eq "none"} {
      continue
    }
    set name "[get_full_name $port] $side"
    if {$project eq "none" || $view eq "none"} {
      lappend failed "port $name"
      puts "view sdc: FAIL, $name project $project view $view"
      continue
    }
    incr compared
    set difference [expr {$view - $project}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_at $name
    }
    if {abs($difference) > $tolerance} {
      lappend failed "port $name"
      if {[llength $failed] <= 10} {
        puts [format "view sdc: FAIL, port %s project %.2f ps view %.2f ps" $name $project $view]
      }
    }
  }
}
lappend lines [format "ports %d largest %+.2f at %s" $compared $largest $largest_at]
puts [format "view sdc: %d port paths compared, largest difference %+.2f ps (%s)" $compared $largest $largest_at]

# Write the figures
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
if {[llength $failed]} {
  set shown [join [lrange $failed 0 9] {, }]
  set more [expr {[llength $failed] > 10 ? " and [expr {[llength $failed] - 10}] more" : ""}]
  puts "view sdc: FAIL, $view_sdc differs from $project_sdc by more than $tolerance ps in $shown$more"
  exit 1
}
puts "view sdc: PASS, $view_sdc times as $project_sdc within $tolerance ps"
exit 0
