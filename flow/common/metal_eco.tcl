# Metal-only ECO

source $::env(LEVEL_FLOW)/corners.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_COMMON)/metal_eco_patch.tcl
set started [clock seconds]
set results $::env(RESULTS_DIR)
set pass $::env(ECO_PASS)
open_stage_input

# Read the constraints of every mode with the tree built
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SHIFT_SDC_FILE)]} {
  read_shift_mode
}
set scenes $::env(ECO_SCENES)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Master, place and orientation of every cell, by its database id, so that a rename is no change
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# Fail where a cell was added, removed, resized or moved, since the base layers must stay
proc eco_check_cells {before} {
  set after [eco_cells]
  set changes {}
  dict for {id cell} $before {
    if {![dict exists $after $id]} {
      lappend changes "removed [lindex $cell 0]"
    } elseif {[dict get $after $id] ne $cell} {
      lappend changes "changed $cell to [dict get $after $id]"
    }
  }
  dict for {id cell} $after {
    if {![dict exists $before $id]} {
      lappend changes "added [lindex $cell 0]"
    }
  }
  if {[llength $changes]} {
    puts [join [lrange $changes 0 19] \n]
    error "ECO: [llength $changes] cells added, removed, resized or moved, which a metal-only change cannot do"
  }
  puts "ECO: [dict size $after] cells, none added, removed, resized or moved"
}

# Destroy the wires of the changed nets and route them again, globally and in detail
proc eco_reroute {} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name -} $::eco_changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  global_connect
  eco_route
  puts "ECO: $rerouted nets routed again"
  return $rerouted
}

# Write the changed nets and cells for the later passes and the summary
proc eco_write_lists {label} {
  set results $::env(RESULTS_DIR)
  set handle [open $results/eco_nets.txt a]
  dict for {name -} $::eco_changed_nets {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      puts $handle $name
    }
  }
  close $handle
  set handle [open $results/eco_cells.txt a]
  dict for {name original} $::eco_used_cells {
    puts $handle [list $label used $name $original]
  }
  dict for {name original} $::eco_retired_cells {
    puts $handle [list $label retired $name $original]
  }
  foreach rename $::eco_renamed_cells {
    puts $handle [list $label renamed {*}$rename]
  }
  close $handle
}

proc sta_name {name} {
  return [string map {[ \\[ ] \\] \\ \\\\} $name]
}

