# Clock tree helpers

# Take the macros' clock pins off their nets, so that the tree builder does
# not give them a tree of their own, and return {instance net} pairs
proc detach_macro_clocks {pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
  return $detached
}

# Follow a net up through buffers to the first net that is not driven by a
# buffer; an empty result means a clock gate or other cell lies on the way
proc buffered_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Hang each detached macro pin on the nearest leaf net of the register tree
# that grew from its old net, so that the macro is clocked with the flops
proc attach_macro_clocks {pin detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match {S[DF]F*} [[[$iterm getInst] getMaster] getName]]} {
        set clocks_flops 1
        break
      }
    }
    if {!$clocks_flops} {
      continue
    }
    set root [buffered_root $net]
    if {$root ne ""} {
      lassign [$inst getLocation] x y
      lappend leaves [list [$root getName] $net $x $y]
    }
  }

  foreach {name net_name} $detached {
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf root net leaf_x leaf_y
      if {$root ne $net_name} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the tree on $net_name for $name/$pin"
    }
    $iterm connect $best
    puts [format "Clock: %s/%s on %s, %.1f um from its driver" $name $pin [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}
