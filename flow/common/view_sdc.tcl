# Flat constraints of one mode and corner

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

set mode $::env(SDC_MODE)
set corner_name [string tolower $corner]
set views $::env(VIEWS_DIR)
set view_file $views/${design}_${mode}_$corner_name.sdc
file mkdir $views

# Read the routed level with its parasitics ahead of the constraints, so
# that the reference registers are picked on the extracted clock tree
read_db $results/final/$design.odb
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
set raw_file $views/${design}_${mode}_$corner_name.raw.sdc
write_sdc -digits 4 $raw_file
set stream [open $raw_file]
set raw_lines [split [read $stream] "\n"]
close $stream
file delete $raw_file

# Return the clock pessimism to take off a port's delay. The timer removes
# the pessimism of the clock path that the reference register shares with
# each register on the port's paths, which a number can't carry. The share
# taken here leaves the port's worst slack as it is, and equals that of the
# worst path where all the port's paths share it alike.
proc port_pessimism {port input side} {
  set ends [find_timing_paths {*}[expr {$input ? "-from" : "-to"}] [get_ports $port] \
    -path_delay [string range $side 1 end] -group_path_count 2000 -endpoint_path_count 100]
  if {![llength $ends]} {
    return 0.0
  }
  set slacks {}
  set bare {}
  foreach end $ends {
    set slack [get_property $end slack]
    set removed [sta::time_sta_ui [$end crpr]]
    lappend slacks $slack
    lappend bare [expr {$side eq "-max" ? $slack - $removed : $slack + $removed}]
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set least [tcl::mathfunc::min {*}$bare]
  return [expr {$side eq "-max" ? $worst - $least : $least - $worst}]
}

# Replace each reference pin by its clock arrival at this corner. An input
# launches at the late arrival for setup and the early one for hold, and an
# output is captured at the early arrival for setup and the late one for
# hold, as the timer takes them from the reference pin. OpenROAD's timer
# captures an output at the late arrival for setup and the early one for
# hold instead, with no pessimism given back. The numbers follow this
# timer's reading, and every timer reads a number alike.
set body {}
set delays {}
set references {}
foreach line $raw_lines {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
  if {![regexp {reference_pin} $line]} {
    lappend body $line
    continue
  }
  if {![regexp $pattern $line -> command delay clock side pin_name port]} {
    error "unexpected port delay in write_sdc output: $line"
  }
  if {![dict exists $references $pin_name]} {
    set pin [get_pins $pin_name]
    dict set references $pin_name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $clock]
  }
  lassign [dict get $references $pin_name] early late
  set input [expr {$command eq "set_input_delay"}]
  set arrival [expr {$input == ($side eq "-max") ? $late : $early}]
  set pessimism [port_pessimism $port $input $side]
  set value [expr {$input ? $delay + $arrival - $pessimism : $delay - $arrival - $pessimism}]
  dict lappend delays [list $command $clock $side [format %.4f $value]] $port
}
if {![dict size $references]} {
  error "no port delay of $::env(SDC_FILE) has a reference pin, so the clock tree was not seen"
}

# Write the flat file: the timer's own lines, then the port delays grouped
set stream [open $view_file w]
puts $stream "# $design constraints, mode $mode, corner $corner"
puts $stream "#"
puts $stream "# Written from $::env(SDC_FILE) on the routed layout. Each port delay counts from"
puts $stream "# the clock arrival at a reference register at this corner, given here as a number,"
puts $stream "# less the clock pessimism that the timer removes on the port's own paths. This"
puts $stream "# follows the layout tool's timer, which captures an output at the early arrival for"
puts $stream "# setup. OpenROAD's timer captures it at the late arrival with the project's file."
dict for {pin_name values} $references {
  lassign $values early late clock
  set mean [mean_clock_arrival $clock]
  puts $stream [format "#   %s: %s, early %.4f late %.4f, registers' mean %.4f" $clock $pin_name $early $late $mean]
}
puts $stream ""
foreach line $body {
  puts $stream $line
}
puts $stream ""
foreach key [lsort [dict keys $delays]] {
  lassign $key command clock side value
  puts $stream "$command -clock \[get_clocks {$clock}\] $side $value -add_delay \[get_ports {[join [lsort -dictionary [dict get $delays $key]]]}\]"
}
close $stream
puts "Final: $mode constraints at $corner written to $view_file, [dict size $references] reference registers"
