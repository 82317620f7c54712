# Metal-only ECO patch commands

# Nets whose connections a patch changed, cells that it took into use or out of use, and names it changed
set ::eco_changed_nets [dict create]
set ::eco_used_cells [dict create]
set ::eco_retired_cells [dict create]
set ::eco_renamed_cells {}
set ::eco_tie_low_pattern spare_*_tielo_*
set ::eco_tie_high_pattern spare_*_tiehi_*
set ::eco_scan_pins {CLK SI SE}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO patch: no instance $name"
  }
  return $inst
}

proc eco_find_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO patch: $inst_name has no pin $pin"
  }
  return $iterm
}

# Keep each touched cell under its present name, with the name that it had in the base
proc eco_mark_cell {inst_name} {
  if {![dict exists $::eco_used_cells $inst_name]} {
    dict set ::eco_used_cells $inst_name $inst_name
  }
}

proc eco_mark_net {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed_nets [$net getName] 1
  }
}

# Run a body with the instance's and the net's dont_touch lifted, since odb refuses to connect them
proc eco_touch {inst net body} {
  set inst_kept [$inst isDoNotTouch]
  set net_kept [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  if {$inst_kept} {
    $inst setDoNotTouch 0
  }
  if {$net_kept} {
    $net setDoNotTouch 0
  }
  uplevel 1 $body
  if {$inst_kept} {
    $inst setDoNotTouch 1
  }
  if {$net_kept} {
    $net setDoNotTouch 1
  }
}

# Name of the net on a pin, for patches that name a net by its driver
proc eco_net_of {inst_name pin} {
  set net [[eco_find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO patch: $inst_name/$pin is on no net"
  }
  return [$net getName]
}

# Name of the instance that drives a net
proc eco_driver {net_name} {
  set net [[eco_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO patch: no net $net_name"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  error "ECO patch: no cell drives $net_name"
}

# Input pins on a net, as instance and pin pairs, but for the scan pins of flip-flops
proc eco_loads {net_name} {
  set net [[eco_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO patch: no net $net_name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" && [$mterm getName] in {SI SE}} continue
    lappend loads [list [$inst getName] [$mterm getName]]
  }
  return $loads
}

# Name of the net nearest to an instance in the buffer tree of a driver pin, with the driver's polarity
# (-same) or the opposite one (-inverted)
#   The tree runs through buffers and inverters only, so every net of one polarity carries the same signal,
#   and a patch that names a register's output finds the copy beside the cells that it feeds.
proc eco_tree_net {inst_name pin polarity near_name} {
  set near [eco_find_inst $near_name]
  lassign [$near getLocation] x y
  set wanted [expr {$polarity eq "-inverted"}]
  set start [[eco_find_iterm $inst_name $pin] getNet]
  if {$start eq "NULL"} {
    error "ECO patch: $inst_name/$pin is on no net"
  }
  set queue [list [list $start 0 $x $y]]
  set seen [dict create [$start getName] 1]
  set best ""
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {$parity == $wanted} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$net getName]
          set best_distance $distance
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|INV|HB)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
      dict set seen [$output getName] 1
      lappend queue [list $output [expr {$parity ^ [string match INV* $master]}]]
    }
  }
  if {$best eq ""} {
    error "ECO patch: no net of $inst_name/$pin with polarity $polarity"
  }
  puts [format "ECO patch: %s/%s %s nearest %s is %s, %.1f um away" $inst_name $pin $polarity $near_name $best \
    [expr {double($best_distance) / [[eco_block] getDbUnitsPerMicron]}]]
  return $best
}

# Take a pin off its net
proc eco_disconnect {inst_name pin} {
  set inst [eco_find_inst $inst_name]
  set iterm [eco_find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO patch: $inst_name/$pin is on no net already"
  }
  eco_touch $inst $net {
    $iterm disconnect
  }
  eco_mark_net $net
  eco_mark_cell $inst_name
  puts "ECO patch: $inst_name/$pin off [$net getName]"
}

# Put a pin on a net, which is made where no net of that name exists, and off the net it was on
proc eco_connect {inst_name pin net_name} {
  set block [eco_block]
  set inst [eco_find_inst $inst_name]
  set iterm [eco_find_iterm $inst_name $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "ECO patch: new net $net_name"
  } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "ECO patch: $net_name is a supply net"
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    error "ECO patch: $inst_name/$pin is on $net_name already"
  }
  eco_touch $inst $net {
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
      } else {
        $iterm disconnect
      }
    }
    $iterm connect $net
  }
  eco_mark_net $old
  eco_mark_net $net
  eco_mark_cell $inst_name
  set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  puts "ECO patch: $inst_name/$pin from $from to $net_name"
}

