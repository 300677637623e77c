# Port slacks under one constraint file

# Take a setting from the environment, or stop
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdc slacks: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

# Take an input file from the environment, or stop
proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    puts "sdc slacks: FAIL, $name $path is missing"
    exit 2
  }
  return $path
}

# Read the platform's cells without its repair settings (dont-use cells and
# wire estimates). OpenROAD's timer refuses them before a design is linked,
# and every wire comes from the SPEF here, so both timers skip them.
set skipped {set_dont_use set_layer_rc set_wire_rc}
foreach command $skipped {
  rename $command ::saved_$command
  proc $command {args} {}
}
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/platform.tcl
foreach command $skipped {
  rename $command {}
  rename ::saved_$command $command
}

set design [setting DESIGN_NAME]
set mode [setting SDC_MODE]
set netlist [input_file NETLIST]
set spef [input_file SPEF_FILE]
set sdc [input_file SDC_FILE]
set figures_file [setting FIGURES]
puts "sdc slacks: $design in $mode at $corner under $sdc"

# Link the routed netlist and read its parasitics
read_verilog $netlist
link_design $design
read_spef $spef

# Read the constraints on a built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Apply the timer's own settings, where the build names a file of them
if {[info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) ne ""} {
  source $::env(TIMER_SETUP)
}

# Return the worst slack of the design on one side, or "none"
proc worst {side} {
  set paths [find_timing_paths -path_delay $side]
  if {![llength $paths]} {
    return none
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Return a port's worst slack on one side, or "none" where no path is
# timed. OpenROAD's timer gives a port that reaches no check (an input that
# drives nothing, or one held constant) a required time of exactly zero,
# which is taken as untimed too.
proc port_slack {port side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set path [sta::vertex_worst_slack_path $vertex $side]
  if {$path in {"" NULL}} {
    return none
  }
  set slack [sta::time_sta_ui [$path slack]]
  if {abs($slack) > 1e20 || [$path required] == 0} {
    return none
  }
  return $slack
}

# Write the worst slack of the design and of every port on each side
sta::find_requireds
set lines [list "design $design" "mode $mode" "corner $corner" "sdc $sdc" "setup [worst max]" "hold [worst min]"]
set timed 0
foreach port [concat [get_ports [all_inputs -no_clocks]] [get_ports [all_outputs]]] {
  foreach side {max min} {
    set slack [port_slack $port $side]
    if {$slack ne "none"} {
      incr timed
    }
    lappend lines "port [get_property $port direction] [get_full_name $port] $side $slack"
  }
}
set stream [open $figures_file w]
puts $stream [join $lines "\n"]
close $stream
puts "sdc slacks: $timed port sides timed, written to $figures_file"
exit 0
