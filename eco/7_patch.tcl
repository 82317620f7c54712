# Realignment patch

source $::env(TOP_FLOW)/corners.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
open_stage_input
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set output $::env(ECO_OUTPUT)
set dbu [$block getDbUnitsPerMicron]

# Find an instance or net by its netlist name, whose brackets the database keeps escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    if {$kind eq "inst"} {
      set object [$block findInst $candidate]
    } else {
      set object [$block findNet $candidate]
    }
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no $kind $name in the database"
}

proc is_spacer {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record the start: every cell but the fillers, and the fillers with their places
set base_names [dict create]
set handle [open $results/${output}_fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
  if {[is_spacer $inst]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    incr fillers
  } else {
    dict set base_names [$inst getName] [$inst getPlacementStatus]
  }
}
close $handle
puts "ECO patch: $fillers fillers recorded, [dict size $base_names] cells in the start database"

# Take the fillers out, which the finishing stage puts back where no new cell stands
global_route -start_incremental
remove_fillers

# Apply the cone patch: new nets and cells, new registers and the registers whose input changed
set eco_new_instances {}
set eco_new_registers {}
set eco_old_nets {}
set eco_reconnected {}
set eco_domains [dict create]

proc eco_add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_add_instance {name master pins} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell [escaped $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_find net $net]
  }
  lappend ::eco_new_instances $inst
  puts "ECO patch: added [$inst getName] ($master)"
}

proc eco_mark_register {name kind domain} {
  lappend ::eco_new_registers [list [eco_find inst $name] $kind $domain]
}

proc eco_reconnect {name pin net} {
  set term [[eco_find inst $name] findITerm $pin]
  lappend ::eco_old_nets [[$term getNet] getName]
  $term disconnect
  $term connect [eco_find net $net]
  lappend ::eco_reconnected $name
  puts "ECO patch: $name/$pin now on $net"
}

proc eco_clock_domain {domain members} {
  dict set ::eco_domains $domain $members
}

source $::env(ECO_CONE_PATCH)
global_connect

# Remove the gates that drove only the changed registers' old inputs
#   A register, latch, clock gate, macro or clock net is never removed.
set touched_nets {}
set removed {}
set queue $eco_old_nets
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend touched_nets $name
    continue
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|TIE)} $master]} {
      continue
    }
    foreach term [$driver getITerms] {
      set input [$term getNet]
      if {$input ne "NULL" && [$term isInputSignal]} {
        lappend queue [$input getName]
      }
    }
    lappend removed "[$driver getName] ($master)"
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach name $removed {
  puts "ECO patch: removed $name"
}

# Place each new cell at the middle of the cells that its signal nets reach
proc neighbour_middle {inst places} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      set key [$cell getName]
      if {[dict exists $places $key]} {
        lassign [dict get $places $key] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set places [dict create]
set new_names [lmap inst $eco_new_instances {$inst getName}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] < 0 && [$inst isPlaced]} {
    dict set places [$inst getName] [center $inst]
  }
}
set targets [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  foreach inst $eco_new_instances {
    set middle [neighbour_middle $inst [dict merge $places $targets]]
    if {[llength $middle] > 0} {
      dict set targets [$inst getName] $middle
    }
  }
}
foreach inst $eco_new_instances {
  if {![dict exists $targets [$inst getName]]} {
    error "no placed neighbour for [$inst getName]"
  }
}

# Clock each new register from the leaf of the nearest register of its clock, and stand it beside that one
#   The tree is not rebuilt, so the root net is never used. The leaf's registers share the arrival that
#   the new register needs. A new scan register follows the nearest scan register of its clock whose
#   scan output goes to the scan input of another, and takes its place in that chain.
proc scan_follower {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return {}
  }
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      return $load
    }
  }
  return {}
}

