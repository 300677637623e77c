# Metal-only change: ERRORS[3] and REVISION 0x01

source [file dirname [file dirname [file normalize [info script]]]]/pusch/stage.tcl

# Read the frozen base's routed layout
read_stage $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set used {}

# Find a register by its RTL name
proc register_inst {name} {
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      return $inst
    }
  }
  error "no register $name in the base"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# The true value of a flop whose QN the base inverts already, or an inverter from the spares
proc positive_of {qn_net x y name} {
  foreach iterm [$qn_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        return [$out getNet]
      }
    }
  }
  return [spare_gate INV $x $y [list A $qn_net] $name]
}

# Take the free spare of a kind nearest a point, a flop on the given clock.
# A spare is free until the change takes it.
proc take_spare {kind x y {clock ""}} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [lsearch -exact $::used $name] >= 0} {
      continue
    }
    if {![string match ${kind}* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [inst_point $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind $clock left"
  }
  lappend ::used [$best getName]
  return $best
}

# Move a spare's pins from its tie to the given nets, and give its output a
# new net. The spare stays out of later repairs.
proc rewire {inst pins_nets output name} {
  $inst setDoNotTouch 0
  foreach {pin net} $pins_nets {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend ::touched $old
    }
    $iterm connect $net
    lappend ::touched $net
  }
  set out_net [odb::dbNet_create $::block eco_$name]
  [$inst findITerm $output] connect $out_net
  $inst setDoNotTouch 1
  lappend ::touched $out_net
  puts [format "Change: %s drives eco_%s at %.1f %.1f" [$inst getName] $name \
    {*}[lmap value [inst_point $inst] {expr {double($value) / $::dbu}}]]
  return $out_net
}

proc spare_gate {kind x y pins_nets name} {
  return [rewire [take_spare $kind $x $y] $pins_nets Y $name]
}

# A spare flop keeps its clock, scan enable and chain, and takes its data
proc spare_flop {x y clock data name} {
  set best [take_spare SDF $x $y $clock]
  set iterm [$best findITerm D]
  lappend ::touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $data
  lappend ::touched $data
  set qn [$best findITerm QN]
  puts [format "Change: %s on %s holds %s at %.1f %.1f" [$best getName] $clock $name \
    {*}[lmap value [inst_point $best] {expr {double($value) / $::dbu}}]]
  return [$qn getNet]
}

# The register read's own select of ERRORS: the net that meets each flag
# bit in its product term on the way to the read data register. A flag
# enters an AND-OR true, or an OR-AND inverted beside the select inverted.
proc errors_select {} {
  set common ""
  for {set bit 0} {$bit < 3} {incr bit} {
    set flag_qn [pin_net [register_inst u_status.status_errors\[$bit\]] QN]
    set read_d [pin_net [register_inst u_regs.s_axil_rdata\[$bit\]] D]
    set entries [list $flag_qn OA]
    foreach load [$flag_qn getITerms] {
      set inverter [$load getInst]
      if {[$load isInputSignal] && [string match INV* [[$inverter getMaster] getName]]} {
        lappend entries [pin_net $inverter Y] AO
      }
    }
    set candidates {}
    foreach {flag kind} $entries {
      foreach term [$flag getITerms] {
        set gate [$term getInst]
        set master [[$gate getMaster] getName]
        if {![$term isInputSignal] || [$gate findITerm Y] eq "NULL" || [regexp {^(INV|BUF)} $master]
            || ![reaches [pin_net $gate Y] $read_d 4]} {
          continue
        }
        if {![regexp [expr {$kind eq "AO" ? {^(AO|AND)} : {^(OA|OR)}}] $master]} {
          error "flag $bit meets the read in $master"
        }
        set group [string index [[$term getMTerm] getName] 0]
        foreach other [$gate getITerms] {
          set pin [[$other getMTerm] getName]
          set net [$other getNet]
          if {![$other isInputSignal] || $net eq "NULL" || $net eq $flag
              || !([string index $pin 0] eq $group || [regexp {^[A-D]$} $pin])} {
            continue
          }
          if {$kind eq "OA"} {
            set source [driver_of $net]
            if {$source eq "" || ![string match INV* [[[$source getInst] getMaster] getName]]} {
              continue
            }
            set net [pin_net [$source getInst] A]
          }
          lappend candidates [$net getName]
        }
      }
    }
    set candidates [lsort -unique $candidates]
    set common [expr {$bit == 0 ? $candidates : [lmap name $common {
      expr {[lsearch -exact $candidates $name] >= 0 ? $name : [continue]}
    }]}]
  }
  if {[llength $common] != 1} {
    error "the ERRORS select is not one net: {$common}"
  }
  return [$::block findNet [lindex $common 0]]
}

