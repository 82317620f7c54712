# Timing of one corner on extracted wires

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Report the corner's slack, the endpoints inside the margins and the worst paths
set label "$::env(JUDGE_LABEL) $::env(CORNER)"
set report $::env(REPORT_FILE)
set handle [open $report w]
foreach {delay check margin} [list max setup $::env(ECO_SETUP_MARGIN) min hold $::env(ECO_HOLD_MARGIN)] {
  set paths [sta::find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set worst [sta::find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    error "no $check path at corner $::env(CORNER)"
  }
  set worst_slack [format %.1f [expr {[tcl::mathfunc::min {*}[lmap path $worst {$path slack}]] * 1e12}]]
  puts [format "ECO %s: %-5s worst %7s ps, %d endpoints under %s ps" $label $check $worst_slack [llength $paths] $margin]
  puts $handle "$check worst $worst_slack ps, endpoints under $margin ps: [llength $paths]"
}
close $handle

# Count the slew and load misses
puts "ECO $label: checking slew and load"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report.electrical
set handle [open $report.electrical]
set electrical [regexp -all -line {VIOLATED} [read $handle]]
close $handle
puts "ECO $label: $electrical slew or load violations"
puts "ECO $label: writing the worst paths"
foreach {delay margin} [list max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
  report_checks -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
puts "Wrote $report"
