# Partition views for the top

source $::env(FLOW_COMMON)/setup.tcl
open_stage_input

# Read the constraints without their driving cells, which the view would count into every arc
set results $::env(RESULTS_DIR)
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set view_sdc $results/$::env(DESIGN_NAME)_views.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle
read_sdc $view_sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Write the timing view of this corner, and the LEF abstract from the slow corner's session
set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/$::env(DESIGN_NAME)_$corner.lib
puts "Wrote $results/$::env(DESIGN_NAME)_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
  puts "Wrote $results/$::env(DESIGN_NAME).lef"
}
