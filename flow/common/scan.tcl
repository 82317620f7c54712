# Scan flip-flops and chains

# Return the scan twin's master name of a flip-flop master, or an empty string for other cells
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    return SDFHx${size}_$suffix
  }
  return ""
}

# Return 1 for a flip-flop or latch master
proc is_register_master {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

# Return 1 for a register that stays a plain flip-flop (synchronizer stages and the level's own list)
proc scan_excluded {inst_name} {
  foreach pattern [concat {*u_sync*} [env_list SCAN_EXCLUDE]] {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# Return the scan flip-flops of the block
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Swap each flip-flop for its scan twin, with SE on the scan enable and SI on a tie cell until the chains are stitched
proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set tie [odb::dbInst_create $block [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]] scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[is_register_master [$master getName]]} {
        lappend kept [$inst getName]
      }
      continue
    }
    if {[scan_excluded [$inst getName]]} {
      lappend kept [$inst getName]
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster $twin] scan_swap_temporary]
    foreach pin {D CLK QN} {
      [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "Swapped $swapped flip-flops for scan flip-flops, kept [llength $kept] plain"
  foreach name $kept {
    puts "  kept $name"
  }
  return $swapped
}

# Stitch the scan flip-flops into chains by location
#   The flip-flops are ordered in a snake over bands of rows, then cut into equal chains, so each chain
#   covers one area. SDFH has only QN, so each chain inverts once a stage.
proc stitch_scan_chains {block inputs outputs band} {
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {2 * [[$block getDieArea] dx] + 1}]
  set keyed {}
  foreach inst [scan_flops $block] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    if {$row % 2} {
      set x [expr {$span / 2 - $x}]
    }
    lappend keyed [list [expr {$row * $span + $x}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set count [llength $inputs]
  set total [llength $ordered]
  set tie_net [$block findNet scan_tie_low]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    set members {}
    # End the chain on a flip-flop with a synchronous reset, so that the scan output is known after reset
    set segment [lrange $ordered $first $last]
    for {set end [expr {[llength $segment] - 1}]} {$end >= 0} {incr end -1} {
      if {[string match {*$_SDFF*} [[lindex $segment $end] getName]]} break
    }
    if {$end < 0} {
      error "chain $chain has no flip-flop with a reset to end on"
    }
    set segment [concat [lreplace $segment $end $end] [list [lindex $segment $end]]]
    foreach inst $segment {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend members [$inst getName]
    }
    connect_scan_output $block [lindex $outputs $chain] $previous
    lappend chains [list [lindex $inputs $chain] [lindex $outputs $chain] $members]
    puts "Chain $chain: [lindex $inputs $chain] to [lindex $outputs $chain], [llength $members] flip-flops"
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  return $chains
}

# Write the chains, one line a flip-flop from scan input to scan output, for the shift simulation
proc write_scan_chains {chains file} {
  set handle [open $file w]
  foreach chain $chains {
    lassign $chain input output members
    puts $handle "chain $input $output [llength $members]"
    foreach name $members {
      puts $handle "  $name"
    }
  }
  close $handle
  puts "Wrote $file"
}

# Drive a scan output port from the end of its chain, through the port's buffer where it has one
proc connect_scan_output {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $net
    remove_unread_constant $constant
    return
  }
  if {$driver ne "NULL"} {
    set constant $port_net
    $bterm disconnect
    $bterm connect $net
    remove_unread_constant $constant
    return
  }
  $bterm disconnect
  $bterm connect $net
}

# Remove a constant net and its tie cell once nothing reads them
proc remove_unread_constant {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
