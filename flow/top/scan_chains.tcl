# Top scan chains

# Return the clock branch of a clock net: the cell or port that the net traces back to through buffers,
# inverters and clock gates
#   Every spine register traces back to one of the two test clock muxes, so the spine's own gates do not
#   start a branch of their own.
proc clock_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  error "clock net [$net getName] is more than 64 cells from its source"
}

# Move an input pin to a net, and remove the tie cell that drove it once nothing else reads it
proc reconnect_input {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL"} return
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    remove_unread_constant $old
  }
}

# Return the net on a flip-flop's output, made where the output is open
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_[$inst getId]]
    $iterm connect $net
  }
  return $net
}

# Insert a lockup latch after a flip-flop, on the flip-flop's clock, at a location in database units,
# and return the latch's output net
#   The latch is open while the clock is low, so the next branch captures the bit half a period after
#   it was launched, whatever the skew between the branches. Placed at the capturing end, it leaves the
#   long wire on the side that has the whole period.
proc insert_lockup {block name flop data_net location} {
  set master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

# Gate a partition's scan input with the scan enable, at a location in database units, and return the
# gate's output net
#   The partitions' scan inputs are tied low in the RTL. Gated, they stay low whenever scan_en is, so
#   in function the partition sees the RTL's constant and its long scan wires do not toggle.
proc gate_scan_input {block name data_net location} {
  set master [[ord::get_db] findMaster $::env(SCAN_GATE_CELL)]
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set output [odb::dbNet_create $block ${name}_y]
  [$gate findITerm Y] connect $output
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  return $output
}

# The clock gate that a clock net comes through, or the empty string
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Stitch the top chains
#   The spine's scan flip-flops are cut into one segment a chain, in a snake over bands of rows. Chain k
#   runs through its segment and then through chains 2(k mod 2) and 2(k mod 2) + 1 of partition k/2,
#   each entered through a scan enable gate, and ends at scan_out[k]. A lockup latch follows the last
#   flip-flop before each change of clock branch, and so before every partition, which its own root
#   gate clocks.
proc stitch_top_chains {block chain_count partition_chains band} {
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {2 * [[$block getDieArea] dx] + 1}]
  set top [[$block getDieArea] yMax]

  # Order the spine flip-flops in a snake from the north edge, those of the partitions' clock branch
  # apart from the others (the register port's), and within that branch by clock gate, so that a shift
  # hop stays under one gate's tree: hops between gates took about 15 ps of skew and a delay cell each
  set core_branch [clock_branch [[[$block findInst u_partition0] findITerm clk_core] getNet]]
  set core {}
  set other {}
  foreach inst [scan_flops $block] {
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set row [expr {int(($top - $y) / ($band * $dbu))}]
    if {$row % 2} {
      set x [expr {$span / 2 - $x}]
    }
    set entry [list $branch [expr {$row * $span + $x}] $inst]
    if {$branch eq $core_branch} {
      lappend core [list [clock_gate_of [[$inst findITerm CLK] getNet]] [expr {$row * $span + $x}] $inst]
    } else {
      lappend other $entry
    }
  }
  set core [lmap entry [lsort -index 0 [lsort -integer -index 1 $core]] {lreplace $entry 0 0 $core_branch}]
  set other [lsort -index 0 [lsort -integer -index 1 $other]]
  puts "clock branch $core_branch: [llength $core] scan flip-flops, other branches: [llength $other]"

  # Share the other branches among the first chains, each taking at most half its segment of them
  #   Each of those chains puts its share between two runs of the core branch, since in function the
  #   scan input is timed on the core clock and so is each partition's scan input, and a hop from the
  #   core into another domain would be a crossing without a bound.
  set total [expr {[llength $core] + [llength $other]}]
  set sharing 0
  if {[llength $other]} {
    set sharing [expr {int(ceil([llength $other] / floor($total / $chain_count / 2.0)))}]
  }
  set segments {}
  set next_core 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set segment {}
    if {$chain < $sharing} {
      set segment [lrange $other [expr {$chain * [llength $other] / $sharing}] \
        [expr {($chain + 1) * [llength $other] / $sharing - 1}]]
    }
    set count [expr {$length - [llength $segment]}]
    set part [lrange $core $next_core [expr {$next_core + $count - 1}]]
    lappend segments [concat [lrange $part 0 0] $segment [lrange $part 1 end]]
    incr next_core $count
  }

  # Stitch each chain
  set chains {}
  set latches 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input scan_in\[$chain\]
    set output scan_out\[$chain\]
    set previous [[$block findBTerm $input] getNet]
    set members {}
    set last_flop ""
    set last_branch ""
    foreach entry [lindex $segments $chain] {
      lassign $entry branch position inst
      if {$last_flop ne "" && $branch ne $last_branch} {
        set name scan_lockup_${chain}_[llength $members]
        set previous [insert_lockup $block $name $last_flop $previous [$inst getLocation]]
        lappend members $name
        incr latches
      }
      reconnect_input [$inst findITerm SI] $previous
      set previous [output_net $block $inst]
      lappend members [$inst getName]
      set last_flop $inst
      set last_branch $branch
    }

    # Run on through the partition's chains
    set partition [$block findInst u_partition[expr {$chain / 2}]]
    set block_chain [expr {($chain % 2) * $partition_chains}]
    set pin [$partition findITerm scan_in\[$block_chain\]]
    set name scan_lockup_${chain}_[llength $members]
    set previous [insert_lockup $block $name $last_flop $previous [lrange [$pin getAvgXY] 1 2]]
    lappend members $name
    incr latches
    for {set index 0} {$index < $partition_chains} {incr index} {
      set block_chain [expr {($chain % 2) * $partition_chains + $index}]
      set pin [$partition findITerm scan_in\[$block_chain\]]
      set previous [gate_scan_input $block scan_gate_${chain}_$index $previous [lrange [$pin getAvgXY] 1 2]]
      reconnect_input $pin $previous
      set previous [[$partition findITerm scan_out\[$block_chain\]] getNet]
      if {$previous eq "NULL"} {
        error "[$partition getName]/scan_out\[$block_chain\] is not connected"
      }
      lappend members "[$partition getName] scan_in\[$block_chain\] scan_out\[$block_chain\]"
    }
    connect_scan_output $block $output $previous
    lappend chains [list $input $output $members]
    puts [format "Chain %2d: %s to %s, %d spine flip-flops, %d lockup latches, then %s" $chain $input $output \
      [llength [lindex $segments $chain]] [llength [lsearch -all $members scan_lockup_*]] \
      [join [lrange $members end-[expr {$partition_chains - 1}] end] {, }]]
  }

  # Remove the tie cell that held the scan inputs
  set tie_net [$block findNet scan_tie_low]
  if {$tie_net ne "NULL"} {
    remove_unread_constant $tie_net
    if {[$block findNet scan_tie_low] ne "NULL"} {
      error "scan inputs are still tied low after stitching"
    }
  }
  if {$next_core != [llength $core]} {
    error "the segments hold $next_core of [llength $core] flip-flops of the core branch"
  }
  puts "Stitched $chain_count chains through $total spine flip-flops with $latches lockup latches"
  return $chains
}
