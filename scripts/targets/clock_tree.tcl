# Flat clock insertion and skew

set here [file dirname [info script]]
source $here/common.tcl
set clock_name [setting CLOCK]
set source_pin [setting CLOCK_SOURCE]
set insertion_limit [setting INSERTION_LIMIT]
set skew_limit [setting SKEW_LIMIT]
source $here/flat_design.tcl

# Check that the clock starts at the named pin
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  stop "mode $mode has no clock $clock_name"
}
set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
if {$sources ne [list $source_pin]} {
  stop "$clock_name starts at $sources, not at $source_pin"
}
set period [get_property $clock period]

# Measure without the on-chip variation derates, which would add their spread to the skew
#   The late insertion with the derates is printed beside it.
#   The SRAM clock pins are clocked early on purpose, a planned offset that is stated apart from the
#   registers' skew, so they are read on their own (macro_arrivals).
proc register_arrivals {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  }
  return $arrivals
}
puts "Reading the arrivals with the derates"
set derated [register_arrivals $clock_name]
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
puts "Reading the arrivals without the derates"
set arrivals [register_arrivals $clock_name]
if {[llength $arrivals] == 0} {
  stop "no register is clocked by $clock_name"
}

# Sort the registers into the spine and the partition copies
set groups [dict create]
foreach entry $arrivals {
  lassign $entry pin time fall
  if {![string is double -strict $time] || ![string is double -strict $fall]} {
    stop "no arrival of $clock_name at $pin"
  }

  # Take only the rising source edge's insertion, which reaches the pin before the falling one
  #   An insertion can exceed half the period (600 ps against 400 ps at 0.8 ns), so the time alone does not tell
  #   the edges apart.
  if {$time < 0 || $time >= $period || $fall <= $time} {
    stop "$pin takes $clock_name rising at $time and falling at $fall, which is not a rising edge's insertion"
  }
  set group spine
  foreach copy $copies {
    if {[string first $copy/ $pin] == 0} {
      set group $copy
    }
  }
  dict lappend groups $group $time
}

# Print each group, then judge all registers together
proc spread {times} {
  set total [tcl::mathop::+ {*}$times]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$total / [llength $times]}]]
}
foreach group [concat spine $copies] {
  if {![dict exists $groups $group]} {
    stop "no register of $group is clocked by $clock_name"
  }
  lassign [spread [dict get $groups $group]] low high mean
  puts [format "%-13s %6d registers, insertion min %.1f max %.1f mean %.1f ps, spread %.1f ps" \
    $group [llength [dict get $groups $group]] $low $high $mean [expr {$high - $low}]]
}
set times [lmap entry $arrivals {lindex $entry 1}]
lassign [spread $times] low high mean
set skew [expr {$high - $low}]
set latest [lindex [lsort -real -index 1 $arrivals] end]
set earliest [lindex [lsort -real -index 1 $arrivals] 0]
set derated_high [tcl::mathfunc::max {*}[lmap entry $derated {lindex $entry 1}]]
puts "Latest register: [lindex $latest 0] at [format %.1f [lindex $latest 1]] ps"
puts "Earliest register: [lindex $earliest 0] at [format %.1f [lindex $earliest 1]] ps"
puts [format "FIGURE clock_insertion_max_ps %.1f (%s, %s from %s, %d registers)" $high $corner $clock_name $source_pin [llength $times]]
puts [format "FIGURE clock_insertion_min_ps %.1f (%s)" $low $corner]
puts [format "FIGURE clock_insertion_mean_ps %.1f (%s)" $mean $corner]
puts [format "FIGURE clock_skew_ps %.1f (%s)" $skew $corner]
puts [format "Latest insertion with the derates %.1f ps (%s)" $derated_high $corner]
# The SRAM clock pins against the mean of the registers of their own copy, a planned offset
set offsets {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match fakeram* [get_property $cell ref_name]]} continue
  set time [get_property $pin arrival_max_rise]
  set group spine
  foreach copy $copies {
    if {[string first $copy/ [get_full_name $pin]] == 0} {
      set group $copy
    }
  }
  lassign [spread [dict get $groups $group]] -> -> group_mean
  lappend offsets [expr {$time - $group_mean}]
}
if {[llength $offsets]} {
  lassign [spread $offsets] offset_low offset_high offset_mean
  puts [format "FIGURE sram_clock_offset_ps %.1f (%s): %d SRAM clock pins %.1f to %.1f ps from their partition's register mean" \
    $offset_mean $corner [llength $offsets] $offset_low $offset_high]
  judge sram_offset/$corner [expr {$offset_high <= 0}] \
    [format "the SRAM clock pins %.1f to %.1f ps from the registers' mean, planned early" $offset_low $offset_high]
}
judge insertion/$corner [expr {$high <= $insertion_limit}] [format "%.1f ps, at most %s ps" $high $insertion_limit]
judge skew/$corner [expr {$skew <= $skew_limit}] [format "%.1f ps over every register, at most %s ps" $skew $skew_limit]

# Measure the skew of the other clocks named, from their own sources
set clock_arrivals [dict create $clock_name $arrivals]
set other_clocks [expr {[info exists ::env(OTHER_CLOCKS)] ? $::env(OTHER_CLOCKS) : ""}]
foreach other $other_clocks {
  if {[llength [get_clocks -quiet $other]] == 0} {
    stop "mode $mode has no clock $other"
  }
  set other_arrivals [register_arrivals $other]
  if {[llength $other_arrivals] == 0} {
    stop "no register is clocked by $other"
  }
  foreach entry $other_arrivals {
    if {![string is double -strict [lindex $entry 1]]} {
      stop "no arrival of $other at [lindex $entry 0]"
    }
  }
  lassign [spread [lmap entry $other_arrivals {lindex $entry 1}]] other_low other_high other_mean
  set other_skew [expr {$other_high - $other_low}]
  puts [format "FIGURE clock_skew_ps %.1f (%s, %s, %d registers, insertion min %.1f max %.1f mean %.1f ps)" \
    $other_skew $corner $other [llength $other_arrivals] $other_low $other_high $other_mean]
  judge skew/$other/$corner [expr {$other_skew <= $skew_limit}] \
    [format "%.1f ps over every register of %s, at most %s ps" $other_skew $other $skew_limit]
  dict set clock_arrivals $other $other_arrivals
}

# List the named registers, each with its clock's arrival beside the mean and spread of that clock's registers
#   A name is the RTL register's, and matches the flip-flop of each of its bits.
set listed [expr {[info exists ::env(LISTED_REGISTERS)] ? $::env(LISTED_REGISTERS) : ""}]
foreach name $listed {
  set found 0
  dict for {clock entries} $clock_arrivals {
    lassign [spread [lmap entry $entries {lindex $entry 1}]] clock_low clock_high clock_mean
    foreach entry $entries {
      lassign $entry pin time
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {$cell ne $name && [string first "$name\$" $cell] != 0 && [string first "$name\[" $cell] != 0} {
        continue
      }
      incr found
      puts [format "FIGURE register_arrival_ps %.1f (%s, %s, %s): mean of %d registers %.1f ps, %+.1f ps from it, spread %.1f to %.1f ps" \
        $time $corner $clock $cell [llength $entries] $clock_mean [expr {$time - $clock_mean}] $clock_low $clock_high]
    }
  }
  judge listed/$name/$corner [expr {$found > 0}] "$found flip-flops among the registers of [join [dict keys $clock_arrivals] {, }]"
}
finish "CLOCK TREE ($corner)"
