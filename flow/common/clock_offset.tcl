# Planned clock offsets after the tree is built
#   Each procedure moves the clock of a few sinks to another branch of the built tree, chosen by the
#   arrival at the fast corner, and reports what it chose. Timing must be loaded with propagated clocks
#   and placement parasitics.

# Mean clock arrival of the registers at the fast corner, clock gates and macros aside
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pin has an arrival"
  }
  return [expr {$sum / $count}]
}

# The tree nets above a buffer, nearest first, up to the first buffer's output: the root net, which the
# port drives, is left out, since a load there moves the whole tree
proc clock_ancestor_nets {buffer_inst} {
  set nets {}
  set inst $buffer_inst
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
  }
  return $nets
}

# Clock the SRAMs early by the offset (ps, at the fast corner) before the registers' mean arrival
#   The SRAM views ask 50 ps of hold at every corner, which a pin clocked with the registers meets only
#   with delay cells on each input. Each SRAM clock pin gets a leaf buffer of its own beside it, and
#   the leaves hang on one trunk buffer at their centre, so that the registers' tree carries only the
#   trunk's input. The trunk's input net (the root net or the root buffer's output) and
#   its size are those that bring the SRAM pins' mean arrival nearest the planned one.
proc offset_sram_clocks {offset_ps leaf_master trunk_masters} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  if {[llength $srams] == 0} {
    error "no SRAM clock pin found"
  }
  # The root buffer: the first buffer of the tree
  set first_sram_net [[[lindex $srams 0] findITerm clk] getNet]
  set root_net {}
  set root_buffer {}
  foreach net [clock_ancestor_nets [[$first_sram_net getFirstOutput] getInst]] {
    set root_net $net
  }
  set root_buffer [[$root_net getFirstOutput] getInst]
  set port_net [[$root_buffer findITerm A] getNet]

  # A leaf of its own at each SRAM clock pin
  set leaves {}
  foreach inst $srams {
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set leaf_name sram_clock_leaf_[$inst getId]
    set new_net [odb::dbNet_create $block ${leaf_name}_net]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] $leaf_name]
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect $new_net
    [$buffer findITerm Y] connect $new_net
    lappend leaves $buffer
  }
  remove_dead_clock_buffers $block

  # The trunk, at the centre of the leaves: beside the root buffer, two large clock drivers made a hot
  # spot of 1.7% static drop on VSS
  set trunk_net [odb::dbNet_create $block sram_clock_trunk_net]
  $trunk_net setSigType CLOCK
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trunk_masters 0]] sram_clock_trunk]
  set xs 0
  set ys 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    incr xs $x
    incr ys $y
  }
  $trunk setLocation [expr {$xs / [llength $leaves]}] [expr {$ys / [llength $leaves]}]
  $trunk setPlacementStatus PLACED
  [$trunk findITerm Y] connect $trunk_net
  foreach leaf $leaves {
    [$leaf findITerm A] connect $trunk_net
  }

  # Choose the trunk's input and size
  set best {}
  set best_error 1e9
  foreach input_net [list $port_net $root_net] {
    foreach master $trunk_masters {
      [$trunk findITerm A] disconnect
      $trunk swapMaster [[ord::get_db] findMaster $master]
      [$trunk findITerm A] connect $input_net
      estimate_parasitics -placement
      set mean [register_mean_arrival]
      set sum 0.0
      foreach inst $srams {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/clk] arrival_min_rise]}]
      }
      set sram_mean [expr {$sum / [llength $srams]}]
      set error [expr {abs($sram_mean - ($mean - $offset_ps))}]
      puts [format "SRAM clock offset: trunk %s on %s, SRAMs %+.1f ps against the registers' mean of %.1f ps" \
        $master [$input_net getName] [expr {$sram_mean - $mean}] $mean]
      if {$error < $best_error} {
        set best_error $error
        set best [list $input_net $master]
      }
    }
  }
  lassign $best input_net master
  [$trunk findITerm A] disconnect
  $trunk swapMaster [[ord::get_db] findMaster $master]
  [$trunk findITerm A] connect $input_net
  estimate_parasitics -placement
  set mean [register_mean_arrival]
  puts [format "SRAM clock offset: planned %.1f ps before the registers' mean, trunk %s on %s" $offset_ps $master \
    [$input_net getName]]
  foreach inst $srams {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
    puts [format "SRAM clock offset: %s at %.1f ps at FF, %+.1f ps against the registers' mean of %.1f ps" \
      [$inst getName] $arrival [expr {$arrival - $mean}] $mean]
  }
}

# Remove the tree buffers that drive nothing, up the tree
proc remove_dead_clock_buffers {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        $output disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}

# Mean arrival at the fast corner over a list of clock pins, in ps
proc pins_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clock pin of [llength $pins] has an arrival"
  }
  return [expr {$sum / $count}]
}

# Clock a set of port registers early by the offset (ps, at the fast corner) before the mean arrival of
# their clock's registers
#   The registers are cut into groups by location, each group gets a leaf buffer of its own at its
#   centre, and the leaf's input goes to the branch above that brings the group nearest the planned
#   arrival. Inputs with a 0 ps minimum delay then meet hold at a register clocked before the mean.
proc offset_port_registers {label clock registers offset_ps leaf_master group_size} {
  set block [ord::get_db_block]
  set all_pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set mean [pins_mean_arrival $all_pins]
  set target [expr {$mean - $offset_ps}]
  set insts [lsort -unique [lmap pin $registers {$block findInst [get_full_name [get_cells -of_objects $pin]]}]]
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]
  set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set before [pins_mean_arrival $registers]
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    set members [lrange $ordered $first [expr {$first + $group_size - 1}]]
    set old_net [[[lindex $members 0] findITerm CLK] getNet]
    set old_driver [$old_net getFirstOutput]
    if {$old_driver eq "NULL" || ![string match BUF* [[[$old_driver getInst] getMaster] getName]]} {
      puts "$label: group $group stays on [$old_net getName], which no tree buffer drives"
      incr group
      continue
    }
    set candidates [concat [list $old_net] [clock_ancestor_nets [$old_driver getInst]]]
    set xs 0
    set ys 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr xs $x
      incr ys $y
    }
    set leaf_name ${label}_leaf_$group
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] $leaf_name]
    $leaf setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $members {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    set pins [lmap inst $members {get_pins [$inst getName]/CLK}]
    set input [$leaf findITerm A]
    set best {}
    set best_error 1e9
    foreach candidate $candidates {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $candidate
      estimate_parasitics -placement
      set error [expr {abs([pins_mean_arrival $pins] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    puts [format "%s: group %d of %d registers on %s, %+.1f ps against the clock's mean at FF" $label $group \
      [llength $members] [$best getName] [expr {[pins_mean_arrival $pins] - [pins_mean_arrival $all_pins]}]]
    incr group
  }
  remove_dead_clock_buffers $block
  estimate_parasitics -placement
  puts [format "%s: %d registers from %+.1f to %+.1f ps against the mean of %s at FF (planned %+.1f)" $label \
    [llength $insts] [expr {$before - $mean}] [expr {[pins_mean_arrival $registers] - [pins_mean_arrival $all_pins]}] \
    $clock [expr {-$offset_ps}]]
}
