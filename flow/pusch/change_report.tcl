# Changed nets of a metal change: cells, wires and slack in one mode

source [file dirname [file dirname [file normalize [info script]]]]/pusch/stage.tcl

# Read the final database and each corner's extracted parasitics
read_stage $results/final/$design.odb
foreach corner $corners {
  read_spef -corner $corner $results/final/${design}_[string tolower $corner].spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(SDC_MODE)

# Return the layers that a net's wire uses
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION \
        || $opcode == $odb::dbWireDecoder_SHORT} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Return the worst slack through a pin at one corner, or "-" without a path
proc slack_through {pin delay corner} {
  set file [file join $::results change_slack.tmp]
  report_checks -through [get_pins $pin] -path_delay $delay -corner $corner -digits 1 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    return $slack
  }
  return "-"
}

# One line a changed net: its cells, its wire and its slack at each corner
set stream [open $results/5_change_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set report [open $results/change_nets_$mode.rpt w]
puts $report [format "%-34s %-8s %-22s %8s %8s %8s %8s  %s" net length layers setup_SS hold_SS setup_FF hold_FF cells]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is gone"
  }
  set cells {}
  set driver ""
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend cells $pin
    if {[$iterm isOutputSignal]} {
      set driver $pin
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set layers [expr {$wire eq "NULL" ? "-" : [join [wire_layers $wire] ,]}]
  set slacks {}
  foreach corner {SS FF} {
    foreach delay {max min} {
      lappend slacks [expr {$driver eq "" ? "-" : [slack_through $driver $delay $corner]}]
    }
  }
  puts $report [format "%-34s %8.1f %-22s %8s %8s %8s %8s  %s" $name $length $layers {*}$slacks [join $cells " "]]
}
close $report
puts "Change: nets of the change reported in $mode, in $results/change_nets_$mode.rpt"
