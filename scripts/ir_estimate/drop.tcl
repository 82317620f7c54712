# Static drop at the grade's clock

proc stop {message} {
  puts "IR ESTIMATE FAIL: $message"
  exit 1
}

foreach name {TECH_LEF LEFS LIB_FILES DB SDC_FILE NETS INSTANCE_POWERS OUT_DIR} {
  if {![info exists ::env($name)]} {
    stop "setting $name is missing"
  }
}
foreach file [concat $::env(TECH_LEF) $::env(LEFS) $::env(LIB_FILES) $::env(DB) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    stop "input $file is missing"
  }
}

# Read the views, the final layout and the typical corner, which sign-off's power uses too
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# Take the standard cells' power at the constrained clock
#   No bench activity is read. Without ACTIVITY every net toggles at the timer's default rate, which
#   gives several times the bench's power, so ACTIVITY can set one global rate in its place.
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  set_power_activity -global -activity $::env(ACTIVITY)
  puts "Global activity $::env(ACTIVITY) per clock cycle"
}
report_power -digits 4 > $::env(OUT_DIR)/power.rpt
puts "Standard cells and macros by their Liberty at the constrained clock:"
report_power -digits 4

# Draw each macro's current at the grade's figure, in place of its Liberty power
foreach {master watts} $::env(INSTANCE_POWERS) {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {[llength $instances] == 0} {
    stop "no instance of $master"
  }
  foreach instance $instances {
    set_pdnsim_inst_power -inst [get_full_name $instance] -power $watts
  }
  puts "Set [llength $instances] instances of $master to [expr {$watts * 1e3}] mW"
}

# Solve each net from its sources, or from the block's own supply pins
foreach net $::env(NETS) {
  set options [list -net $net -voltage_file $::env(OUT_DIR)/$net.voltage.csv]
  set source_file $::env(OUT_DIR)/$net.vsrc
  if {[file exists $source_file]} {
    lappend options -vsrc $source_file
  } else {
    lappend options -fed_at_ports
  }
  puts "Solving $net"
  analyze_power_grid {*}$options
}
