# Repair procedures of the routing and ECO stages

# Read the parasitics that the extraction step wrote, at every scene
proc eco_read_parasitics {spef scenes} {
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

# Worst slack of one scene, in ps
proc scene_slack {scene delay} {
  set paths [sta::find_timing_paths -path_delay $delay -scenes [sta::find_scene $scene] -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e12}]]
}

# Endpoints of one scene with less slack than a margin in ps, worst first
proc endpoints_below {scene delay margin} {
  set paths [sta::find_timing_paths -path_delay $delay -scenes [sta::find_scene $scene] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  return [lmap path $paths {
    list [get_full_name [$path pin]] [format %.1f [expr {[$path slack] * 1e12}]]
  }]
}

# Endpoints of one scene whose hold paths from the input ports ECO_PORT_HOLD_PORTS have less slack than
# ECO_PORT_HOLD_MARGIN
#   Sign-off times each corner in a session of its own, where the port budgets count from that corner's
#   mean clock arrival; a session with all scenes counts from one reference pin, which at the top read
#   register port paths in mode shift about 16 ps better at SS than sign-off did. Where the variables
#   are unset, none. The same holds the pins of ECO_PIN_HOLD_PINS to ECO_PIN_HOLD_MARGIN.
proc port_endpoints_below {scene} {
  set found {}
  if {[info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
    set paths [sta::find_timing_paths -from [get_ports $::env(ECO_PORT_HOLD_PORTS)] -path_delay min \
      -scenes [sta::find_scene $scene] -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_PORT_HOLD_MARGIN)]
    foreach path $paths {
      lappend found [list [get_full_name [$path pin]] [format %.1f [expr {[$path slack] * 1e12}]]]
    }
  }
  # Pins named in ECO_PIN_HOLD_PINS, held to ECO_PIN_HOLD_MARGIN
  if {[info exists ::env(ECO_PIN_HOLD_MARGIN)]} {
    set pins [get_pins -quiet $::env(ECO_PIN_HOLD_PINS)]
    if {[llength $pins] == 0} {
      error "no pin matches $::env(ECO_PIN_HOLD_PINS)"
    }
    set paths [sta::find_timing_paths -to $pins -path_delay min -scenes [sta::find_scene $scene] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_PIN_HOLD_MARGIN)]
    foreach path $paths {
      lappend found [list [get_full_name [$path pin]] [format %.1f [expr {[$path slack] * 1e12}]]]
    }
  }
  return $found
}

# Print the slack of every scene and the endpoints inside the margins, and write their paths
proc eco_report {label scenes report} {
  set handle [open $report w]
  foreach scene $scenes {
    foreach {delay check margin} [list max setup $::env(ECO_SETUP_MARGIN) min hold $::env(ECO_HOLD_MARGIN)] {
      set below [endpoints_below $scene $delay $margin]
      puts [format "ECO %s: scene %-8s %-5s worst %7s ps, %d endpoints under %s ps" \
        $label $scene $check [scene_slack $scene $delay] [llength $below] $margin]
      foreach endpoint [lrange $below 0 9] {
        puts [format "ECO %s:   %-60s %7s ps" $label {*}$endpoint]
      }
      puts $handle "# $label, scene $scene, $check, endpoints under $margin ps: [llength $below]"
      foreach endpoint $below {
        puts $handle [format "%-70s %7s" {*}$endpoint]
      }
    }
  }
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}

# Master and location of every instance
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Signal nets on the instances that an edit added, resized or moved
proc changed_nets {before after} {
  set block [ord::get_db_block]
  set nets [dict create]
  set added 0
  set resized 0
  set moved 0
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
      # A change of threshold flavour keeps the footprint and the pins, and so the wires
      if {[regsub {_ASAP7_75t_[RL]$} [lindex [dict get $before $name] 0] {} old] && \
          [regsub {_ASAP7_75t_[RL]$} [lindex $place 0] {} new] && $old eq $new && \
          [lrange [dict get $before $name] 1 end] eq [lrange $place 1 end]} {
        continue
      }
      incr resized
    } elseif {[dict get $before $name] ne $place} {
      incr moved
    } else {
      continue
    }
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed [llength [lmap name [dict keys $before] {if {[dict exists $after $name]} continue; set name}]]
  puts [format "ECO changed: %d instances added, %d resized, %d moved, %d removed, %d nets to route again" \
    $added $resized $moved $removed [dict size $nets]]
  return [dict values $nets]
}