# Whether a net reaches another through at most depth gates
proc reaches {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The write's own select of ERRORS with the write strobe and reset: the net
# that each clear bit takes with its write data bit
proc errors_write {} {
  set common ""
  for {set bit 0} {$bit < 3} {incr bit} {
    set gate [[driver_of [pin_net [register_inst u_regs.errors_clear\[$bit\]] D]] getInst]
    if {![string match AND2* [[$gate getMaster] getName]]} {
      error "clear bit $bit comes from [[$gate getMaster] getName], not an AND"
    }
    set data_qn [pin_net [register_inst u_regs.w_low\[$bit\]] QN]
    set candidates {}
    foreach pin {A B} {
      set net [pin_net $gate $pin]
      set source [driver_of $net]
      if {$net ne $data_qn && !($source ne "" && [string match INV* [[[$source getInst] getMaster] getName]] \
          && [pin_net [$source getInst] A] eq $data_qn)} {
        lappend candidates [$net getName]
      }
    }
    set common [expr {$bit == 0 ? $candidates : [lmap name $common {
      expr {[lsearch -exact $candidates $name] >= 0 ? $name : [continue]}
    }]}]
  }
  if {[llength $common] != 1} {
    error "the ERRORS write select is not one net: {$common}"
  }
  return [$::block findNet [lindex $common 0]]
}

# Find what the change reads
set state_0 [register_inst u_disp.state\[0\]]
set state_1 [register_inst u_disp.state\[1\]]
set flag_2 [register_inst u_status.status_errors\[2\]]
set clear_2 [register_inst u_regs.errors_clear\[2\]]
set read_3 [register_inst u_regs.s_axil_rdata\[3\]]
set disp_reset_qn [pin_net [register_inst u_rst_disp.rst_out_n] QN]
set status_reset_qn [pin_net [register_inst u_rst_axil.rst_out_n] QN]
set held_qn [pin_net [register_inst u_regs.ar_held] QN]
set data_3_qn [pin_net [register_inst u_regs.w_low\[3\]] QN]
set select [errors_select]
set write [errors_write]
puts "Change: ERRORS read select [$select getName], write select [$write getName]"
lassign [inst_point $state_0] disp_x disp_y
lassign [inst_point $flag_2] status_x status_y
lassign [inst_point $clear_2] regs_x regs_y
lassign [inst_point $read_3] read_x read_y

# Record which spares stand where before the change
set spares_before 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares_before
  }
}

set_route_layers
global_route -start_incremental

# Dispatcher: the held slot leaves READY (1) for LOAD (0), out of reset.
# The state's own next value shows the release.
set pt [list $disp_x $disp_y]
set next_load [spare_gate NOR2 {*}$pt [list A [pin_net $state_0 D] B [pin_net $state_1 D]] stale_next_load]
set ready_now [spare_gate NOR2 {*}$pt [list A [pin_net $state_0 QN] B $disp_reset_qn] stale_ready]
set both_n [spare_gate NAND2 {*}$pt [list A $next_load B $ready_now] stale_both_n]
set state_1_true [positive_of [pin_net $state_1 QN] {*}$pt stale_state_1]
set stale [spare_gate NOR2 {*}$pt [list A $both_n B $state_1_true] stale_release_d]
set stale_qn [spare_flop {*}$pt clk $stale stale_release]

# Repeat the released slot north to the flags, a spare buffer about every 60 um
set status_pt [list $status_x $status_y]
set length [expr {(abs($status_x - $disp_x) + abs($status_y - $disp_y)) / double($dbu)}]
set repeaters [expr {int($length / 60.0)}]
set event $stale_qn
for {set step 1} {$step <= $repeaters} {incr step} {
  set share [expr {double($step) / ($repeaters + 1)}]
  set x [expr {$disp_x + $share * ($status_x - $disp_x)}]
  set y [expr {$disp_y + $share * ($status_y - $disp_y)}]
  set event [spare_gate BUFx4 $x $y [list A $event] stale_release_n_$step]
}
puts [format "Change: the released slot runs %.0f um north over %d spare buffers" $length $repeaters]

# Register block: the clear of bit 3, on axil_clk
set regs_pt [list $regs_x $regs_y]
set write_n [spare_gate INV {*}$regs_pt [list A $write] errors_write_n]
set clear_d [spare_gate NOR2 {*}$regs_pt [list A $write_n B $data_3_qn] errors_clear_3_d]
set clear_qn [spare_flop {*}$regs_pt axil_clk $clear_d errors_clear_3]

