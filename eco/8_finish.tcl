# Realignment finish

source $::env(TOP_FLOW)/corners.tcl
source $::env(FLOW_COMMON)/setup.tcl
open_stage_input
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Put back every start filler that no new cell covers, under its own name, and fill the rest
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
set handle [open $::env(ECO_FILLERS)]
while {[gets $handle line] >= 0} {
  lassign $line name master x y orient
  set cell [[ord::get_db] findMaster $master]
  set right [expr {$x + [$cell getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left end
      if {$left < $right && $end > $x} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend dropped "$name $master"
  }
}
close $handle
puts "ECO finish: $restored start fillers put back, [llength $dropped] covered by new cells"
foreach name $dropped {
  puts "ECO finish: filler $name covered"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Fail on a supply that is not joined, on a fault in the wires or on a marker of the router
check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDD_PLL -dont_require_terminals
if {[check_wiring] > 0} {
  error "the wiring has faults"
}
drt::check_drc -output_file $results/8_finish_drc.rpt -fixed_pairs off -fixed_pairs_spacing off
set handle [open $results/8_finish_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "Router markers: $markers"
if {$markers > 0} {
  error "$markers router markers, see $results/8_finish_drc.rpt"
}

save_stage 8_finish
file copy -force $::env(ECO_SPEF) $results/8_finish.spef

# Report the worst setup and hold slack of each mode and corner, with the extraction of the repair
read_shift_mode
foreach scene {ss ff shift_ss shift_ff} {
  read_spef -corner $scene $results/8_finish.spef
}
set report $results/8_finish_timing.rpt
set handle [open $report w]
foreach scene {ss ff shift_ss shift_ff} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -scene $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    puts $handle [format "scene %-8s %-5s worst slack %8.1f ps" $scene $check [expr {$worst * 1e12}]]
    puts [format "scene %-8s %-5s worst slack %8.1f ps" $scene $check [expr {$worst * 1e12}]]
  }
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts "Wrote $report"
