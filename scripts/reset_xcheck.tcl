# Four-state reset simulation

set usage "usage: tclsh reset_xcheck.tcl -work DIR -sources {FILES} \[-time_limit SECONDS\]"

proc fail {message} {
  puts "RESET XCHECK FAIL: $message"
  exit 1
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Read the options
array set option {-time_limit 600}
if {[llength $argv] % 2} {
  fail "odd argument list\n$usage"
}
foreach {key value} $argv {
  if {$key ni {-work -sources -time_limit}} {
    fail "unknown option $key\n$usage"
  }
  set option($key) $value
}
foreach key {-work -sources} {
  if {![info exists option($key)]} {
    fail "missing option $key\n$usage"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the clock gate model cannot be found"
}
if {![info exists ::env(SIMULATE)]} {
  fail "SIMULATE is not set"
}
set work [file normalize $option(-work)]
file mkdir $work

# List the sources, and the kit's sequential models for the clock gate cell
set sources {}
foreach file $option(-sources) {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  lappend sources [file normalize $file]
}
set models [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v]
if {[llength $models] != 1} {
  fail "expected one sequential cell model file of the kit, found [llength $models]"
}
puts "Sources: [llength $sources] files"
puts "Cell models: [lindex $models 0]"
write_text $work/sources.f "[join $sources \n]\n"
write_text $work/libraries.f "[join $models \n]\n"

# Run the bench from unknown state, with a time limit
puts "Simulating in $work"
set log $work/reset_xcheck.log
set command [concat [list timeout $option(-time_limit)] $::env(SIMULATE) \
  [list dm_reset_xcheck_tb $work/sources.f $work/libraries.f]]
set status 0
if {[catch {exec {*}$command |& tee $log >@ stdout} message options]} {
  set code [dict get $options -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code end] : -1}]
}
if {$status == 124} {
  fail "the simulation ran past $option(-time_limit) s"
}
if {$status != 0} {
  fail "the simulator exited with $status"
}

# Require a verdict, and a pass for every signal
set handle [open $log]
set lines [lmap line [split [string trim [read $handle]] \n] {string trim $line}]
close $handle
set checked [llength [lsearch -all -regexp $lines {: (PASS|FAIL)$}]]
set failed [llength [lsearch -all -regexp $lines {: FAIL$}]]
if {$checked == 0} {
  fail "the bench reported no signal"
}
if {$failed || [lsearch -exact $lines "RESET XCHECK PASS: $checked signals"] < 0} {
  fail "$failed of $checked signals"
}
puts "RESET XCHECK PASS: $checked signals known after reset"
