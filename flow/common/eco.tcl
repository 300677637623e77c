# Routed change: a buffer at each bare port

source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

# Read the routed layout and constraints
read_built_stage $results/5_route.odb
set block [ord::get_db_block]

# Find the signal ports that meet logic other than a buffer or an inverter.
# Synthesis put gates straight on a few handshake inputs.
set bare {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set driving [$iterm isOutputSignal]
    if {[$port getIoType] eq "INPUT" ? !$driving : $driving} {
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        lappend bare [$port getName]
        break
      }
    }
  }
}
puts "Final: [llength $bare] bare ports: $bare"

# Free the rows, and hold every cell where it stands
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Buffer each port on the routed nets, and route what changed
set_route_layers
global_route -start_incremental
foreach name $bare {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set box [$port getBBox]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set x [expr {min([$box xCenter], [[$block getCoreArea] xMax] - 1000) * $to_um}]
  set y [expr {[$box yCenter] * $to_um}]
  set name_root [regsub -all {\W} $name _]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name ${name_root}_port_buffer -net_name ${name_root}_port

  # Take the old wires off both nets of the buffer, so that they are routed anew
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $port_buffer} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL" && [$pin_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$pin_net getWire]
      }
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
puts "Route: [route_and_fill $results/5_eco] violations after the change"

# Report and save
report_area_figures
write_db $results/5_eco.odb
write_def $results/5_eco.def
puts "Final: change done in [expr {[clock seconds] - $started}] s"