# Status: the clear's first cycle on clk, and the sticky flag
set seen_d [spare_gate NOR2 {*}$status_pt [list A $status_reset_qn B $clear_qn] errors_clear_seen_3_d]
# A spare buffer pads the clear's short path from axil_clk, which held by
# only 3.3 ps at FF on the speed grade without it
set seen_late [spare_gate BUFx2 {*}$status_pt [list A $seen_d] errors_clear_seen_3_late]
set seen_qn [spare_flop {*}$status_pt clk $seen_late errors_clear_seen_3]
set seen [spare_gate INV {*}$status_pt [list A $seen_qn] errors_clear_seen_3]
set clear_edge [spare_gate NOR2 {*}$status_pt [list A $clear_qn B $seen] errors_clear_edge_3]
set flag_qn_net [odb::dbNet_create $block eco_status_errors_3_n]
set flag_next [spare_gate OAI21 {*}$status_pt [list A1 $flag_qn_net A2 $clear_edge B $event] status_errors_3_next]
set flag_next_n [spare_gate INV {*}$status_pt [list A $flag_next] status_errors_3_next_n]
set flag_d [spare_gate NOR2 {*}$status_pt [list A $status_reset_qn B $flag_next_n] status_errors_3_d]
set flag_qn [spare_flop {*}$status_pt clk $flag_d status_errors_3]

# The flop's own QN net takes the loads of the placeholder net
foreach iterm [$flag_qn_net getITerms] {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $flag_qn
  [$iterm getInst] setDoNotTouch 1
}
odb::dbNet_destroy $flag_qn_net
set touched [lmap net $touched {expr {$net eq $flag_qn_net ? [continue] : $net}}]

# Register read: ERRORS[3] joins bit 3 of the read data
set read_pt [list $read_x $read_y]
set read_d_old [pin_net $read_3 D]
set held_flag [spare_gate NOR2 {*}$read_pt [list A $held_qn B $flag_qn] errors_3_read]
set read_n [spare_gate AOI21 {*}$read_pt [list A1 $held_flag A2 $select B $read_d_old] read_data_3_n]
set read_d [spare_gate INV {*}$read_pt [list A $read_n] read_data_3]
set iterm [$read_3 findITerm D]
$iterm disconnect
$iterm connect $read_d
lappend touched $read_d_old $read_d

# The flag's flop is the free spare flop nearest the status logic, and its
# output also carries the flop's scan chain. When a reader of the flag lies
# more than 60 um from the flop, as on the derivative's base, a spare
# buffer beside the flop drives the readers: the smallest spare flop alone
# gave 0.346 ns of slew at SS over 150 um (pusch_l2_eco-2).
set flag_flop [[driver_of $flag_qn] getInst]
set readers [list [[driver_of $flag_next] getInst] A1 [[driver_of $held_flag] getInst] B]
lassign [inst_point $flag_flop] flop_x flop_y
set farthest 0.0
foreach {reader pin} $readers {
  if {[[$reader findITerm $pin] getNet] ne $flag_qn} {
    error "[$reader getName]/$pin does not read the flag"
  }
  lassign [inst_point $reader] x y
  set farthest [expr {max($farthest, (abs($x - $flop_x) + abs($y - $flop_y)) / double($dbu))}]
}
if {$farthest > 60.0} {
  set flag_far [spare_gate BUFx4 $flop_x $flop_y [list A $flag_qn] status_errors_3_n_far]
  foreach {reader pin} $readers {
    $reader setDoNotTouch 0
    set iterm [$reader findITerm $pin]
    $iterm disconnect
    $iterm connect $flag_far
    $reader setDoNotTouch 1
  }
  puts [format "Change: the flag's farthest reader lies %.1f um from its flop, through a spare buffer" $farthest]
} else {
  puts [format "Change: the flag's farthest reader lies %.1f um from its flop, no buffer" $farthest]
}

# Revision: bit 0 moves from its tie-low to its tie-high cell. The readers
# move to the tie-high cell's net, and the tie-low cell keeps its own net
# with no reader, as the tie-high cell had it on the base.
set low [register_inst u_regs.u_revision.g_bit\[0\].u_low]
set high [register_inst u_regs.u_revision.g_bit\[0\].u_high]
set low_net [pin_net $low L]
set high_net [[$high findITerm H] getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block eco_revision_0]
  [$high findITerm H] connect $high_net
}
foreach iterm [$low_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $high_net
  }
}
lappend touched $low_net $high_net
puts "Change: REVISION bit 0 now from [$high getName]"

# Route the changed nets again, and nothing else
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
global_route -end_incremental
detailed_route -output_drc $results/5_change_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
detailed_route -check_only -output_drc $results/5_change_drc_checked.rpt
set stream [open $results/5_change_drc_checked.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set faults [check_wiring]
puts "Route: $violations violations and $faults wiring faults after the change"

# Check that no cell came or went
set spares_after 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares_after
  }
}
if {$spares_after != $spares_before} {
  error "the spare count moved from $spares_before to $spares_after"
}
set stream [open $results/5_change_nets.txt w]
puts $stream [join [lsort $names] \n]
close $stream
set stream [open $results/5_change_spares.txt w]
puts $stream [join [lsort $used] \n]
close $stream
puts "Change: [llength $used] spare cells used, [llength $names] nets routed again"

# Save
write_db $results/5_change.odb
write_def $results/5_change.def
puts "Final: change done in [expr {[clock seconds] - $started}] s"
