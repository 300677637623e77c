# Abstract and timing views read back

source [file dirname [file dirname [file normalize [info script]]]]/flow/pusch/arrivals.tcl

# Take a setting from the environment, or stop
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

# Take input files from the environment, or stop
proc input_files {name} {
  set paths [setting $name]
  foreach path $paths {
    if {![file readable $path]} {
      puts "views: FAIL, $name $path is missing"
      exit 2
    }
  }
  return $paths
}

set design [setting DESIGN_NAME]
set platform [setting PLATFORM_DIR]
set lef_file [input_files LEF_FILE]
set lib_files [input_files LIB_FILES]
set def_file [input_files DEF_FILE]
set report_file [setting REPORT]
set lines [list "design $design"]
set failed {}

# Record a failed item
proc fail {message} {
  lappend ::failed $message
  puts "views: FAIL, $message"
}

# Read the LEF on the kit's technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef_file} message]} {
  puts "views: FAIL, $lef_file can't be read: $message"
  exit 1
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "views: FAIL, $lef_file has no macro $design"
  exit 1
}

# Count its pins, supply pins and obstructions by layer
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set signal_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    dict set supplies [$term getName] [lsort -unique $layers]
  } else {
    lappend signal_pins [$term getName]
  }
}
set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts [format "views: %s LEF %s, class %s, %.3f x %.3f um, %d signal pins" \
  $design $lef_file [$master getType] $width $height [llength $signal_pins]]
dict for {name layers} $supplies {
  puts "views: supply pin $name on [join $layers {, }]"
}
puts "views: obstructions on [join $obstruction_layers {, }]"
lappend lines [format "lef size %.3f %.3f" $width $height] "lef signal_pins [llength $signal_pins]" \
  "lef supply_pins [dict keys $supplies]" "lef obstructions $obstruction_layers"
if {![dict size $supplies]} {
  fail "$lef_file has no supply pins"
}
if {![llength [lsearch -all -inline -regexp $obstruction_layers {^M[0-9]$}]]} {
  fail "$lef_file has no obstructions on the metal layers"
}

# Hold the size and the pins to the routed DEF
set stream [open $def_file]
set header [read $stream 100000]
close $stream
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1] ||
    ![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> units]} {
  fail "$def_file has no die area"
} elseif {abs(($x1 - $x0) / double($units) - $width) > 0.001 || abs(($y1 - $y0) / double($units) - $height) > 0.001} {
  fail "the LEF size differs from the die of $def_file"
}

# Read each corner's Liberty and compare its pins with the LEF
set insertions {}
foreach lib_file $lib_files {
  if {[catch {read_liberty $lib_file} message]} {
    fail "$lib_file can't be read: $message"
    continue
  }
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library
  regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*(-?[\d.]+)} $text -> temperature
  set cells [get_lib_cells -quiet $library/$design]
  if {![llength $cells]} {
    fail "$lib_file has no cell $design"
    continue
  }
  set cell [lindex $cells 0]
  set lib_pins [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set insertion [partition_insertion $lib_file clk 20]
  dict set insertions $library $insertion
  puts [format "views: %s Liberty %s, %s V %s C, %d pins, clk insertion %.1f ps at 20 ps slew" \
    $design $library $voltage $temperature [llength $lib_pins] $insertion]
  puts "views: $library arcs [join [lmap {role count} $roles {string cat "$role $count"}] {, }]"
  lappend lines "lib $library pins [llength $lib_pins] voltage $voltage temperature $temperature" \
    [format "lib %s clk_insertion_ps %.1f" $library $insertion]
  foreach role {setup hold} {
    if {![dict exists $roles $role]} {
      fail "$library has no $role arcs"
    }
  }
  set missing [lmap pin $signal_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set extra [lmap pin $lib_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
  if {[llength $missing] || [llength $extra]} {
    fail "$library pins differ from the LEF: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
}

# Each corner's view comes from a session of its own, so the clock
# insertion falls from the slow corner to the fast one
set ordered [lmap corner {ss tt ff} {
  expr {[dict exists $insertions ${design}_$corner] ? [dict get $insertions ${design}_$corner] : [continue]}
}]
if {[llength $ordered] != 3} {
  fail "views of SS, TT and FF named ${design}_ss, _tt and _ff were not all read"
} elseif {!([lindex $ordered 0] > [lindex $ordered 1] && [lindex $ordered 1] > [lindex $ordered 2])} {
  fail "clk insertion does not fall from SS to TT to FF: $ordered"
}

# Write the figures
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
if {[llength $failed]} {
  puts "views: FAIL, [llength $failed] problems in the views of $design"
  exit 1
}
puts "views: PASS, the LEF and [llength $lib_files] Liberty views of $design read back and agree"
exit 0
