# Partition views for the top

source $::env(FLOW_COMMON)/setup.tcl
open_stage_input

# Read the constraints without their driving cells, which the view would count into every arc
#   Each corner writes its own copy, so that the three sessions can run side by side.
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set view_sdc $results/$::env(DESIGN_NAME)_views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle

# Time the clock through its tree from the clock tree stage on, so that the view holds the latency,
# and read the routed layout's extracted wires, as the stage wrote them
regexp {^([0-9]+)_} [file tail $::env(STAGE_INPUT)] -> stage
set ::clock_tree_built [expr {$stage >= 6}]
read_sdc $view_sdc
source $::env(SET_RC_TCL)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 7} {
  file copy -force [file rootname $::env(STAGE_INPUT)].spef $results/$::env(DESIGN_NAME)_$corner.spef
  read_spef $results/$::env(DESIGN_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
}
report_clock_latency -digits 1

# Write the timing view of this corner, and the LEF abstract from the slow corner's session
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/$::env(DESIGN_NAME)_$corner.lib
puts "Wrote $results/$::env(DESIGN_NAME)_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
  puts "Wrote $results/$::env(DESIGN_NAME).lef"
}