# Put a delay buffer in front of each endpoint under the hold margin, round by round
#   One buffer serves the pins of a net that miss together. The stock hold repair put 475 buffers on the
#   10 endpoints of the routed partition under its margin, and 782 on the 56 that the ECO found, so both
#   stages place their own, path by path.
proc eco_hold_buffers {scenes margin cell_name rounds} {
  set cell [get_lib_cells -quiet */$cell_name]
  if {[llength $cell] == 0} {
    error "no hold cell $cell_name"
  }
  set cell [lindex $cell 0]
  set total 0
  set serial 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold_port_([0-9]+)$} [$inst getName] -> number] && $number > $serial} {
      set serial $number
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set loads [dict create]
    set names {}
    foreach scene $scenes {
      foreach endpoint [endpoints_below $scene min $margin] {
        lappend names [lindex $endpoint 0]
      }
      foreach endpoint [port_endpoints_below $scene] {
        lappend names [lindex $endpoint 0]
      }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      break
    }
    set ports {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        lappend ports $name
        continue
      }
      dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
    }
    dict for {net pins} $loads {
      insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $pins]
      incr total
    }
    # An output port takes its buffer between its port buffer and the pin
    foreach name $ports {
      set port [get_ports $name]
      incr serial
      insert_buffer -buffer_cell $cell -load_pins $port \
        -buffer_name hold_port_$serial -net_name hold_port_${serial}_net
      incr total
    }
    puts [format "Hold buffers, round %d: %d buffers before %d endpoints, %d of them output ports" $round \
      [expr {[dict size $loads] + [llength $ports]}] [llength $names] [llength $ports]]
  }
  set left 0
  foreach scene $scenes {
    incr left [llength [endpoints_below $scene min $margin]]
  }
  puts "Hold buffers: $total added, $left endpoints still under $margin ps"
}

# Remove the hold buffers that the paths through them no longer need
#   A buffer goes when every path through it keeps the margin and the guard (ps) at its worst scene, the
#   guard standing for the buffer's own delay and its wire (the property is in ps); its loads move to its input net, whose wire
#   is returned for routing. Buffers are taken worst slack last, one at a time, with timing updated. Only
#   the first ECO pass removes: the second repairs what the first one's routing moved.
proc eco_remove_hold_buffers {margin guard} {
  set block [ord::get_db_block]
  # Keep the port paths' own margin too
  set least [expr {$margin + $guard}]
  if {[info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
    set least [expr {max($least, $::env(ECO_PORT_HOLD_MARGIN) + 5)}]
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(hold|buf)[0-9]+$|^hold_port_[0-9]+$} $name]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack eq "" || $slack < $least} continue
    lappend candidates [list [expr {-$slack}] $inst]
  }
  set removed 0
  set nets {}
  foreach entry [lsort -real -index 0 $candidates] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack eq "" || $slack < $least} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    dict unset nets [$output_net getName]
    odb::dbNet_destroy $output_net
    dict set nets [$input_net getName] $input_net
    incr removed
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "Hold buffers removed: %d of %d that kept %.0f ps beyond the margin, %d nets to route again" \
    $removed [llength $candidates] $guard [dict size $nets]]
  return $removed
}

# Recover leakage: each cell of a faster flavour whose paths keep the guard (ps) of setup slack at their
# worst scene goes to its twin of the next slower flavour, one at a time with timing updated
#   The twins share the footprint and pins, so the wires stay. Clock cells keep their flavour.
proc eco_recover_leakage {guard from to} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} continue
    if {[$db findMaster $twin] eq "NULL"} continue
    if {[string match clkbuf_* [$inst getName]] || [string match *clock* [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set output [lindex [get_pins -quiet [$inst getName]/* -filter "direction == output"] 0]
    if {$output eq ""} continue
    if {[get_property $output is_clock]} continue
    set slack [get_property $output slack_max]
    if {$slack eq "" || $slack < $guard} continue
    lappend candidates [list $slack $inst $twin $output]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry -> inst twin output
    set slack [get_property $output slack_max]
    if {$slack eq "" || $slack < $guard} continue
    set old [$inst getMaster]
    $inst swapMaster [$db findMaster $twin]
    set after [get_property $output slack_max]
    if {$after ne "" && $after < $guard / 2} {
      $inst swapMaster $old
      continue
    }
    incr swapped
  }
  puts [format "Leakage recovery: %d of %d %s cells with %.0f ps of setup slack to %s" \
    $swapped [llength $candidates] $from $guard $to]
  return $swapped
}

# Repair inside the margins on the routed wires, then route what changed
#   Only endpoints under a margin are touched, so the paths that already meet it keep their cells and wires.
proc eco_repair {scenes} {
  set before [instance_places]
  global_route -start_incremental
  if {[info exists ::env(ECO_REMOVE_GUARD)] && $::env(ECO_OUTPUT) eq "7_eco_pass1"} {
    eco_remove_hold_buffers $::env(ECO_HOLD_MARGIN) $::env(ECO_REMOVE_GUARD)
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  set setup_below 0
  set hold_below 0
  foreach scene $scenes {
    incr setup_below [llength [endpoints_below $scene max $::env(ECO_SETUP_MARGIN)]]
    incr hold_below [llength [endpoints_below $scene min $::env(ECO_HOLD_MARGIN)]]
  }
  if {$setup_below > 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {$hold_below > 0} {
    eco_hold_buffers $scenes $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_ROUNDS)
  }
  if {[info exists ::env(ECO_LEAKAGE_GUARD)] && $::env(ECO_OUTPUT) ne "7_eco_pass1"} {
    eco_recover_leakage $::env(ECO_LEAKAGE_GUARD) SL L
    eco_recover_leakage $::env(ECO_LEAKAGE_GUARD) L R
  }
  detailed_placement
  check_placement -verbose
  set nets [changed_nets $before [instance_places]]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  return [llength $nets]
}

# Route the changed nets in detail and check the wires
proc eco_route {} {
  set results $::env(RESULTS_DIR)
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route \
    -output_drc $results/$::env(ECO_OUTPUT)_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  check_antennas -report_file $results/$::env(ECO_OUTPUT)_antenna.rpt
}
