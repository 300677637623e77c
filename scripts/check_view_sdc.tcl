# Slacks of two runs compared

# Take a setting from the environment, or stop
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "view sdc: FAIL, $name is not set"
  exit 2
}

# Read a file of slacks into a dictionary: the design's worst slack on each
# side (setup, hold) and each port's ({port DIRECTION NAME SIDE}), or stop
proc read_figures {name} {
  set path [setting $name]
  if {[catch {open $path} stream]} {
    puts "view sdc: FAIL, $name $path is missing"
    exit 2
  }
  set figures {}
  foreach line [split [read $stream] "\n"] {
    switch -- [lindex $line 0] {
      design - mode - corner - sdc - setup - hold { dict set figures [lindex $line 0] [lindex $line 1] }
      port { dict set figures [lrange $line 0 3] [lindex $line 4] }
    }
  }
  close $stream
  foreach key {design mode corner setup hold} {
    if {![dict exists $figures $key]} {
      puts "view sdc: FAIL, $path has no $key, so its run did not end"
      exit 2
    }
  }
  return $figures
}

# Return the worst of some slacks, or "none" where none is timed
proc worst_of {values} {
  set timed [lsearch -all -inline -not -exact $values none]
  return [expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : "none"}]
}

# Return the figures that are compared: the design's worst setup and hold
# slack, then the worst of the ports of each direction on each side
proc groups {figures} {
  set found [list setup [dict get $figures setup] hold [dict get $figures hold]]
  foreach direction {input output} {
    foreach {side name} {max setup min hold} {
      set values [dict values [dict filter $figures key [list port $direction * $side]]]
      lappend found ${direction}_$name [worst_of $values]
    }
  }
  return $found
}

# The two runs: the project's constraints and a view in one timer, or one
# view in two timers. Only a judged comparison can fail.
set first [read_figures FIRST_FIGURES]
set second [read_figures SECOND_FIGURES]
set first_name [setting FIRST_NAME project]
set second_name [setting SECOND_NAME view]
set judged [setting JUDGED yes]
set tolerance [setting TOLERANCE_PS]
set report_file [setting REPORT]
foreach key {design mode corner} {
  if {[dict get $first $key] ne [dict get $second $key]} {
    puts "view sdc: FAIL, the two runs differ in $key"
    exit 2
  }
}
set design [dict get $second design]
set mode [dict get $second mode]
set corner [dict get $second corner]
puts "view sdc: $design in $mode at $corner, $second_name ([dict get $second sdc]) against\
  $first_name ([dict get $first sdc]), [expr {$judged eq "yes" ? "judged" : "not judged"}]"

# Compare each figure; both must exist, and agree within the tolerance
set lines [list "design $design" "mode $mode" "corner $corner" "compared $first_name $second_name" \
  "judged $judged" "tolerance_ps $tolerance"]
set failed {}
set second_groups [groups $second]
foreach {name first_slack} [groups $first] {
  set second_slack [dict get $second_groups $name]
  if {$first_slack eq "none" && $second_slack eq "none"} {
    lappend lines "$name none none"
    puts "view sdc: $name has no paths in either run"
    continue
  }
  if {$first_slack eq "none" || $second_slack eq "none"} {
    lappend failed $name
    lappend lines "$name $first_slack $second_slack FAIL"
    puts "view sdc: FAIL, $name $first_name $first_slack $second_name $second_slack"
    continue
  }
  set difference [expr {$second_slack - $first_slack}]
  set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failed $name
  }
  lappend lines [format "%s %.2f %.2f %+.2f %s" $name $first_slack $second_slack $difference $verdict]
  puts [format "view sdc: %-12s %s %9.2f ps  %s %9.2f ps  difference %+6.2f ps  %s" \
    $name $first_name $first_slack $second_name $second_slack $difference $verdict]
}

# Compare every port's worst path on each side, so that a single port's
# delay that went wrong shows even where it is not the worst of its group
set compared 0
set alone 0
set largest 0.0
set largest_at none
dict for {key first_slack} [dict filter $first key {port *}] {
  set name "[lindex $key 2] [lindex $key 3]"
  if {![dict exists $second $key]} {
    lappend failed "port $name"
    puts "view sdc: FAIL, port $name is missing from the $second_name run"
    continue
  }
  set second_slack [dict get $second $key]
  if {$first_slack eq "none" && $second_slack eq "none"} {
    continue
  }
  if {$first_slack eq "none" || $second_slack eq "none"} {
    incr alone
    lappend failed "port $name"
    if {[llength $failed] <= 10} {
      puts "view sdc: FAIL, port $name $first_name $first_slack $second_name $second_slack"
    }
    continue
  }
  incr compared
  set difference [expr {$second_slack - $first_slack}]
  if {abs($difference) > abs($largest)} {
    set largest $difference
    set largest_at $name
  }
  if {abs($difference) > $tolerance} {
    lappend failed "port $name"
    if {[llength $failed] <= 10} {
      puts [format "view sdc: FAIL, port %s %s %.2f ps %s %.2f ps" $name $first_name $first_slack $second_name $second_slack]
    }
  }
}
if {[dict size [dict filter $second key {port *}]] != [dict size [dict filter $first key {port *}]]} {
  lappend failed "the port list"
  puts "view sdc: FAIL, the two runs list different ports"
}
lappend lines [format "ports %d largest %+.2f at %s, %d timed in one run only" $compared $largest $largest_at $alone]
puts [format "view sdc: %d port paths compared, largest difference %+.2f ps (%s), %d timed in one run only" \
  $compared $largest $largest_at $alone]

# Write the figures and every item that differs
foreach item $failed {
  lappend lines "differs $item"
}
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
set verdict "$second_name ([dict get $second sdc]) against $first_name"
if {![llength $failed]} {
  puts "view sdc: PASS, $verdict within $tolerance ps"
  exit 0
}
set shown [join [lrange $failed 0 9] {, }]
set more [expr {[llength $failed] > 10 ? " and [expr {[llength $failed] - 10}] more" : ""}]
if {$judged ne "yes"} {
  puts "view sdc: differs, not judged, $verdict by more than $tolerance ps in $shown$more"
  exit 0
}
puts "view sdc: FAIL, $verdict differs by more than $tolerance ps in $shown$more"
exit 1
