# Partition finish

source [file join [file dirname [info script]] corners.tcl]
source $::env(FLOW_COMMON)/setup.tcl
open_stage_input
set ::clock_tree_built 1
read_constraints
set results $::env(RESULTS_DIR)

# Fill every gap in the rows, which keeps the n-wells joined to the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Fail on a supply that is not joined or on a marker of the router's checker
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $results/8_finish_drc.rpt
set handle [open $results/8_finish_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "Router markers: $markers"
if {$markers > 0} {
  error "$markers router markers, see $results/8_finish_drc.rpt"
}

# Save the final layout before extraction, which drops the router's patches
save_stage 8_finish

# Time with the ECO's extraction, which the views and flat timing read too
#   Finishing adds only fillers, which carry no signal wire, so the routed wires are the ECO's.
file copy -force $results/7_eco.spef $results/8_finish.spef
read_spef -corner ss $results/8_finish.spef
read_spef -corner ff $results/8_finish.spef

# Report timing in mode func: setup at the slow corner, hold at the fast one
set report $results/8_finish_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_latency -scene ss -digits 1 >> $report
report_clock_latency -scene ff -digits 1 >> $report
report_clock_skew -setup -scene ss -digits 1 >> $report
report_clock_skew -hold -scene ff -digits 1 >> $report
report_checks -path_delay max -scene ss -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scene ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_wire_length -summary >> $report
report_design_area >> $report
puts "Wrote $report"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
