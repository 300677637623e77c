# Clock arrivals at the top's crossings

# Return the insertion delay of a partition's clock pin from its timing
# view, midway between the early and late rising tree paths, read at the
# given clock slew
proc partition_insertion {lib_file pin slew} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  regexp {time_unit : "1(\w+)"} $text -> unit
  set scale [dict get {ps 1.0 ns 1000.0} $unit]

  # Read the slew axis of each table template
  set axes {}
  foreach {match name axis} [regexp -all -inline \
      {lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $text] {
    dict set axes $name [split $axis ,]
  }

  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin"
  }
  set paths {}
  foreach {match kind template values} [regexp -all -inline -start $start \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text] {
    if {[dict exists $paths $kind]} {
      break
    }
    set axis [expr {$template eq "scalar" ? {0} : [dict get $axes $template]}]
    dict set paths $kind [interpolate $axis [split $values ,] [expr {$slew / $scale}]]
  }
  if {[dict size $paths] != 2} {
    error "$lib_file gives no clock tree paths for $pin"
  }
  return [expr {$scale * ([dict get $paths min] + [dict get $paths max]) / 2}]
}

# Interpolate a table of one axis, holding its end values
proc interpolate {axis values at} {
  if {[llength $axis] == 1 || $at <= [lindex $axis 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $axis]} {incr index} {
    set upper [lindex $axis $index]
    if {$at <= $upper} {
      set lower [lindex $axis $index-1]
      set share [expr {($at - $lower) / ($upper - $lower)}]
      return [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
    }
  }
  return [lindex $values end]
}

# Return the rising clock arrival at a pin in one corner, midway between
# early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Tell a clock gate, whose enable check is no register of a crossing
proc clock_gate {cell} {
  string match ICG* [get_property $cell ref_name]
}

# Return the clock pin of the register that launches a path, or nothing
# for a port or a macro
proc launch_clock_pin {path} {
  set start [get_property $path startpoint]
  if {[get_property $start is_register_clock]} {
    return $start
  }
  if {[get_property $start is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $start]
  if {[get_property $cell is_macro] || [clock_gate $cell]} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock"] 0]
}

# Return the clock pins of the top's registers that launch into or capture
# from a partition
proc partition_port_registers {partition} {
  set inputs [get_pins -quiet -of_objects $partition -filter "direction == input"]
  set outputs [get_pins -quiet -of_objects $partition -filter "direction == output"]
  set clocks {}
  foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [launch_clock_pin $path]
    if {$start ne ""} {
      dict set clocks [get_full_name $start] $start
    }
  }
  foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq ""} {
      continue
    }
    set cell [get_cells -of_objects $clock_pin]
    if {![get_property $cell is_macro] && ![clock_gate $cell]} {
      dict set clocks [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clocks]
}

# Print, for each partition and corner, how far the top's registers on its
# ports arrive from its own registers; return the largest gap
proc report_partition_arrivals {stage corners views} {
  set worst 0.0
  foreach partition [get_cells -filter "ref_name == detector" *] {
    set name [get_full_name $partition]
    set clock_pin [get_pins $name/clk]
    set registers [partition_port_registers $partition]
    foreach corner $corners {
      set pin_arrival [clock_arrival $clock_pin $corner]
      set slew [get_property $clock_pin slew_max]
      set inside [expr {$pin_arrival + [partition_insertion [dict get $views $corner] clk $slew]}]
      set gaps [lmap register $registers {expr {[clock_arrival $register $corner] - $inside}}]
      set low [tcl::mathfunc::min {*}$gaps]
      set high [tcl::mathfunc::max {*}$gaps]
      set worst [expr {max($worst, abs($low), abs($high))}]
      puts [format "Clock: %s %s %s pin %.1f, inside %.1f, %d port registers %+.1f to %+.1f ps from inside" \
        $stage $corner $name $pin_arrival $inside [llength $registers] $low $high]
    }
  }
  puts [format "Clock: %s largest gap across a partition port %.1f ps" $stage $worst]
  return $worst
}

# Return the arrival at a register's clock pin, or inside a partition
# behind its clock pin
proc register_arrival {pin corner views} {
  set arrival [clock_arrival $pin $corner]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "detector"} {
    set slew [get_property $pin slew_max]
    set arrival [expr {$arrival + [partition_insertion [dict get $views $corner] clk $slew]}]
  }
  return $arrival
}

# Return {launch capture} clock pin pairs of the paths between two clocks
proc crossing_pairs {from to} {
  set pairs {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [launch_clock_pin $path]
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$start ne "" && $clock_pin ne "" && ![clock_gate [get_cells -of_objects $clock_pin]]} {
      lappend pairs [list $start $clock_pin]
    }
  }
  return $pairs
}

# Print how far axil_clk arrives from clk at the registers of the paths
# between them, per corner; return the largest gap and the mean gap of
# each corner
proc report_crossing_arrivals {stage corners views} {
  set pairs [concat [crossing_pairs axil_clk clk] [lmap pair [crossing_pairs clk axil_clk] {lreverse $pair}]]
  if {[llength $pairs] == 0} {
    error "no paths between axil_clk and clk"
  }
  set worst 0.0
  set means {}
  foreach corner $corners {
    set arrivals {}
    set gaps {}
    foreach pair $pairs {
      foreach pin $pair {
        set name [get_full_name $pin]
        if {![dict exists $arrivals $name]} {
          dict set arrivals $name [register_arrival $pin $corner $views]
        }
      }
      lassign [lmap pin $pair {dict get $arrivals [get_full_name $pin]}] axil core
      lappend gaps [expr {$axil - $core}]
    }
    set low [tcl::mathfunc::min {*}$gaps]
    set high [tcl::mathfunc::max {*}$gaps]
    set mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
    lappend means $mean
    set worst [expr {max($worst, abs($low), abs($high))}]
    puts [format "Clock: %s %s axil_clk against clk on %d crossing paths %+.1f to %+.1f ps, mean %+.1f" \
      $stage $corner [llength $pairs] $low $high $mean]
  }
  puts [format "Clock: %s largest gap at an axil_clk crossing %.1f ps" $stage $worst]
  return [list $worst $means]
}
