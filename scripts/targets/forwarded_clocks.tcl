# Forwarded clocks against the port registers

set here [file dirname [info script]]
source $here/common.tcl
set report [setting REPORT_FILE]
set fec_budget [setting FEC_INPUT_DELAY]
set dm_budget [setting DM_OUTPUT_DELAY]
source $here/flat_design.tcl
set scene "$mode $corner"

set fec_inputs [get_ports {fec_amp[*] fec_valid fec_block_start}]
set dm_outputs [get_ports {dm_data[*] dm_valid dm_bits[*]}]
if {[llength $fec_inputs] != 66 || [llength $dm_outputs] != 72} {
  stop "found [llength $fec_inputs] FEC inputs and [llength $dm_outputs] client outputs, not 66 and 72"
}
foreach name {clk_fec clk_dm} {
  if {[llength [get_clocks -quiet $name]] != 1} {
    stop "mode $mode has no forwarded clock $name"
  }
}

# Return the clock pin of every register that a path from or to the ports ends or starts on
proc port_registers {side ports} {
  set ends [find_timing_paths -path_delay max $side $ports -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
  set pins {}
  foreach end $ends {
    if {$side eq "-from"} {
      set cell [get_cells -of_objects [$end pin]]
    } else {
      set cell [get_cells -of_objects [[[$end path] start_path] pin]]
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} {
      stop "port path at [get_full_name $cell] has no single register clock pin"
    }
    dict set pins [get_full_name $clock_pin] $clock_pin
  }
  return [dict values $pins]
}

# Return the clk_core rising arrival at a register clock pin, midway between early and late, in ps
proc core_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return a forwarded clock's rising arrival at its own port, which has no arrival property
proc port_arrival {name} {
  set pin [sta::find_pin $name]
  with_output_to_variable text "report_arrival -digits 3 $pin"
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stop "no rising $name arrival at its port:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Find the port registers and their mean clock arrival
puts "Finding the registers behind the FEC inputs and the client outputs"
set relation {}
foreach clock {clk_fec clk_dm} side {-from -to} ports [list $fec_inputs $dm_outputs] {
  set pins [port_registers $side $ports]
  if {[llength $pins] == 0} {
    stop "no register on a path [string trimleft $side -] the ports of $clock"
  }
  set times [lmap pin $pins {core_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set pin_arrival [port_arrival $clock]
  set offset [expr {$pin_arrival - $mean}]
  dict set relation $clock $offset
  puts [format "FIGURE %s_pin_minus_register_mean_ps %.1f (%s): pin %.1f ps, %d registers mean %.1f ps, min %.1f, max %.1f" \
    $clock $offset $scene $pin_arrival [llength $pins] $mean $low $high]
}

# Start the report file
set handle [open $report w]
puts $handle "Forwarded clocks, mode $mode, corner $corner"
dict for {clock offset} $relation {
  puts $handle [format "%s pin arrival minus mean port register arrival: %.1f ps" $clock $offset]
}
close $handle

# Append a command's output to the report file, and return it
proc append_report {command} {
  with_output_to_variable text $command
  set handle [open $::report a]
  puts $handle "\n# $command\n$text"
  close $handle
  return $text
}

# Time the ports against the forwarded clocks at their pins
#   The FEC decoder launches on the clk_fec pin edge and the framer captures on the clk_dm pin edge,
#   so the budgets here count from those pins. The constraints' delays against the mean register
#   arrival name a reference pin, which the timer can't remove, so the new delays are added beside
#   them and the paths of the mean-based delays are cut in this session only.
set_input_delay -add_delay -clock clk_fec -max $fec_budget $fec_inputs
set_input_delay -add_delay -clock clk_fec -min 0 $fec_inputs
set_output_delay -add_delay -clock clk_dm -max $dm_budget $dm_outputs
set_output_delay -add_delay -clock clk_dm -min 0 $dm_outputs
set_false_path -from [get_clocks clk_core] -through $fec_inputs
set_false_path -to [get_clocks clk_core] -through $dm_outputs

# Judge setup and hold on each interface
foreach side {max min} check {setup hold} {
  foreach clock {clk_fec clk_dm} direction {-from -to} ports {fec_inputs dm_outputs} {
    set ends [find_timing_paths -path_delay $side $direction [set ::$ports] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      stop "no $check path at the ports of $clock"
    }
    set end [lindex $ends 0]
    set start [get_full_name [[[$end path] start_path] pin]]
    set finish [get_full_name [$end pin]]
    set capture [get_full_name [$end target_clk]]
    set slack [sta::format_time [$end slack] 1]

    # Report the worst paths, which frees the path ends, and check their clocks
    set text [append_report "report_checks -path_delay $side $direction \$::$ports -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1"]
    if {![regexp "Startpoint: \\S+\\s+\\(\[^)\]* clocked by (\\S+)\\)\\s*\nEndpoint: \\S+\\s+\\(\[^)\]* clocked by (\\S+)\\)" $text -> launch capture_reported]} {
      stop "the report of the worst $check paths at the ports of $clock names no clocks:\n$text"
    }
    set expected [expr {$clock eq "clk_fec" ? "clk_fec clk_core" : "clk_core clk_dm"}]
    if {"$launch $capture" ne $expected || $capture_reported ne $capture} {
      stop "the worst $check path at the ports of $clock runs from $launch to $capture, not $expected"
    }
    puts [format "FIGURE %s_%s_slack_ps %s (%s): %s to %s" $clock $check $slack $scene $start $finish]
    judge $clock/$check/$corner [expr {$slack >= 0}] "worst slack $slack ps"
  }
}
puts "Wrote $report"
finish "FORWARDED CLOCKS ($scene)"
