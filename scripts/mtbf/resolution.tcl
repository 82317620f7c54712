# Synchronizer stage-to-stage timing

# Stop on an input that is missing
proc stop {message} {
  puts "MTBF TIMING FAIL: $message"
  exit 1
}

foreach name {LIB_FILES NETLIST SPEF SDC_FILE TOP CLOCK REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "setting $name is missing"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    stop "input $file is missing"
  }
}

# Read the slow corner, the routed netlist and its extraction
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {![link_design $::env(TOP)]} {
  stop "$::env(TOP) does not link"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report each stage after the first in the clock's domain against the stage before it
#   A synchronizer of three stages gives two paths, whose resolution times add.
set later_stages [get_cells -hierarchical {*u_sync*stage2* *u_sync*stage3*}]
set report_file $::env(REPORT)
close [open $report_file w]
set count 0
foreach cell $later_stages {
  set later [get_full_name $cell]
  if {[string match *stage3* $later]} {
    set earlier [string map {stage3 stage2} $later]
  } else {
    set earlier [string map {stage2 stage1} $later]
  }
  set clock_pin [get_pins -quiet "$later/CLK"]
  if {[llength [get_cells -quiet $earlier]] == 0 || [llength $clock_pin] == 0} {
    stop "no stage $earlier before $later"
  }
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[lsearch -exact $clocks $::env(CLOCK)] < 0} {
    continue
  }
  set report [open $report_file a]
  puts $report "SYNCHRONIZER $earlier $later"
  close $report
  report_checks -from [get_pins "$earlier/CLK"] -to [get_pins "$later/D"] -path_delay max \
    -format full_clock_expanded -digits 3 >> $report_file
  puts "Reported $earlier to $later"
  incr count
}
set report [open $report_file a]
puts $report "SYNCHRONIZERS $count"
close $report
if {$count == 0} {
  stop "no synchronizer in $::env(CLOCK)"
}
puts "Wrote $::env(REPORT) with $count stage-to-stage paths"
