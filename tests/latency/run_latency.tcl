# Worst-case latency test runner

package require json

set usage "usage: tclsh run_latency.tcl -work DIR -cases DIR (-rtl DIR | -netlists {FILES}) \[-period NS\]
       \[-design JSON\] \[-expect_fail PATTERN\] \[-time_limit SECONDS\]"

proc fail {message} {
  puts "LATENCY WORST FAIL: $message"
  exit 1
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Read the options
array set option {-rtl {} -netlists {} -period 0.8 -design designs/vitoria_dm.json -expect_fail {} -time_limit 900}
if {[llength $argv] % 2} {
  fail "odd argument list\n$usage"
}
foreach {key value} $argv {
  if {$key ni {-work -cases -rtl -netlists -period -design -expect_fail -time_limit}} {
    fail "unknown option $key\n$usage"
  }
  set option($key) $value
}
foreach key {-work -cases} {
  if {![info exists option($key)]} {
    fail "missing option $key\n$usage"
  }
}
if {($option(-rtl) eq "") == ([llength $option(-netlists)] == 0)} {
  fail "give either -rtl or -netlists\n$usage"
}
foreach name {SIMULATE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file {stimulus.hex expected.hex classes.hex} {
  if {![file readable [file join $option(-cases) $file]]} {
    fail "cannot read $file in $option(-cases)"
  }
}
set work [file normalize $option(-work)]
file mkdir $work
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

# List the design: the RTL of the design file without the PLL stub, or the netlists
set sources {}
if {$option(-rtl) ne ""} {
  set design [json::json2dict [read_text $option(-design)]]
  foreach file [dict get $design files] {
    if {[file tail $file] eq "dm_pll.sv"} {
      continue
    }
    if {![string match rtl/* $file]} {
      fail "design file $file is not under rtl/"
    }
    lappend sources [file join $option(-rtl) [string range $file 4 end]]
  }
  set models [glob -nocomplain $model_dir/asap7sc7p5t_SEQ_RVT_*.v]
  if {[llength $models] != 1} {
    fail "expected one sequential cell model file of the kit, found [llength $models]"
  }
  puts "Design: [llength $sources] RTL files from $option(-rtl)"
} else {
  set sources $option(-netlists)
  set models [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*.v]]
  lappend models $model_dir/empty.v
  puts "Design: netlists $sources"
}

# Add the PLL and SRAM models and the testbench
lappend sources views/pll/dm_pll_model.sv {*}[lsort [glob views/sram/*.sv]] tests/latency/dm_latency_tb.sv
foreach file [concat $sources $models] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Wrap the kit's R cells for the other threshold flavours of the netlists, which the kit does not model
if {[llength $option(-netlists)]} {
  set flavours {}
  foreach file $option(-netlists) {
    foreach suffix [regexp -all -inline {_ASAP7_75t_[A-Z]+\M} [read_text $file]] {
      set flavour [string range $suffix 11 end]
      if {$flavour ne "R" && $flavour ni $flavours} {
        lappend flavours $flavour
      }
    }
  }
  set wrappers {}
  foreach file $models {
    foreach chunk [split [string map {endmodule \x01} [read_text $file]] \x01] {
      if {![regexp {\nmodule\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;} $chunk -> base port_text]} {
        continue
      }
      set ports [lsearch -all -inline -not -exact [lmap port [split $port_text ,] {string trim $port}] ""]
      set declarations {}
      foreach port $ports {
        if {![regexp [format {\n\s*(input|output)\s+(?:[^;]*[\s,])?%s\s*[,;]} $port] $chunk -> direction]} {
          fail "cell model ${base}_ASAP7_75t_R gives no direction for port $port"
        }
        lappend declarations "  $direction $port;"
      }
      foreach flavour $flavours {
        lappend wrappers "module ${base}_ASAP7_75t_$flavour ([join $ports {, }]);" {*}$declarations
        if {[llength $ports]} {
          lappend wrappers "  ${base}_ASAP7_75t_R u_cell ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
        }
        lappend wrappers "endmodule"
      }
    }
  }
  write_text $work/flavours.v "[join $wrappers \n]\n"
  lappend models $work/flavours.v
  puts "Cell flavours wrapped: $flavours"
}
write_text $work/sources.f "[join [lmap file $sources {file normalize $file}] \n]\n"
write_text $work/libraries.f "[join [lmap file $models {file normalize $file}] \n]\n"

# Run the testbench with a time limit
set log $work/latency.log
puts "Simulating in $work at $option(-period) ns"
set start [clock seconds]
set command [concat [list timeout $option(-time_limit)] $::env(SIMULATE) \
  [list dm_latency_tb $work/sources.f $work/libraries.f +cases=[file normalize $option(-cases)] \
     +tables=[file normalize tests/cases] +period_ns=$option(-period)]]
set status 0
if {[catch {exec {*}$command |& tee $log >@ stdout} message details]} {
  set code [dict get $details -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code end] : -1}]
}
set elapsed [expr {[clock seconds] - $start}]
puts "Simulation ended with status $status after $elapsed s"
if {$status == 124} {
  fail "the simulation ran past $option(-time_limit) s"
}

# Judge the verdict lines
set lines [split [read_text $log] \n]
set failures [lsearch -all -inline -regexp $lines {^LATENCY FAIL: }]
set passes [lsearch -all -inline -regexp $lines {^LATENCY PASS: }]
set figures [lsearch -all -inline -regexp $lines {^FIGURE latency_worst_cycles [0-9]+$}]
if {![llength [lsearch -all -regexp $lines {latency: playing the sweep}]]} {
  fail "the testbench did not reach the sweep, see $log"
}
if {$option(-expect_fail) eq ""} {
  if {$status != 0} {
    fail "the simulator exited with $status, see $log"
  }
  if {[llength $failures] || [llength $passes] != 1 || [llength $figures] != 1} {
    fail "[expr {[llength $failures] ? [lindex $failures 0] : {no verdict}}], see $log"
  }
  puts "LATENCY WORST PASS: [lindex $figures 0] at $option(-period) ns ($elapsed s)"
} else {
  if {$status == 0 || [llength $passes] || [llength $failures] != 1} {
    fail "the faulty design was not caught (status $status), see $log"
  }
  if {![regexp -- $option(-expect_fail) [lindex $failures 0]]} {
    fail "the faulty design failed another check than expected ([lindex $failures 0])"
  }
  puts "LATENCY WORST PASS: the faulty design fails as expected ([lindex $failures 0], $elapsed s)"
}
