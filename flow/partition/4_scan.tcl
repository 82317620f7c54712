# Partition scan flip-flops

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage_input

# Swap every register but the synchronizer stages for its scan twin
set block [ord::get_db_block]
swap_scan_flops $block scan_en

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

read_constraints
save_stage 4_scan
