# Setup and hold figures of one level or of the flat design

set here [file dirname [info script]]
source $here/../targets/common.tcl
set scope [setting SCOPE]
set label [setting LABEL]
set output [setting OUTPUT_DIR]
set checks [setting CHECKS]
file mkdir $output

# Read the level, or both levels flat
if {$scope eq "flat"} {
  source $here/../targets/flat_design.tcl
} else {
  foreach name {LIB_FILES NETLIST SPEF SDC_FILE} {
    input_files $name
  }
  puts "Reading the Liberty"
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
  set ::clock_tree_built 1
  set constraints [input_files SDC_FILE]
  puts "Reading $constraints"
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # Time the registers behind clock gates that the mode holds open, as the flat timing target does:
  #   the timer passes no clock edge through a gate whose test enable is constant 1
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_case_analysis 0 $enable
      puts "Test enable of [get_full_name $cell] set to 0"
    }
  }
}

# Free the scan enable where asked, as the flow's hold repair did, so that scan paths are timed too
if {[info exists ::env(FREE_SCAN_ENABLE)] && $::env(FREE_SCAN_ENABLE)} {
  unset_case_analysis [get_ports scan_en]
  puts "Scan enable freed"
}

# Return the unit of a pin: the RTL unit of its cell, under its partition copy where it has one
proc unit_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] == 1} {
    return "port"
  }
  set cell [lindex $parts end-1]
  if {[regexp {^([^.]+)\.} $cell -> head]} {
    regsub -all {\[[0-9]+\]} $head {} unit
  } elseif {[regexp {^([A-Za-z][A-Za-z_]*[A-Za-z])_[0-9]} $cell -> head]} {
    set unit $head
  } else {
    set unit "(gate)"
  }
  if {[llength $parts] > 2} {
    set unit "partition/$unit"
  }
  return $unit
}

# Return the kind of an endpoint or start pin: port, macro, register or other
proc pin_kind {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne "" && [llength [split [get_full_name $pin] /]] == 1} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    return SRAM
  }
  if {$master in {dm_partition dm_pll}} {
    return $master
  }
  if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
    return register
  }
  return other
}

# Format a time of the timer, in seconds, in ps
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Return the plain figures of a path end: slack, clock, period, start and end pins and their kinds
#   A later search frees the path ends, so each is copied to plain values before the next one.
proc path_basics {end} {
  set start_pin [[[$end path] start_path] pin]
  set clock [$end target_clk]
  set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  set period [expr {$clock eq "NULL" ? "" : [format %.1f [get_property $clock period]]}]
  set start [get_full_name $start_pin]
  set finish [get_full_name [$end pin]]
  return [list [ps [$end slack]] $clock_name $period $start $finish [unit_of $start] [unit_of $finish] \
    [pin_kind $start_pin] [pin_kind [$end pin]]]
}

# Split a path into cell and wire delay, count its cells and read its clock latencies, from the timer's report
proc path_details {start finish} {
  set ::report_from [get_pins -quiet $start]
  if {[llength $::report_from]} {
    set ::report_from [get_cells -of_objects $::report_from]
  } else {
    set ::report_from [get_ports $start]
  }
  set ::report_to [get_pins -quiet $finish]
  if {[llength $::report_to] == 0} {
    set ::report_to [get_ports $finish]
  }

  # Report the path, whose body the redirect runs outside this procedure
  with_output_to_variable text {
    report_checks -from $::report_from -to $::report_to -path_delay $::path_delay -format full -digits 3 \
      -fields {input_pin}
  }
  set split [string first "data arrival time" $text]
  if {$split < 0} {
    stop "no data arrival in the report of the path to $finish:\n$text"
  }
  set latencies {}
  foreach part [list [string range $text 0 $split] [string range $text $split end]] {
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $part -> latency]} {
      lappend latencies $latency
    } else {
      lappend latencies 0.0
    }
  }

  # Give the capture side the pessimism credit of the common clock path, which the report lists apart
  set credit 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit

  # Sum the arcs from the start pin on: output pins end cell arcs, the others wires
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set hold_delay 0.0
  set hold_buffers {}
  set started 0
  foreach line [split [string range $text 0 $split] "\n"] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> increment time name master]} {
      continue
    }
    if {!$started} {
      if {$name ne $start} {
        continue
      }
      set started 1
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin direction] eq "output"} {
      incr cells
      set cell_delay [expr {$cell_delay + $increment}]
      if {[regexp {^(hold|buf)[0-9]+$} [lindex [split [get_full_name [get_cells -of_objects $pin]] /] end]]} {
        set hold_delay [expr {$hold_delay + $increment}]
        lappend hold_buffers [get_full_name [get_cells -of_objects $pin]]
      }
    } else {
      set wire_delay [expr {$wire_delay + $increment}]
    }
  }
  if {!$started} {
    stop "the report of the path to $finish does not pass its start $start:\n$text"
  }
  lassign $latencies launch capture
  set capture [expr {$capture + $credit}]
  return [list $cells [format %.1f $cell_delay] [format %.1f $wire_delay] [format %.1f $hold_delay] \
    [format %.1f $launch] [format %.1f $capture] [format %.1f [expr {$capture - $launch}]] [join $hold_buffers ,]]
}