# Paths through the changed nets with less slack than a margin (ps), one per endpoint, at every scene
proc eco_changed_paths {delay margin} {
  set nets {}
  set handle [open $::env(RESULTS_DIR)/eco_nets.txt]
  foreach name [lsort -unique [split [string trim [read $handle]] \n]] {
    set net [get_nets -quiet [sta_name $name]]
    if {[llength $net]} {
      lappend nets $net
    }
  }
  close $handle
  # Search net by net, since a list after -through asks for paths through every net of it in turn
  set worst [dict create]
  foreach scene $::scenes {
    foreach net $nets {
      set paths [sta::find_timing_paths -through $net -path_delay $delay -scenes [sta::find_scene $scene] \
        -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
      foreach path $paths {
        set key [list $scene [get_full_name [$path pin]]]
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
    }
  }
  set found {}
  dict for {key slack} $worst {
    lappend found [list {*}$key [format %.1f $slack]]
  }
  return $found
}

# Give a load pin missing hold the nearest free spare buffer, between it and its driver
#   A free spare has its input on a tie net and its output on no net.
proc eco_hold_spare {pin_name serial} {
  set block [ord::get_db_block]
  set name [string map {\\ {}} $pin_name]
  set slash [string last / $name]
  set bterm "NULL"
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "ECO hold: no pin or port $name"
    }
    set net [$bterm getNet]
    set place [[lindex [$bterm getBPins] 0] getBBox]
    set x [$place xMin]
    set y [$place yMin]
  } else {
    set load [eco_find_inst [string range $name 0 [expr {$slash - 1}]]]
    set load_pin [string range $name [expr {$slash + 1}] end]
    set net [[$load findITerm $load_pin] getNet]
    lassign [$load getLocation] x y
  }
  set best "NULL"
  foreach inst [$block getInsts] {
    if {![string match $::env(ECO_HOLD_SPARES) [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" || ($input ne "NULL" && ![string match spare_*_tie [$input getName]])} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "ECO hold: no free spare buffer for $name"
  }
  set spare [$best getName]
  set new_net eco_hold_$serial
  eco_connect $spare A [$net getName]
  eco_connect $spare Y $new_net
  if {$bterm ne "NULL"} {
    $bterm disconnect
    $bterm connect [$block findNet $new_net]
  } else {
    eco_connect [$load getName] $load_pin $new_net
  }
  puts [format "ECO hold: %s before %s, %.1f um away" $spare $name \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

proc eco_time {label} {
  set handle [open $::env(RESULTS_DIR)/eco_times.txt a]
  puts $handle "$label [expr {[clock seconds] - $::started}]"
  close $handle
}

# Apply the patch, then route the changed nets
if {$pass eq "edit"} {
  foreach list {eco_nets.txt eco_cells.txt eco_times.txt} {
    file delete $results/$list
  }
  set before [eco_cells]
  global_route -start_incremental
  puts "ECO: applying $::env(ECO_PATCH)"
  source $::env(ECO_PATCH)
  eco_check_cells $before
  eco_reroute
  eco_write_lists edit
  save_stage eco_edit
  eco_time edit
  exit
}

# Judge the changed paths on the extracted wires
eco_read_parasitics $::env(ECO_SPEF) $scenes
set hold_misses [eco_changed_paths min $::env(ECO_HOLD_MARGIN)]
set setup_misses [eco_changed_paths max 0]
set round $::env(ECO_ROUND)
foreach miss $hold_misses {
  puts [format "ECO hold, round %d: scene %-8s %-60s %7s ps" $round {*}$miss]
}
foreach miss $setup_misses {
  puts [format "ECO setup, round %d: scene %-8s %-60s %7s ps" $round {*}$miss]
}
puts [format "ECO round %d: %d hold endpoints under %s ps and %d setup endpoints under 0 ps on the changed paths" \
  $round [llength $hold_misses] $::env(ECO_HOLD_MARGIN) [llength $setup_misses]]
# Leave setup to sign-off, since spare buffers can only add delay
if {[llength $setup_misses]} {
  puts "ECO warning: [llength $setup_misses] changed paths miss setup, which this stage does not repair"
}

# Repair hold on the changed paths with spare buffers only, and route again
if {[llength $hold_misses]} {
  if {$round > $::env(ECO_HOLD_ROUNDS)} {
    error "ECO: hold is still missed after $::env(ECO_HOLD_ROUNDS) rounds of spare buffers"
  }
  set before [eco_cells]
  global_route -start_incremental
  set serial [expr {$round * 100}]
  foreach pin [lsort -unique [lmap miss $hold_misses {lindex $miss 1}]] {
    eco_hold_spare $pin [incr serial]
  }
  eco_check_cells $before
  eco_reroute
  eco_write_lists hold$round
  save_stage eco_hold
  eco_time hold$round
  exit
}

# Fill what is left open, which leaves the base's fill in place, and join the supplies
set before [eco_cells]
filler_placement $::env(FILL_CELLS)
global_connect
eco_check_cells $before
check_placement -verbose

# Fail on a supply that is not joined, on a fault in the wires or on a marker of the router
foreach net $::env(ECO_SUPPLY_NETS) {
  if {$net eq "VDD_PLL"} {
    check_power_grid -net $net -dont_require_terminals
  } else {
    check_power_grid -net $net
  }
}
if {[check_wiring] > 0} {
  error "ECO: the wiring has faults"
}
drt::check_drc -output_file $results/eco_drc.rpt -fixed_pairs off -fixed_pairs_spacing off
set handle [open $results/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "Router markers: $markers"
if {$markers > 0} {
  error "ECO: $markers router markers, see $results/eco_drc.rpt"
}
save_stage eco
eco_time finish
