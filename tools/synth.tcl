# Synthesis of one level

# Take the top, the output folder and the thread count, then defines (define:NAME=VALUE),
# parameters (NAME=VALUE) and sources.
lassign $argv top out threads
set defines {}
set parameters {}
set sources {}
foreach word [lrange $argv 3 end] {
  if {[string match define:* $word]} {
    lappend defines [string range $word 7 end]
  } elseif {[string match *=* $word]} {
    lappend parameters $word
  } else {
    lappend sources $word
  }
}
file mkdir $out
set_thread_count $threads
puts "synthesis: $top into $out, $threads threads, defines {$defines}, parameters {$parameters}"

# Read the SS libraries of three thresholds, macros last since the first library sets the units.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_ OA_ SIMPLE_} {
    lappend libraries $kit/asap7sc7p5t_${group}${vt}_SS_nldm_211120.lib.gz
  }
  lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
lappend libraries $kit/fakeram_256x128.lib $kit/fakeram7_256x32.lib
read_liberty $libraries
set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

# Bar flops without a scan twin, negative-edge and asynchronous ones, latches, and the scan
# flops that the scan step places itself. SLVT flops are barred to hold the SLVT share down,
# and the thin cells as the platform bars them in layout.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  DFFHQN*_ASAP7_75t_SL
}

# Keep every register of the RTL under its own name and polarity, so that equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the SLVT share down by pricing leakage higher than the default.
set_layout_estimate -figures {leak_price 0.3}

# The top takes each partition as a hardened macro.
set options {}
if {$top eq "pusch"} {
  lappend options -blackbox detector
}
foreach define $defines {
  lappend options -define $define
}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $sources

# The build's constraints set the period (the speed grade's read the release's).
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/$top.sdc"}]
puts "synthesis: constraints $sdc"
read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated through their wrapper and stay as placed.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The revision field's tie cells stay, read or not, and their nets stay
# unfolded, so that a metal change can move a bit between them.
set ties [get_cells -quiet -hierarchical *u_revision.g_bit*]
if {[llength $ties]} {
  set_dont_touch $ties
  set_dont_touch [get_nets -quiet -hierarchical *u_revision.tie_*]
}

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v

# Count the SLVT share of the cells.
set total 0
set slvt 0
foreach cell [get_cells *] {
  incr total
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/summary.txt w]
puts $summary "cells $total"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_percent %.1f" $share]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
puts [format "synthesis: %d cells, %.1f%% SLVT, worst slack %.1f ps" $total $share [worst_slack -max]]
