# Idle power against full load

set here [file dirname [info script]]
source $here/common.tcl
set clock_name [setting CLOCK]
set limit [setting IDLE_POWER_LIMIT]
set report [setting REPORT_FILE]
input_files FULL_ACTIVITY
input_files IDLE_ACTIVITY
source $here/flat_design.tcl

# Apply one window's activity: simulated registers, clock gates and ports, the rest propagated
proc apply_activity {file} {
  global clock_name
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {![regexp {^window_ns ([0-9.]+)$} [lindex $lines 0] -> window]} {
    stop "$file does not begin with its window"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set pins 0
  set ports 0
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      stop "$file: unparsed line '$line'"
    }
    lassign $line kind name activity duty
    if {$kind eq "pin"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        stop "$file names $name, which is no pin of the design"
      }
      set_power_activity -pins $pin -activity $activity -duty $duty -clock $clock_name
      incr pins
    } elseif {$kind eq "port"} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 0} continue
      if {[get_property $port direction] ne "input" || $name in $clock_ports} continue
      set_power_activity -input_ports $port -activity $activity -duty $duty -clock $clock_name
      incr ports
    } else {
      stop "$file: unknown kind '$kind'"
    }
  }
  puts "Applied [format %.1f $window] ns of activity from $file: $pins pins, $ports input ports"
}

# Return {total macro} power in watts from report_power
proc measure_power {label} {
  with_output_to_variable text {report_power -digits 6}
  set handle [open $::report a]
  puts $handle "\n# $label\n$text"
  close $handle
  set found {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]
        || ![string is double -strict $total]} {
      stop "report_power printed no row $group:\n$text"
    }
    dict set found $group $total
  }
  return $found
}

set handle [open $report w]
puts $handle "Power at corner $corner, mode $mode"
close $handle

# Measure both windows
foreach window {full idle} {
  apply_activity [input_files [string toupper $window]_ACTIVITY]
  set groups [measure_power "$window window"]
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  dict set power $window $cells
  puts [format "%-4s window: sequential %.3f mW, combinational %.3f mW, clock %.3f mW, macros %.3f mW (left out)" \
    $window [expr {1e3 * [dict get $groups Sequential]}] [expr {1e3 * [dict get $groups Combinational]}] \
    [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * [dict get $groups Macro]}]]
  puts [format "FIGURE %s_cell_power_mw %.3f (%s)" $window [expr {1e3 * $cells}] $corner]
}
set full [dict get $power full]
set idle [dict get $power idle]
if {$full <= 0} {
  stop "no standard-cell power at full load"
}
set ratio [expr {100.0 * $idle / $full}]
puts [format "FIGURE idle_power_ratio_pct %.2f (%s)" $ratio $corner]
judge idle_power [expr {$ratio <= $limit}] [format "idle %.3f mW is %.2f%% of full load %.3f mW, at most %s%%" \
  [expr {1e3 * $idle}] $ratio [expr {1e3 * $full}] $limit]
finish "IDLE POWER ($corner)"
