# Constraint check

# Return the path ends of a pin or port, worst first, one for each endpoint
proc path_ends {direction object} {
  return [find_timing_paths $direction $object -path_delay max -group_path_count 1000 -endpoint_path_count 1]
}

# Return 1 when every path end in the list is a set_max_delay bound, and the list is not empty
proc bounded_by_max_delay {ends} {
  if {[llength $ends] == 0} {
    return 0
  }
  foreach end $ends {
    if {![$end is_path_delay] || [$end is_unconstrained]} {
      return 0
    }
  }
  return 1
}

# Return 1 when a port is the source of a generated clock
proc clock_output {port} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq [get_full_name $port]} {
        return 1
      }
    }
  }
  return 0
}

# Check the constraints and fail on a gap
#   check_setup counts an endpoint or input as a gap when no clock reaches it, even where a
#   set_max_delay bounds it, and a forwarded clock output as an output without a delay. Those are
#   written to the report with the check that covers them, and every other finding fails the stage,
#   as does a line of check_setup that is not understood.
proc check_constraints {report} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  }
  set handle [open $report w]
  puts $handle "check_setup:"
  puts $handle $text
  puts $handle "judgement:"

  # Sort the findings by heading
  set findings [dict create]
  set heading ""
  set expected [dict create]
  set gaps 0
  foreach line [split [string trim $text] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.+)\.$} $line -> count heading]} {
      dict set findings $heading {}
      dict set expected $heading $count
    } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend findings $heading $name
    } else {
      puts $handle "GAP unparsed line: $line"
      incr gaps
    }
  }

  # Judge each finding
  dict for {heading names} $findings {
    if {[llength $names] != [dict get $expected $heading]} {
      puts $handle "GAP $heading: [dict get $expected $heading] counted, [llength $names] listed"
      incr gaps
    }
    foreach name $names {
      set verdict ""
      switch -regexp -- $heading {
        {^input ports? missing set_input_delay$} {
          set port [get_ports -quiet $name]
          if {[llength $port] && [bounded_by_max_delay [path_ends -from $port]]} {
            set verdict "starts only paths bounded by set_max_delay"
          }
        }
        {^output ports? missing set_output_delay$} {
          set port [get_ports -quiet $name]
          if {[llength $port] && [clock_output $port]} {
            set verdict "is the source of a generated clock"
          }
        }
        {^unconstrained endpoints?$} {
          set port [get_ports -quiet $name]
          if {[llength $port]} {
            if {[clock_output $port]} {
              set verdict "is the source of a generated clock"
            }
          } else {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [bounded_by_max_delay [path_ends -to $pin]]} {
              set verdict "is bounded by set_max_delay"
              with_output_to_variable path [list report_checks -to $pin -format end]
              puts $handle [string trim $path]
            }
          }
        }
      }
      if {$verdict eq ""} {
        puts $handle "GAP $heading: $name"
        incr gaps
      } else {
        puts $handle "ok  $heading: $name $verdict"
      }
    }
  }
  close $handle

  # Show the findings, and stop on a gap
  set handle [open $report]
  puts [read $handle]
  close $handle
  if {$gaps} {
    error "the constraints leave $gaps gaps, see $report"
  }
  puts "Constraint check passed: every endpoint and port is constrained"
}