# Return the row of a path: its plain figures and its details
proc path_row {basics} {
  return [concat $basics [path_details [lindex $basics 3] [lindex $basics 4]]]
}
set path_columns "slack_ps\tclock\tperiod_ps\tstart\tend\tstart_unit\tend_unit\tstart_kind\tend_kind\tcells\tcell_delay_ps\twire_delay_ps\thold_buffer_delay_ps\tlaunch_latency_ps\tcapture_latency_ps\tskew_ps\thold_buffers"

set path_delay max

# Setup: the slack of every endpoint, the worst paths, and the worst path of each clock
if {"setup" in $checks} {
  puts "Finding the setup slack of every endpoint"
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no setup path"
  }
  set handle [open $output/${label}_setup.tsv w]
  puts $handle "endpoint\tclock\tslack_ps\tend_kind"
  foreach end $ends {
    set clock [$end target_clk]
    puts $handle [join [list [get_full_name [$end pin]] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] \
      [ps [$end slack]] [pin_kind [$end pin]]] "\t"]
  }
  close $handle
  puts "FIGURE setup_endpoints $label: [llength $ends]"

  set count [expr {[info exists ::env(WORST_PATHS)] ? $::env(WORST_PATHS) : 20}]
  set handle [open $output/${label}_paths.tsv w]
  puts $handle "rank\t$path_columns"
  set worst [lmap end [lrange $ends 0 [expr {$count - 1}]] {path_basics $end}]
  set rank 0
  foreach basics $worst {
    incr rank
    puts $handle "$rank\t[join [path_row $basics] \t]"
  }
  close $handle

  # Worst path of each clock, over every path and over register-to-register paths alone
  set handle [open $output/${label}_clocks.tsv w]
  puts $handle "clock\tpaths\t$path_columns"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [all_registers -clock $name -clock_pins]
    set any [find_timing_paths -path_delay max -path_group $name -group_path_count 1 -endpoint_path_count 1]
    if {[llength $any] == 0} {
      puts "  clock $name: no setup path"
      continue
    }
    set any [path_basics [lindex $any 0]]
    puts $handle "$name\tall\t[join [path_row $any] \t]"
    puts "FIGURE setup_worst_ps $label $name: [lindex $any 0]"
    if {[llength $registers]} {
      set internal [find_timing_paths -path_delay max -from $registers -to [all_registers -clock $name -data_pins] \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $internal]} {
        set internal [path_basics [lindex $internal 0]]
        puts $handle "$name\tregisters\t[join [path_row $internal] \t]"
        puts "FIGURE setup_worst_registers_ps $label $name: [lindex $internal 0]"
      }
    }
  }
  close $handle
}

# Hold: the endpoints that each hold buffer serves, with their worst hold path
if {"hold" in $checks} {
  set path_delay min
  set buffers {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^(hold|buf)[0-9]+$} $name] && [string match BUF* [get_property $cell ref_name]]} {
      lappend buffers $cell
    }
  }
  puts "Hold buffers: [llength $buffers]"
  if {[llength $buffers] == 0} {
    stop "no hold buffers found"
  }
  set served [dict create]
  set handle [open $output/${label}_hold_fanout.tsv w]
  puts $handle "buffer\tmaster\tendpoint"
  foreach cell $buffers {
    set name [get_full_name $cell]
    set pin [get_pins $name/Y]
    set ends [get_fanout -from $pin -endpoints_only -flat]
    set names [lsort [lmap end $ends {get_full_name $end}]]
    foreach end $names {
      dict lappend served $end $name
    }
    if {[llength $names] == 0} {
      set names {{}}
    }
    foreach end $names {
      puts $handle [join [list $name [get_property $cell ref_name] $end] "\t"]
    }
  }
  close $handle
  puts "Endpoints served by hold buffers: [dict size $served]"

  set handle [open $output/${label}_hold_endpoints.tsv w]
  puts $handle "endpoint\tend_pin\tend_kind\tbuffers\t$path_columns"
  dict for {end names} $served {
    set objects [get_pins -quiet $end]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $end]
    }
    if {[llength $objects] == 0} {
      stop "endpoint $end names no pin or port"
    }
    set pin_name [lindex [split $end /] end]
    set kind [pin_kind [lindex $objects 0]]
    set worst [find_timing_paths -path_delay min -to $objects -group_path_count 1 -endpoint_path_count 1]
    set row [lrepeat 17 ""]
    if {[llength $worst]} {
      set row [path_row [path_basics [lindex $worst 0]]]
    }
    puts $handle [join [list $end $pin_name $kind [llength $names] {*}$row] "\t"]
  }
  close $handle
}
puts "FIGURES DONE $label"
