# Block synthesis

set design $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# Read the wires of the process
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $::env(SET_RC_TCL)

# Keep every register of the source, stored as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the modules that the sources mark with their ports as written, so that no constant passes
# their borders
set_keep_hierarchy -ports

# Read the sources
set parameters {}
foreach {name value} $::env(DESIGN_PARAMETERS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $design {*}$parameters -ignore_assertions $::env(RTL_FILES)

# Give each constant output of a kept module a tie cell of its own
#   Shared tie cells would reach the kept ports through buffers, where the identification's tie pairs
#   need each bit's net on its own cell. A level without a kept module keeps the shared ones, and with
#   them its netlist.
set tie_sharing {}
if {[llength [get_cells -quiet -hierarchical -filter "is_hierarchical == 1" *]]} {
  set tie_sharing -per_port
}
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) {*}$tie_sharing

# Read the constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Build for the constraints
synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist -flat -paths $out/$design.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
