# Placed partition timing

source $::env(FLOW_COMMON)/setup.tcl
open_stage_input
read_constraints
estimate_parasitics -placement

# Report setup in mode func at the slow corner
set report $::env(RESULTS_DIR)/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_checks -unconstrained -digits 1 >> $report
puts "Wrote $report"
report_worst_slack -max -digits 1
report_tns -digits 1
