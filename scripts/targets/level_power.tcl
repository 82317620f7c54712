# Standard-cell power of one level over the bench's windows

set here [file dirname [info script]]
source $here/common.tcl
set level [setting LEVEL]
set scope [setting SCOPE]
set least [setting LEAST_ANNOTATED]
set result_file [setting RESULT_FILE]
set report [setting REPORT_FILE]
set macro_masters [setting MACRO_MASTERS]
foreach name {LIB_FILES NETLIST SPEF FULL_ACTIVITY IDLE_ACTIVITY} {
  input_files $name
}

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

# Declare one virtual clock of 1 ns instead of the mode's clocks
#   With real clocks the timer gives every pin fed straight from a clock port the clock's own rate and
#   ignores the file. Every pin's activity must come from the simulation, including the clock pins that
#   the spine stops at idle, so no clock reaches a pin. The clock tree is then booked as combinational.
create_clock -name virtual_core -period 1000

# List the signal pins of every cell that Liberty describes
set cell_pins {}
foreach pin [get_pins -hierarchical *] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_hierarchical] || [get_property $pin is_hierarchical]} continue
  if {[get_property $pin direction] ni {input output}} continue
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
  lappend cell_pins $pin
}
puts "Signal pins of leaf cells: [llength $cell_pins]"
if {[llength $cell_pins] == 0} {
  stop "no cell pins in $netlist"
}

# Tell a macro's output pin, or a pin on a net that a macro drives, from other pins
proc macro_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] in $::macro_masters} {
      return 1
    }
  }
  return 0
}

set handle [open $report w]
puts $handle "Power of $level at the typical corner"
close $handle
set results [open $result_file w]

# Measure each window from its own activity file
foreach window {full idle} {
  set activity [input_files [string toupper $window]_ACTIVITY]
  if {[file size $activity] == 0} {
    stop "$activity of the $window window is empty"
  }
  puts "Reading $activity with scope $scope"
  read_saif -scope $scope $activity

  # Report the groups, then count the pins that the simulation annotated
  with_output_to_variable text {report_power -digits 6}
  set annotated 0
  set macro_pins 0
  set other_pins {}
  foreach pin $cell_pins {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} {
      incr annotated
    } elseif {[macro_net $pin]} {
      incr macro_pins
    } else {
      lappend other_pins [get_full_name $pin]
    }
  }
  set share [expr {100.0 * $annotated / [llength $cell_pins]}]
  puts [format "%s window: %d of %d cell pins annotated (%.1f%%)" $window $annotated [llength $cell_pins] $share]
  puts "$window window: not annotated, $macro_pins on nets that a macro drives, [llength $other_pins] others"
  foreach name [lrange $other_pins 0 9] {
    puts "  not annotated: $name"
  }
  if {$share < $least} {
    stop [format "%s window of %s: only %.1f%% of the cell pins annotated from %s, at least %s%% needed" \
      $window $level $share $activity $least]
  }

  # Keep the standard cells' share
  set handle [open $report a]
  puts $handle "\n# $window window\n$text"
  close $handle
  set cells 0.0
  foreach group {Sequential Combinational Clock Macro Pad} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total] || ![string is double -strict $total]} {
      stop "report_power printed no row $group"
    }
    puts $results [format "%s %s %s %.6f" $level $window [string tolower $group] [expr {1e3 * $total}]]
    if {$group in {Sequential Combinational Clock}} {
      set cells [expr {$cells + $total}]
    }
  }
  puts $results [format "%s %s cells %.6f" $level $window [expr {1e3 * $cells}]]
  puts [format "FIGURE %s_%s_cell_power_mw %.3f" $level $window [expr {1e3 * $cells}]]

  # Add up the spare cells' power, most of it their flip-flops' clock pins, which hang ahead of the gates
  set spares [get_cells -quiet spare_*]
  if {[llength $spares] == 0} {
    stop "no spare cells in $netlist"
  }
  set spare_power 0.0
  set spare_rows 0
  foreach cell $spares {
    set power [sta::instance_power $cell [sta::cmd_scene]]
    set total [lindex $power 3]
    if {[llength $power] != 4 || ![string is double -strict $total]} {
      stop "no power of [get_full_name $cell]: $power"
    }
    set spare_power [expr {$spare_power + $total}]
    incr spare_rows
  }
  puts $results [format "%s %s spares %.6f" $level $window [expr {1e3 * $spare_power}]]
  puts [format "FIGURE %s_%s_spare_power_mw %.4f (%d cells, within the cells' figure)" $level $window [expr {1e3 * $spare_power}] $spare_rows]
}
close $results
puts "Wrote $result_file"
