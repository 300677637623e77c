# Scan flops and chains

# Replace every plain flop by the scan flop of the same drive. ASAP7's scan
# flops have only QN, so only flops with QN are taken; synthesis must leave
# out the Q flops (DFFHQx4, DFFLQx4) and flops with set or reset.
proc replace_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set replaced 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
      continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
      lappend kept "[$inst getName] ($master)"
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]

    # Recreate the flop under its own name, on the same nets
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr replaced
  }

  if {[llength $kept] > 0} {
    error "[llength $kept] flops have no scan twin, such as [lindex $kept 0]"
  }
  puts "Scan: $replaced flops replaced by scan flops"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Sort flops along horizontal strips, west to east and back
proc serpentine_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Remove a tie cell once nothing reads its net
proc remove_unread_tie {net} {
  if {$net eq "" || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      return
    }
  }
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Drive a scan output port from a chain's last net. The port is tied low
# until now, through a port buffer or straight from the tie.
proc connect_scan_output {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    remove_unread_tie $tie_net
    return
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $buffer_master [regsub -all {\W} $port _]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Join the partitions' chains to the top's scan ports in order: chain j of
# the n-th partition by name takes the top's chain 2n + j. Its output drives
# the top's scan output, and its input hangs on the top's scan input until
# the stitch puts the top's own flops and a lockup latch ahead of it.
proc join_partition_chains {scan_in scan_out} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm ${scan_in}\[0\]] ne "NULL"} {
      lappend partitions [$inst getName]
    }
  }
  set port 0
  foreach name [lsort $partitions] {
    set inst [$block findInst $name]
    for {set chain 0} {[$inst findITerm ${scan_in}\[$chain\]] ne "NULL"} {incr chain} {
      set in_term [$block findBTerm ${scan_in}\[$port\]]
      if {$in_term eq "NULL"} {
        error "no top scan chain left for $name chain $chain"
      }
      set in_net [$in_term getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block ${scan_in}\[$port\]]
        $in_term connect $in_net
      } elseif {[llength [$in_net getITerms]] > 0} {
        error "top scan input $port is already in use"
      }
      set input [$inst findITerm ${scan_in}\[$chain\]]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $in_net
      remove_unread_tie $tie_net

      set output [$inst findITerm ${scan_out}\[$chain\]]
      set out_net [$output getNet]
      if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block ${name}_${scan_out}_$chain]
        $output connect $out_net
      }
      connect_scan_output ${scan_out}\[$port\] $out_net
      puts "Scan: $name chain $chain joined to top chain $port"
      incr port
    }
  }
}

# Stitch the scan flops into chains by location, split by clock. A chain
# runs from scan_in[k] to scan_out[k], or, where scan_in[k] feeds a
# partition's chain, from scan_in[k] to a lockup latch ahead of that
# partition. Each clock takes the partition chains on its own clock, an
# unused chain if it has none, and the largest clock the unused rest.
proc stitch_scan_chains {scan_in scan_out {strip_um 5.4}} {
  set block [ord::get_db_block]

  # Find the chain ports that can take flops, and where each chain ends
  set chains {}
  for {set index 0} {[$block findBTerm ${scan_in}\[$index\]] ne "NULL"} {incr index} {
    set net [[$block findBTerm ${scan_in}\[$index\]] getNet]
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $loads] == 0} {
      set end [[$block findBTerm ${scan_out}\[$index\]] getBBox]
      lappend chains [dict create index $index clock "" sink "" y [$end yCenter]]
    } elseif {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      set sink [lindex $loads 0]
      set clock [clock_root [[$sink getInst] findITerm clk]]
      set end [[$sink getInst] getBBox]
      lappend chains [dict create index $index clock $clock sink $sink y [$end yCenter]]
    }
  }

  # Group the scan flops by clock root
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
  if {[dict exists $domains ""]} {
    error "[llength [dict get $domains {}]] scan flops have no clock port"
  }

  # Give each clock its chains
  set roots [lsort [dict keys $domains]]
  set shares {}
  set unused {}
  foreach chain $chains {
    set clock [dict get $chain clock]
    if {$clock eq ""} {
      lappend unused $chain
    } elseif {[dict exists $domains $clock]} {
      dict lappend shares $clock $chain
    }
  }
  set largest [lindex $roots 0]
  foreach root $roots {
    if {[llength [dict get $domains $root]] > [llength [dict get $domains $largest]]} {
      set largest $root
    }
  }
  foreach root $roots {
    if {![dict exists $shares $root]} {
      if {[llength $unused] == 0} {
        error "no scan chain left for the flops on $root"
      }
      dict lappend shares $root [lindex $unused 0]
      set unused [lrange $unused 1 end]
    }
  }
  foreach chain $unused {
    dict lappend shares $largest $chain
  }

  # Cut each clock's serpentine into equal chains, south to north, and give
  # them to the chains in the order of their ends
  set strip [expr {int($strip_um * [$block getDbUnitsPerMicron])}]
  foreach root $roots {
    set ordered [serpentine_order [dict get $domains $root] $strip]
    set owned [lsort -command {apply {{a b} {expr {[dict get $a y] - [dict get $b y]}}}} [dict get $shares $root]]
    set length [expr {int(ceil(double([llength $ordered]) / [llength $owned]))}]
    set first 0
    foreach chain $owned {
      set index [dict get $chain index]
      set members [lrange $ordered $first [expr {$first + $length - 1}]]
      incr first $length

      set in_term [$block findBTerm ${scan_in}\[$index\]]
      set net [$in_term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${scan_in}\[$index\]]
        $in_term connect $net
      }
      set sink [dict get $chain sink]
      if {$sink ne ""} {
        $sink disconnect
      }
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $net
        }
      }

      if {$sink eq ""} {
        connect_scan_output ${scan_out}\[$index\] $net
        puts "Scan: chain $index on $root with [llength $members] flops"
      } else {
        set clock_net [[[lindex $members end] findITerm CLK] getNet]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_$index]
        set latch_net [odb::dbNet_create $block scan_lockup_${index}_q]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $latch_net
        $sink connect $latch_net
        puts "Scan: chain $index on $root with [llength $members] flops ahead of [[$sink getInst] getName]"
      }
    }
  }
}
