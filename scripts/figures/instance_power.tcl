# Power of every instance of one level over the workload's windows

set here [file dirname [info script]]
source $here/../targets/common.tcl
set level [setting LEVEL]
set scope [setting SCOPE]
set least [setting LEAST_ANNOTATED]
set output [setting OUTPUT_DIR]
foreach name {LIB_FILES NETLIST SPEF FULL_ACTIVITY IDLE_ACTIVITY} {
  input_files $name
}
file mkdir $output

# Read the typical corner, the level's routed netlist and its extracted parasitics
puts "Reading the typical Liberty"
foreach lib [input_files LIB_FILES] {
  read_liberty $lib
}
set netlist [input_files NETLIST]
puts "Reading $netlist"
read_verilog $netlist
if {![link_design [setting DESIGN]]} {
  stop "$netlist does not link"
}
set parasitics [input_files SPEF]
puts "Reading $parasitics"
read_spef $parasitics

# Declare a virtual clock, as the power target does, so that every pin takes the simulated activity
#   The clock tree's cells then carry their own clock power, which the tables book as clock tree.
create_clock -name virtual_core -period 1000

# List the leaf instances with a Liberty cell, and the signal pins of their outputs
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  lappend instances $cell
}
puts "Instances with power: [llength $instances]"
if {[llength $instances] == 0} {
  stop "no instances in $netlist"
}
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]

foreach window {full idle} {
  set activity [input_files [string toupper $window]_ACTIVITY]
  puts "Reading $activity with scope $scope"
  read_saif -scope $scope $activity

  # Count the output pins that the simulation annotated
  set annotated 0
  set pins 0
  foreach cell $instances {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "saif"} {
        incr annotated
      }
    }
  }
  if {$pins == 0} {
    stop "no connected output pins in $netlist"
  }
  set share [expr {100.0 * $annotated / $pins}]
  puts [format "FIGURE annotated_outputs_pct %s %s: %.1f (%d of %d)" $level $window $share $annotated $pins]
  if {$share < $least} {
    stop [format "only %.1f%% of the output pins of %s annotated from %s, at least %s%% needed" $share $level $activity $least]
  }

  # Write each instance's power in W
  set handle [open $output/power_${level}_$window.tsv w]
  puts $handle "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set total 0.0
  foreach cell $instances {
    set power [sta::instance_power $cell [sta::cmd_scene]]
    puts $handle [join [list [get_full_name $cell] [get_property $cell ref_name] {*}$power] "\t"]
    set total [expr {$total + [lindex $power 3]}]
  }
  close $handle
  puts [format "FIGURE instance_power_mw %s %s: %.3f" $level $window [expr {$total * 1e3}]]

  # Write the activity of each clock gate's enable, in toggles and high time per clock cycle
  set handle [open $output/enables_${level}_$window.tsv w]
  puts $handle "clock_gate\tenable_toggles_per_cycle\tenable_high\tclock_toggles_per_cycle\tgated_clock_toggles_per_cycle"
  foreach cell $clock_gates {
    set name [get_full_name $cell]
    set row [list $name]
    foreach pin_name {ENA CLK GCLK} {
      set pin [get_pins $name/$pin_name]
      lassign [get_property $pin activity] density duty origin
      if {$origin ne "saif"} {
        stop "$name/$pin_name has no simulated activity ($origin)"
      }
      lappend row [format %.4f [expr {$density * 1e-9}]]
      if {$pin_name eq "ENA"} {
        lappend row [format %.4f $duty]
      }
    }
    puts $handle [join $row "\t"]
  }
  close $handle
}
puts "FIGURES DONE power $level"
