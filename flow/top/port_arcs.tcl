# Boundary arcs of the top's ports

# Return the early and late rising clock arrival at a port in ps
proc clock_pin_arrival {port} {
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $port:\n$text"
  }
  return [list $early $late]
}

# Return the path ends of a port that a register of the clock checks, one for each register
proc register_ends {port side clock} {
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set ends {}
  foreach end [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end is_unconstrained]} continue
    set launch [expr {$direction eq "-from" ? [$end target_clk] : [$end source_clk]}]
    if {$launch eq "NULL" || [get_name $launch] ne $clock} continue
    lappend ends $end
  }
  return $ends
}

# Return the arcs of a port against the clock at a reference pin as rows of port, check, pin and ps
#   An input's setup is its longest delay to a register plus the setup time less the register's
#   early clock arrival, and its hold is the late clock arrival plus the hold time less the shortest
#   delay. An output's delays are its data arrivals. Every figure counts from the clock's edge at the
#   reference pin, whose arrival is taken off pessimistically, so a forwarded clock pin works as a
#   clock port does.
proc port_arcs {port clock reference} {
  if {[llength [get_ports -quiet $reference]] && [get_property [get_ports $reference] direction] eq "output"} {
    lassign [clock_pin_arrival $reference] reference_early reference_late
  } else {
    lassign {0.0 0.0} reference_early reference_late
  }
  set rows {}
  if {[get_property [get_ports $port] direction] eq "input"} {
    foreach side {max min} check {setup hold} {
      set worst ""
      foreach end [register_ends $port $side $clock] {
        set delay [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
        set capture [expr {[$end target_clk_delay] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        if {$check eq "setup"} {
          set value [expr {$delay + $margin - $capture + $reference_late}]
          if {$worst eq "" || $value > $worst} { set worst $value }
        } else {
          set value [expr {$capture + $margin - $delay - $reference_early}]
          if {$worst eq "" || $value > $worst} { set worst $value }
        }
      }
      if {$worst ne ""} {
        lappend rows [list $port $check $reference $worst]
      }
    }
  } else {
    foreach side {max min} check {delay_max delay_min} {
      set worst ""
      foreach end [register_ends $port $side $clock] {
        set arrival [expr {([$end data_arrival_time]) * 1e12}]
        if {$side eq "max"} {
          set value [expr {$arrival - $reference_early}]
          if {$worst eq "" || $value > $worst} { set worst $value }
        } else {
          set value [expr {$arrival - $reference_late}]
          if {$worst eq "" || $value < $worst} { set worst $value }
        }
      }
      if {$worst ne ""} {
        lappend rows [list $port $check $reference $worst]
      }
    }
  }
  return $rows
}
