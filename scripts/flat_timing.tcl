# Flat timing of the top and its partitions

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/platform.tcl

# Take a setting from the environment, or stop
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

# Take an input file from the environment, or stop
proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    puts "flat timing: FAIL, $name $path is missing"
    exit 2
  }
  return $path
}

# Estimate a placed level's parasitics for a flat run before routing, and stop
if {[info exists ::env(ESTIMATE_DEF)]} {
  read_def [input_file ESTIMATE_DEF]
  estimate_parasitics -placement -spef_file [setting ESTIMATE_SPEF]
  puts "flat timing: estimated parasitics of $::env(ESTIMATE_DEF) in $::env(ESTIMATE_SPEF)"
  exit 0
}

# Name the run's inputs
set mode [setting SDC_MODE]
set report_file [setting REPORT]
set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
set top_spef [input_file TOP_SPEF]
set partition_spef [input_file PARTITION_SPEF]
set sdc_file [input_file SDC_FILE]
puts "flat timing: $mode at $corner, $top_netlist with $partition_netlist"

# Link both levels
read_verilog $top_netlist
read_verilog $partition_netlist
link_design [setting TOP] -hier
set partitions [lmap cell [get_cells -filter "is_hierarchical == 1" *] {get_full_name $cell}]
if {![llength $partitions]} {
  puts "flat timing: FAIL, the top holds no partition"
  exit 2
}
puts "flat timing: partitions [join $partitions {, }]"

# Read each level's parasitics
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# Look for registers on a clock port's own net, which no tree drives yet
set untreed {}
foreach pin [all_registers -clock_pins] {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[llength [get_ports -quiet $net]] || [llength [get_pins -quiet $net]]} {
    dict incr untreed $net
  }
}
if {[dict size $untreed]} {
  set roots [lmap {net count} $untreed {string cat "$count on $net"}]
  set tree "no clock tree: registers [join $roots {, }]"
  puts "flat timing: clocks are ideal, since there is $tree"
} else {
  set tree "clock tree"
  set ::clock_tree_built 1
  puts "flat timing: clocks are propagated through the tree"
}

# Constrain the mode
read_sdc $sdc_file
if {![dict size $untreed]} {
  set_propagated_clock [all_clocks]
}

# Report setup at the slow corner and hold at every corner
set setup [worst_slack -max]
set hold [worst_slack -min]
set held [expr {$corner eq "SS" ? {setup hold} : {hold}}]
if {"setup" in $held} {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -fields {fanout capacitance slew}
}
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {fanout capacitance slew}
set failed {}
set lines [list "mode $mode" "corner $corner" "clocks $tree"]
foreach {kind slack} [list setup $setup hold $hold] {
  if {$kind ni $held} {
    continue
  }
  lappend lines [format "%s_slack_ps %.2f" $kind $slack]
  puts [format "flat timing: %s slack %.2f ps in %s at %s" $kind $slack $mode $corner]
  if {$slack < 0} {
    lappend failed $kind
  }
}

# Find the worst path through a partition's pins, for the hand-off notes
set boundary [get_pins -of_objects [get_cells $partitions]]
foreach kind $held {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "flat timing: FAIL, no $kind path crosses a partition's pins"
    exit 2
  }
  set path [lindex $paths 0]
  set line [format "boundary_%s_ps %.2f %s to %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  lappend lines $line
  puts "flat timing: $line"
  report_checks -path_delay $delay -through $boundary -fields {fanout capacitance slew}
}

# Compare the clock arrivals at the registers on both ends of every
# partition port path and of every crossing between the clocks, each taken
# midway between its early and late arrival. The scan ports are left out,
# since their lockup latches take the skew, and so are clock gate enables,
# which the tree reaches before the registers it gates.
proc clock_pin {pin} {
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      return $input
    }
  }
  return ""
}

proc mean_arrival {clock_pin} {
  expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}
}

proc worst_skew {ends} {
  set worst 0.0
  set pair "none"
  set count 0
  foreach path_end $ends {
    if {![$path_end is_check] || [[$path_end startpoint] is_top_level_port]} {
      continue
    }
    set launch [clock_pin [$path_end startpoint]]
    set capture [clock_pin [$path_end pin]]
    set gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects [$path_end pin]] -filter "direction == output"] {
      set gate [expr {$gate || [sta::is_clock $output]}]
    }
    if {$launch eq "" || $capture eq "" || $gate} {
      continue
    }
    incr count
    set skew [expr {[mean_arrival $launch] - [mean_arrival $capture]}]
    if {abs($skew) >= abs($worst)} {
      set worst $skew
      set pair "[get_full_name $launch] to [get_full_name $capture]"
    }
  }
  return [list $count $worst $pair]
}

if {$mode eq "func" && [dict size $untreed]} {
  lappend lines "port_arrival none: $tree" "crossing_arrival none: $tree"
} elseif {$mode eq "func"} {
  set port_pins {}
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      if {![regexp {/(clk|scan_en|scan_in|scan_out)(\[\d+\])?$} [get_full_name $pin]]} {
        lappend port_pins $pin
      }
    }
  }
  set counts {-group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint}
  set ends [find_timing_paths -through $port_pins -path_delay max {*}$counts]
  lassign [worst_skew $ends] count worst pair
  lappend lines [format "port_arrival_ps %.2f over %d paths, %s" $worst $count $pair]
  puts [format "flat timing: port paths differ in clock arrival by up to %.2f ps (%d paths, %s)" $worst $count $pair]

  set ends {}
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        lappend ends {*}[find_timing_paths -from $from -to $to -path_delay max {*}$counts]
      }
    }
  }
  lassign [worst_skew $ends] count worst pair
  lappend lines [format "crossing_arrival_ps %.2f over %d paths, %s" $worst $count $pair]
  puts [format "flat timing: clock crossings differ in arrival by up to %.2f ps (%d paths, %s)" $worst $count $pair]
}

# Write the figures
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
if {[llength $failed]} {
  puts "flat timing: FAIL, negative [join $failed { and }] slack in $mode at $corner"
  exit 1
}
puts "flat timing: PASS in $mode at $corner"
exit 0
