# Top clock tree and repair

source [file dirname [file dirname [file normalize [info script]]]]/pusch/stage.tcl

# Read the placement and constraints
read_db $results/2_place.odb
keep_noise_cures_off
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rename the nets that share an instance's name, such as the lockup
# latches' outputs. A parasitics file names both alike, and the sign-off
# then finds those nets without parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_q
  }
}

# Return a place just inside the die from a port
proc port_location {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  set die [$block getDieArea]
  set y [expr {min(max($y, [$die yMin] + 2 * $dbu), [$die yMax] - 2 * $dbu)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the banks off the clock for the tree, and keep the partitions on it.
# The tree reaches each partition pin earlier by the insertion delay of its
# view; the banks would get a macro tree clocked well before the flops.
set banks {}
foreach {name net} [detach_macro_clocks clk] {
  if {[[[$block findInst $name] getMaster] getName] eq "detector"} {
    [[$block findInst $name] findITerm clk] connect [$block findNet $net]
  } else {
    lappend banks $name $net
  }
}
puts "Clock: [expr {[llength $banks] / 2}] bank clock pins taken off the tree"

# Build both trees, then clock the banks from the register tree's leaves
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
attach_macro_clocks clk $banks

# Give each bank a buffer of its own beside its leaf's buffer, fed from the
# net above that leaf. The bank then sits at the leaves' depth, and its wire
# loads no leaf of the registers.
foreach {name net} $banks {
  set iterm [[$block findInst $name] findITerm clk]
  set leaf_net [$iterm getNet]
  foreach candidate [$leaf_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_buffer [$candidate getInst]
    }
  }
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
    -buffer_name ${name}_clock -net_name ${name}_clock]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  $input disconnect
  $input connect [[$leaf_buffer findITerm A] getNet]
}

# Delay the clock pins of the partitions that the settings name by a chain
# of buffers, which brings their inside nearer the top's port registers
foreach {name cells} $partition_clock_delays {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set suffix ""
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk] \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
      -buffer_name ${name}_clock_delay$suffix -net_name ${name}_clock_delay$suffix]
    set_dont_touch [list $buffer]
    set suffix _[incr stage($name)]
  }
  puts "Clock: $name clock pin delayed by [join $cells {, }]"
}

# Order the inner flops of each run of a scan chain by their clock leaf,
# keeping the run's first and last flop, the leaves in the order that the
# run reaches them, and the flops of a leaf in their own order. Shift paths
# between leaves took four in five of the shift hold buffers.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set next {}
set starts {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source ne "" && [string match SDF* [[$source getMaster] getName]]} {
    dict set next [$source getName] $inst
  } else {
    lappend starts $inst
  }
}
set moved 0
foreach start $starts {
  set run [list $start]
  while {[dict exists $next [[lindex $run end] getName]]} {
    lappend run [dict get $next [[lindex $run end] getName]]
  }
  if {[llength $run] < 4} {
    continue
  }
  set leaves {}
  foreach inst [lrange $run 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat [lindex $run 0] {*}[dict values $leaves] [lindex $run end]]
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set inst [lindex $ordered $index]
    set before [lindex $ordered $index-1]
    if {[lindex $run $index-1] ne $before || [lindex $run $index] ne $inst} {
      incr moved
    }
    set input [$inst findITerm SI]
    $input disconnect
    $input connect [[$before findITerm QN] getNet]
  }
}
puts "Scan: $moved shift connections moved to keep runs on their clock leaves"

# Read the constraints again, so that port delays count from the tree's
# mean arrival
read_built_constraints
estimate_parasitics -placement
report_clock_figures tree $corners
report_partition_arrivals tree $corners $views

# Delay axil_clk at its root, one buffer at a time, while that brings its
# crossing registers nearer to clk's at the worse corner. The buffers are
# LVT like the tree's, so that they scale with it between the corners.
set axil_port [$block findBTerm axil_clk]
set location [port_location axil_clk]
lassign [report_crossing_arrivals tree $corners $views] gap means
set delays {}
while {[llength $delays] < $axil_delay_limit} {
  set index [llength $delays]
  set buffer [insert_buffer -buffer_cell $axil_delay_buffer -net [[$axil_port getNet] getName] \
    -location $location -buffer_name axil_clk_delay_$index -net_name axil_clk_delay_$index]
  estimate_parasitics -placement
  set before [tcl::mathfunc::max {*}[lmap mean $means {expr {abs($mean)}}]]
  lassign [report_crossing_arrivals delay_$index $corners $views] gap means
  if {[tcl::mathfunc::max {*}[lmap mean $means {expr {abs($mean)}}]] > $before} {
    if {$buffer ne ""} {
      remove_buffers [list $buffer]
    }
    estimate_parasitics -placement
    break
  }
  lappend delays $buffer
}
if {[llength $delays] > 0} {
  set_dont_touch $delays
}
puts "Clock: axil_clk delayed by [llength $delays] buffers"

# Time the trees as built, with the port delays of the delayed root
read_built_constraints
estimate_parasitics -placement
report_clock_figures cts $corners
report_partition_arrivals cts $corners $views
report_crossing_arrivals cts $corners $views
report_corner_figures tree $corners

# Give the partitions' scan enables a branch of their own from the port
# here, unless placement gave them one. On the flops' tree they came last.
if {$scan_enable_branch eq "cts"} {
  insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins u_det*/scan_en] -load_pins_on_diff_nets \
    -location [port_location scan_en] -buffer_name scan_en_partitions -net_name scan_en_partitions
}

# Repair setup, then hold at both corners. SLVT is freed for setup, within
# its share of the cells.
repair_design
repair_setup
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement
check_macros

# Report and save
estimate_parasitics -placement
report_stage_figures cts $results/3_cts_timing.rpt
write_db $results/3_cts.odb
write_def $results/3_cts.def
puts "Clock: done in [expr {[clock seconds] - $started}] s"
