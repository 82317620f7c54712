# Partition clock tree

source [file join [file dirname [info script]] corners.tcl]
source $::env(FLOW_COMMON)/setup.tcl
open_stage_input
read_constraints
set block [ord::get_db_block]

# Take the SRAM clock pins off the root before the tree
#   The tree builder would give the macros a tree of their own, clocked well ahead of the registers,
#   and hold repair would pay for the gap at every SRAM input. They join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "Took [llength $sram_clock_pins] SRAM clock pins off the clock root"

# Estimate clock wires on M5, where the tree is routed, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Build the tree from the clock port, balanced across the gated branches
#   Buffers only, so that a leaf net keeps the polarity of the port and an SRAM can hang on it.
#   The skew bound keeps the port registers near the mean arrival that the port budgets count from.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_R \
  -no_inverters \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_sink_slew $::env(CTS_MAX_SLEW)

# Find the leaf nets of the ungated tree: nets reached from the port through tree buffers alone
proc ungated_leaf_nets {block root_name} {
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm SI] ne "NULL" || [string match DFF* $master]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf net of the ungated tree
set leaves [ungated_leaf_nets $block [[[$block findBTerm clk_core] getNet] getName]]
puts "Found [llength $leaves] leaf nets of the ungated tree"
foreach entry $sram_clock_pins {
  lassign $entry pin root_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "Hung %s/clk on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again with the tree built, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Free the scan enable, which the functional constraints hold low, so that hold repair covers the
# scan paths too: the shift mode runs on this same tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and load, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize the new cells and join their supplies
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree and slack
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 6_cts
