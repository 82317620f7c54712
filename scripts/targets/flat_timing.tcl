# Flat timing across both levels

set here [file dirname [info script]]
source $here/common.tcl
set report [setting REPORT_FILE]
source $here/flat_design.tcl
set scene "$mode $corner"

# Return a number that a report printed after a label, stopping where it printed none
proc report_value {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    stop "'$command' printed no figure:\n$text"
  }
  return $value
}

# Start the report file
set handle [open $report w]
puts $handle "Flat timing, mode $mode, corner $corner"
close $handle

# Append a command's output to the report file
proc append_report {command} {
  with_output_to_variable text $command
  set handle [open $::report a]
  puts $handle "\n# $command\n$text"
  close $handle
}

# Fail on a register without a clock or an endpoint without a check
#   A forwarded clock's output port is the source of its generated clock and has no data check.
with_output_to_variable text {check_setup -verbose -no_clock -unconstrained_endpoints}
set handle [open $report a]
puts $handle "\n# check_setup -verbose -no_clock -unconstrained_endpoints\n$text"
close $handle
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set counts [dict create unclocked {} unconstrained {}]
set kind ""
foreach line [split $text "\n"] {
  if {[regexp {There (?:are|is) \d+ unclocked register} $line]} {
    set kind unclocked
  } elseif {[regexp {There (?:are|is) \d+ unconstrained endpoint} $line]} {
    set kind unconstrained
  } elseif {[regexp {^Warning} $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_sources} {
    dict lappend counts $kind $name
  }
}
set unclocked [dict get $counts unclocked]

# Keep apart the endpoints that only a set_max_delay bounds
#   check_setup lists an endpoint whose every path starts without a clock (an asynchronous reset
#   port, the PLL's lock pin) even where a set_max_delay -from that start times it. Such an endpoint
#   counts as checked only if the timer reports a path delay check on it with a finite slack; it
#   then has no hold check, as its start has no clock.
set unconstrained {}
set bounded {}
foreach name [dict get $counts unconstrained] {
  set pins [get_pins -quiet $name]
  set ends {}
  if {[llength $pins] == 1} {
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
  }
  set end [lindex $ends 0]
  if {$end ne "" && [$end is_path_delay] && [string is double -strict [$end slack]] && abs([$end slack]) < 1e-6} {
    lappend bounded $name
    puts [format "  bounded by set_max_delay only: %s from %s, slack %s ps" $name \
      [get_full_name [[[$end path] start_path] pin]] [sta::format_time [$end slack] 1]]
  } else {
    lappend unconstrained $name
  }
}
puts "FIGURE unclocked_register_pins [llength $unclocked] ($scene)"
puts "FIGURE unconstrained_endpoints [llength $unconstrained] ($scene)"
puts "FIGURE max_delay_only_endpoints [llength $bounded] ($scene)"
foreach name [lrange [concat $unclocked $unconstrained] 0 9] {
  puts "  untimed: $name"
}
judge constrained/$mode/$corner [expr {[llength $unclocked] == 0 && [llength $unconstrained] == 0}] \
  "[llength $unclocked] register clock pins without a clock, [llength $unconstrained] endpoints without a check besides clock outputs"

# Judge setup and hold over every endpoint, hold against the margin given for the corner
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne "" ? $::env(HOLD_MARGIN) : 0}]
if {![string is double -strict $hold_margin]} {
  stop "hold margin '$hold_margin' is no number"
}
foreach side {max min} check {setup hold} least [list 0 $hold_margin] {
  set worst [report_value "report_worst_slack -$side -digits 1" "worst slack $side (\\S+)"]
  set total [report_value "report_tns -$side -digits 1" "tns $side (\\S+)"]
  puts "FIGURE ${check}_wns_ps $worst ($scene)"
  puts "FIGURE ${check}_tns_ps $total ($scene)"
  judge $check/$mode/$corner [expr {$worst >= $least}] "worst slack $worst ps, at least $least ps, total negative $total ps"
  append_report "report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1"
}

# Split the worst slack between port paths and paths inside the design
#   Port budgets count from the mean clock arrival at the registers, which in a flat run includes
#   the partitions' registers, so port paths are shown apart.
proc worst_of {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}
foreach side {max min} check {setup hold} {
  foreach part {inputs outputs registers} {
    switch $part {
      inputs { set worst [worst_of -path_delay $side -from [all_inputs]] }
      outputs { set worst [worst_of -path_delay $side -to [all_outputs]] }
      registers { set worst [worst_of -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins]] }
    }
    if {$worst eq ""} {
      stop "no timed $check path for $part"
    }
    puts [format "FIGURE %s_wns_%s_ps %s (%s): %s to %s" $check $part [sta::format_time [$worst slack] 1] $scene \
      [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
  }
}

# Report the worst paths into and out of the partitions
#   A path that crosses a boundary passes one of the copies' input or output pins.
set inputs [get_pins -filter "direction == input" [lmap copy $copies {string cat $copy /*}]]
set outputs [get_pins -filter "direction == output" [lmap copy $copies {string cat $copy /*}]]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  stop "no pins found on the partition copies"
}
foreach side {max min} check {setup hold} {
  foreach direction {into out_of} pins [list $inputs $outputs] {
    set worst [worst_of -path_delay $side -through $pins]
    if {$worst eq ""} {
      stop "no timed $check path $direction a partition"
    }
    set slack [sta::format_time [$worst slack] 1]
    puts [format "FIGURE crossing_%s_slack_ps %s (%s, %s a partition): %s to %s" $check $slack $scene \
      [string map {_ " "} $direction] [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
    set ::crossing_pins $pins
    append_report "report_checks -path_delay $side -through \$::crossing_pins -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1"
  }
}
# Report the worst paths into and out of the named registers, whose slack the judgement above includes
#   A name is the RTL register's, and matches the flip-flop of each of its bits.
set listed [expr {[info exists ::env(LISTED_REGISTERS)] ? $::env(LISTED_REGISTERS) : ""}]
if {[llength $listed]} {
  set register_cells [all_registers -cells]
}
foreach name $listed {
  set matched {}
  foreach cell $register_cells {
    set cell_name [get_full_name $cell]
    if {$cell_name eq $name || [string first "$name\$" $cell_name] == 0 || [string first "$name\[" $cell_name] == 0} {
      lappend matched $cell
    }
  }
  judge listed/$name/$mode/$corner [expr {[llength $matched] > 0}] "[llength $matched] flip-flops"
  foreach cell_object $matched {
    set cell [get_full_name $cell_object]
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $cell_object -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      } else {
        lappend data_pins $pin
      }
    }
    foreach side {max min} check {setup hold} {
      foreach direction {into out_of} option {-to -from} targets [list $data_pins $clock_pins] {
        set worst ""
        if {[llength $targets]} {
          set worst [worst_of -path_delay $side $option $targets]
        }
        if {$worst eq ""} {
          puts [format "FIGURE listed_%s_%s_ps none (%s, %s): no timed path" $check $direction $scene $cell]
          continue
        }
        puts [format "FIGURE listed_%s_%s_ps %s (%s, %s): %s to %s" $check $direction [sta::format_time [$worst slack] 1] \
          $scene $cell [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
      }
    }
  }
}

puts "Wrote $report"
finish "FLAT TIMING ($scene)"