set clock_report {}
set chain_inserts {}
foreach entry $eco_new_registers {
  lassign $entry inst kind domain
  lassign [dict get $targets [$inst getName]] x y
  set best {}
  set best_distance {}
  foreach member [dict get $eco_domains $domain] {
    set other [eco_find inst $member]
    if {$kind eq "scan" && [scan_follower $other] eq {}} {
      continue
    }
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no register of clock $domain for [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  if {[llength [$leaf getITerms]] < 3} {
    error "the clock net [$leaf getName] of [$best getName] is not a leaf of the tree"
  }
  [$inst findITerm CLK] connect $leaf
  lappend touched_nets [$leaf getName]
  lassign [center $best] ox oy
  dict set targets [$inst getName] [list [expr {($x + $ox) / 2}] [expr {($y + $oy) / 2}]]
  lappend clock_report [format "ECO clock: %-55s on %-28s beside %s (%.1f um away)" [$inst getName] [$leaf getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]

  # Stitch a scan register in behind the reference
  if {$kind eq "scan"} {
    set follower [scan_follower $best]
    set next [$follower getInst]
    set scan_out [[$best findITerm QN] getNet]
    $follower disconnect
    $follower connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $scan_out
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    lappend touched_nets [$scan_out getName] [[[$best findITerm SE] getNet] getName]
    lappend chain_inserts [list [$best getName] [$inst getName] [$next getName]]
    puts "ECO scan: [$inst getName] between [$best getName] and [$next getName]"
  }
}
foreach line $clock_report {
  puts $line
}

# Write the chains with the new registers in their places
set handle [open $::env(SCAN_CHAINS) r]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set chains {}
foreach line $lines {
  lappend chains $line
  foreach insert $chain_inserts {
    lassign $insert previous inst next
    if {[string trim $line] eq $previous} {
      lappend chains "  $inst"
    }
  }
}
# Lengthen each chain header by the registers inserted into it
set counted {}
set current -1
foreach line $chains {
  lappend counted $line
  if {[string match "chain *" $line]} {
    set current [expr {[llength $counted] - 1}]
  } else {
    foreach insert $chain_inserts {
      if {[string trim $line] eq [lindex $insert 1]} {
        set header [lindex $counted $current]
        regexp {(\d+)$} $header -> length
        lset counted $current [regsub {\d+$} $header [expr {$length + 1}]]
      }
    }
  }
}
set handle [open $results/${output}_scan_chains.txt w]
puts $handle [join $counted "\n"]
close $handle

# Place the new cells with every start cell locked, so that only new cells move
foreach inst $eco_new_instances {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $base_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $base_names [$inst getName]]} {
    $inst setPlacementStatus [dict get $base_names [$inst getName]]
  }
}
check_placement -verbose
foreach inst $eco_new_instances {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] px py
  puts [format "ECO place: %-55s %-24s at %8.3f %8.3f (%.1f um from its target)" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
    [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]]
}

# Route the nets of the new cells, the changed inputs, the chain hops and the clock leaves again
foreach inst $eco_new_instances {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets [$net getName]
    }
  }
}
foreach name $eco_reconnected {
  lappend touched_nets [[[eco_find inst $name] findITerm D] getNet] getName]
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
eco_route

# Report the edit, and list the added cells, which later repair may move
set handle [open $results/${output}_added.txt w]
foreach inst $eco_new_instances {
  puts $handle [$inst getName]
}
close $handle
set handle [open $results/${output}_edit.rpt w]
puts $handle "added cells: [llength $eco_new_instances]"
foreach inst $eco_new_instances {
  puts $handle "  [$inst getName] [[$inst getMaster] getName]"
}
puts $handle "removed cells: [llength $removed]"
foreach name $removed {
  puts $handle "  $name"
}
puts $handle "registers with a new input: [llength $eco_reconnected]"
foreach name $eco_reconnected {
  puts $handle "  $name"
}
puts $handle "nets routed again: [llength $touched_nets]"
foreach name $touched_nets {
  puts $handle "  $name"
}
foreach line $clock_report {
  puts $handle $line
}
foreach insert $chain_inserts {
  puts $handle "scan: [lindex $insert 1] between [lindex $insert 0] and [lindex $insert 2]"
}
close $handle
puts "ECO patch: [llength $eco_new_instances] cells added, [llength $removed] removed, [llength $touched_nets] nets routed again"

save_stage $output
