# Realignment repair

source $::env(TOP_FLOW)/corners.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
open_stage_input

# Read the constraints of both modes with the tree built
set ::clock_tree_built 1
read_constraints
read_shift_mode
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Report what the patched layout misses on its extracted wires, in both modes
set scenes {ss ff shift_ss shift_ff}
eco_read_parasitics $::env(ECO_SPEF) $scenes
eco_report found $scenes $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_found.rpt

# Lock every cell of the start database, so that only the patch's cells and the repair's move
set block [ord::get_db_block]
set handle [open $::env(ECO_ADDED)]
set movable [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set movable $name 1
}
close $handle
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}

# Repair inside the 1.0 margins on the routed wires, as the 1.0 stage does, with the start cells locked
set before [instance_places]
global_route -start_incremental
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
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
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
eco_route

# List the cells that this pass added, which the next one may move
set handle [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_added.txt w]
foreach name [dict keys $movable] {
  puts $handle $name
}
dict for {name place} [instance_places] {
  if {![dict exists $before $name]} {
    puts $handle $name
    puts "ECO repair: added $name ([lindex $place 0])"
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
    puts "ECO repair: resized $name from [lindex [dict get $before $name] 0] to [lindex $place 0]"
  }
}
close $handle

save_stage $::env(ECO_OUTPUT)
