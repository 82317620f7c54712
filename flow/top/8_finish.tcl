# Top finish

source $::env(TOP_FLOW)/corners.tcl
source $::env(FLOW_COMMON)/setup.tcl
open_stage_input
set ::clock_tree_built 1
read_constraints
set results $::env(RESULTS_DIR)

# Fill every gap in the spine's rows, which keeps the n-wells joined to the taps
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

# Save the final layout before extraction, which drops the router's patches
save_stage 8_finish

# Time both modes with the ECO's extraction, which flat timing reads too
#   Finishing adds only fillers, which carry no signal wire, so the routed wires are the ECO's.
file copy -force $results/7_eco.spef $results/8_finish.spef
read_shift_mode
foreach scene {ss ff shift_ss shift_ff} {
  read_spef -corner $scene $results/8_finish.spef
}

# Report timing in mode func: setup at the slow corner, hold at the fast one, and the tree to the
# partitions' registers through the clock latency of their views
set report $results/8_finish_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_latency -include_internal_latency -scene ss -digits 1 >> $report
report_clock_latency -include_internal_latency -scene ff -digits 1 >> $report
report_clock_skew -setup -scene ss -digits 1 >> $report
report_clock_skew -hold -scene ff -digits 1 >> $report
report_checks -path_delay max -scene ss -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scene ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -scene shift_ss -group_path_count 2 -format end -digits 1 >> $report
report_checks -path_delay min -scene shift_ff -group_path_count 2 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_wire_length -summary >> $report
report_design_area >> $report

# Report the worst setup and hold slack of each mode and corner
set handle [open $report a]
foreach scene {ss ff shift_ss shift_ff} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -scene $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    puts $handle [format "scene %-8s %-5s worst slack %8.1f ps" $scene $check [expr {$worst * 1e12}]]
    puts [format "scene %-8s %-5s worst slack %8.1f ps" $scene $check [expr {$worst * 1e12}]]
  }
}
close $handle

# Report the insertion from the PLL pin and the skew to every register, the partitions' included
#   The targets are read without the derates, which would add their spread to the skew.
foreach side {-early -late} {
  set_timing_derate $side 1.0 -cell_delay
  set_timing_derate $side 1.0 -net_delay
}
with_output_to_variable latency {
  report_clock_latency -include_internal_latency -clock clk_core -scene ss -digits 1
  report_clock_latency -include_internal_latency -clock clk_core -scene ff -digits 1
}
set handle [open $report a]
puts $handle "clk_core from u_pll/clk_out without derates, partitions by their views:\n$latency"
close $handle
puts $latency
puts "Wrote $report"
