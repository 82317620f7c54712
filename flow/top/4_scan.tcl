# Top scan flip-flops

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage_input

# Note the floorplan region of each register
set block [ord::get_db_block]
set membership {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    lappend membership [$inst getName] $group
  }
}

# Swap every spine register for its scan twin
#   Synchronizer stages and the PLL control registers stay plain (SCAN_EXCLUDE).
swap_scan_flops $block scan_en

# Put the swapped flip-flops back in their floorplan regions, since a new instance joins no group
set restored 0
foreach {name group} $membership {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name of region [$group getName] is gone after the swap"
  }
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr restored
  }
}
puts "Restored $restored swapped flip-flops to their regions"

# Fail on a plain flip-flop that should have been swapped
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register_master [$master getName]] && [$inst findITerm SI] eq "NULL" && ![scan_excluded [$inst getName]]} {
    puts "Error: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "$plain registers are left without scan"
}

# Join the new flip-flops to the supply nets
global_connect

read_constraints
save_stage 4_scan