# Move the net on one pin to another pin, such as a bit's net from the tie-low cell of its pair to the tie-high cell
proc eco_move {inst_name pin new_inst_name new_pin} {
  set net_name [eco_net_of $inst_name $pin]
  eco_disconnect $inst_name $pin
  eco_connect $new_inst_name $new_pin $net_name
}

# Give an instance a new name, so that a register rebuilt on a spare keeps the register's name
#   The database holds the brackets of a name escaped, as the netlist reader left them, and the DEF carries
#   them so. An unescaped copy would read as a bus bit, and the extraction then misses the cell's pins.
proc eco_rename {inst_name new_name} {
  set inst [eco_find_inst $inst_name]
  set new_name [string map {[ \\[ ] \\]} [string map {\\ {}} $new_name]]
  if {[[eco_block] findInst $new_name] ne "NULL"} {
    error "ECO patch: an instance $new_name exists already"
  }
  if {![$inst rename $new_name]} {
    error "ECO patch: $inst_name cannot be renamed to $new_name"
  }
  lappend ::eco_renamed_cells [list $inst_name $new_name]
  foreach table {::eco_used_cells ::eco_retired_cells} {
    if {[dict exists [set $table] $inst_name]} {
      set original [dict get [set $table] $inst_name]
      dict unset $table $inst_name
      dict set $table $new_name $original
    }
  }
  puts "ECO patch: $inst_name renamed $new_name"
}

# Output net of the tie cell of a pattern nearest to an instance
proc eco_nearest_tie {inst pattern pin} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach tie [[eco_block] getInsts] {
    if {![string match $pattern [$tie getName]]} continue
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO patch: no tie cell $pattern with a net on $pin"
  }
  return [$best getName]
}

# Tie one input to the nearest tie-low net, or with -high to the nearest tie-high net
proc eco_tie {inst_name pin {level -low}} {
  set inst [eco_find_inst $inst_name]
  if {$level eq "-high"} {
    set net_name [eco_nearest_tie $inst $::eco_tie_high_pattern H]
  } else {
    set net_name [eco_nearest_tie $inst $::eco_tie_low_pattern L]
  }
  eco_connect $inst_name $pin $net_name
}

# Take a cell out of use: its inputs go to the nearest tie-low net, and outputs that feed nothing are freed
#   The clock and scan pins of a flip-flop stay on their nets, so the clock tree and the scan chain stay whole.
proc eco_retire {inst_name} {
  set inst [eco_find_inst $inst_name]
  set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
  set tie_name ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$sequential && $pin in $::eco_scan_pins} continue
      if {$tie_name eq ""} {
        set tie_name [eco_nearest_tie $inst $::eco_tie_low_pattern L]
      }
      if {$net ne "NULL" && [$net getName] eq $tie_name} continue
      eco_connect $inst_name $pin $tie_name
    } elseif {$net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        eco_disconnect $inst_name $pin
        odb::dbNet_destroy $net
      }
    }
  }
  eco_mark_cell $inst_name
  dict set ::eco_retired_cells $inst_name [dict get $::eco_used_cells $inst_name]
  dict unset ::eco_used_cells $inst_name
  puts "ECO patch: $inst_name retired"
}

# Retire the gate that drives a net which feeds nothing any more, and so on back through the gates that
# fed only it, stopping at registers, tie cells, ports and gates with other loads
proc eco_sweep {net_name} {
  set block [eco_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    return
  }
  if {[$driver findITerm CLK] ne "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $input ne "NULL"} {
      lappend inputs [$input getName]
    }
  }
  eco_retire [$driver getName]
  foreach input [lsort -unique $inputs] {
    eco_sweep $input
  }
}
