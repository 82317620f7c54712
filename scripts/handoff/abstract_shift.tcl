# Top timing view of mode shift

source $::env(FLOW_COMMON)/setup.tcl
open_stage_input

# Read the shift constraints without their driving cells, which the view would count into every arc
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set view_sdc $results/${design}_views_shift_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle

# Time the scan clock through the built tree with the routed layout's extracted wires
set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Pass the clock through the gates whose test enable the mode holds at 1
#   The timer passes no edge through a clock gate whose enable is constant 1, which leaves the
#   capture and merge registers, and so every FEC and client arc, out of the view. A gate held open
#   passes the clock unchanged, so its test enable is set to 0 and the functional enable lets the
#   edges pass. Flat timing of the same ports does the same.
set held_open 0
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if {[llength $enable] != 1} {
    error "clock gate [get_full_name $cell] has no test enable pin SE"
  }
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
    incr held_open
  }
}
puts "Clock gates with the test enable held at 1: $held_open"
if {$held_open == 0} {
  error "no clock gate has its test enable held at 1 in mode shift"
}
report_clock_latency -include_internal_latency -digits 1

# Write the timing view of this corner
set library $results/${design}_shift_$corner.lib
write_timing_model -library_name ${design}_shift_$corner $library

# Read the design-wide derates of the constraints
#   The model writer leaves the derates out of its delay arcs, though its setup and hold arcs hold
#   them. Cells and wires carry the same derate on every path to an output, so scaling a whole delay
#   by it gives the block's own timing.
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set found [lsearch -all -inline -regexp $lines "^set_timing_derate -$side \\S+ -$kind\$"]
    if {[llength $found] != 1} {
      error "[llength $found] design-wide -$side -$kind derates in $view_sdc"
    }
    dict set derates $side $kind [lindex $found 0 2]
  }
  if {[dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
    error "the $side cell and net derates differ, so whole delays can't be scaled"
  }
}
set early_derate [dict get $derates early cell_delay]
set late_derate [dict get $derates late cell_delay]

# Return a line of table values scaled by a factor
proc scale_values {line factor} {
  if {![regexp {^(.*")([-0-9.,e]+)(".*)$} $line -> head values tail]} {
    return $line
  }
  set scaled [lmap value [split $values ,] {format %.2f [expr {$value * $factor}]}]
  return "$head[join $scaled ,]$tail"
}

# Scale the delay tables of the model by the derates, early arcs by the early one
set handle [open $library]
set lines [split [read $handle] \n]
close $handle
set output {}
set arc_type ""
set arc_early 0
set factor ""
set scaled 0
set arcs [dict create]
set pin ""
foreach line $lines {
  regexp {^    pin\("(.+)"\) \{$} $line -> pin
  regexp {^      pin\("(.+)"\) \{$} $line -> pin
  if {[regexp {^ +timing\(\) \{$} $line]} {
    set arc_type ""
    set arc_early 0
  }
  if {[regexp {^ +timing_type : (\S+);$} $line -> arc_type]} {
    dict incr arcs $arc_type
  }
  if {[regexp {^ +sdf_cond : } $line]} {
    set arc_early 1
  }
  if {[regexp {^ +(cell_rise|cell_fall)\(} $line] && $arc_type in {rising_edge combinational}} {
    set factor [expr {$arc_early ? $early_derate : $late_derate}]
    incr scaled
  } elseif {$factor ne "" && [regexp {^ +\}$} $line]} {
    set factor ""
  } elseif {$factor ne ""} {
    set line [scale_values $line $factor]
  }
  lappend output $line
}
puts "Scaled $scaled delay tables by the derates $early_derate and $late_derate"
puts "Arcs of the view: [join [lmap {type count} $arcs {format "%s %d" $type $count}] {, }]"

# Check that the view times the ports that the tester drives and strobes
foreach type {setup_rising hold_rising rising_edge} {
  if {![dict exists $arcs $type]} {
    error "the view has no $type arc"
  }
}
if {$scaled == 0} {
  error "no delay table to scale in $library"
}
set handle [open $library w]
puts -nonewline $handle [join $output \n]
close $handle
puts "Wrote $library"
