# Four-state reset simulation

set usage "usage: tclsh reset_xcheck.tcl -work DIR -sources {FILES} \[-netlists {FILES}\] \[-start unknown|ones|zeros\] \[-design MODULE\]
       \[-high {REGISTERS}\] \[-plusargs {+NAME=VALUE ...}\] \[-time_limit SECONDS\]"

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
array set option {-time_limit 600 -netlists {} -start unknown -design vitoria_dm -high {} -plusargs {}}
if {[llength $argv] % 2} {
  fail "odd argument list\n$usage"
}
foreach {key value} $argv {
  if {$key ni {-work -sources -netlists -start -design -high -plusargs -time_limit}} {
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
if {$option(-start) ni {unknown ones zeros}} {
  fail "unknown start state $option(-start)\n$usage"
}
if {$option(-start) in {ones zeros} && [llength $option(-netlists)] == 0} {
  fail "a start from all $option(-start) needs the netlists"
}
if {[llength $option(-high)] && ($option(-start) ne "unknown" || [llength $option(-netlists)] == 0)} {
  fail "registers started high need the netlists and an unknown start of the rest"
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
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set models [glob -nocomplain $model_dir/asap7sc7p5t_SEQ_RVT_*.v]
if {[llength $models] != 1} {
  fail "expected one sequential cell model file of the kit, found [llength $models]"
}

# Add the netlists of a gate-level run, with every cell model and wrappers for the flavours that the kit lacks
if {[llength $option(-netlists)]} {
  set models [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*.v]]
  lappend models $model_dir/empty.v
  set flavours [dict create]
  set netlist_text [dict create]
  foreach file $option(-netlists) {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    lappend sources [file normalize $file]
    set handle [open $file]
    dict set netlist_text $file [read $handle]
    close $handle
    foreach flavour [regexp -all -inline {_ASAP7_75t_[A-Z]+\M} [dict get $netlist_text $file]] {
      dict set flavours [string range $flavour 11 end] 1
    }
  }
  set wrappers {}
  foreach file $models {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
      if {![regexp {\nmodule\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;} $chunk -> base port_text]} {
        continue
      }
      set names [lmap name [split $port_text ,] {string trim $name}]
      set names [lsearch -all -inline -not -exact $names ""]
      set directions [dict create]
      foreach {match direction list} [regexp -all -inline {\n\s*(input|output)\s+([^;]+);} $chunk] {
        foreach name [split $list ,] {
          dict set directions [string trim $name] $direction
        }
      }
      set declarations {}
      foreach name $names {
        if {![dict exists $directions $name]} {
          fail "cell model ${base}_ASAP7_75t_R gives no direction for port $name"
        }
        lappend declarations "  [dict get $directions $name] $name;"
      }
      foreach flavour [dict keys $flavours] {
        if {$flavour eq "R"} {
          continue
        }
        lappend wrappers "module ${base}_ASAP7_75t_$flavour ([join $names {, }]);" {*}$declarations
        if {[llength $names]} {
          lappend wrappers "  ${base}_ASAP7_75t_R u_cell ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
        }
        lappend wrappers "endmodule"
      }
    }
  }
  write_text $work/flavours.v "[join $wrappers \n]\n"
  lappend models $work/flavours.v
  puts "Netlists: [llength $option(-netlists)] files, cell flavours [lsort [dict keys $flavours]]"
}

# Find the registers that start high, each as one flip-flop of the netlists, the rest starting unknown
#   Synthesis adds a suffix to a register's name, so an instance matches by the name and any suffix. The kit's
#   flip-flops store the complement of Q and drive QN, so a zero state starts such a register high.
set scopes {}
foreach register $option(-high) {
  set name_pattern [string map {. {\.} [ {\[} ] {\]}} $register]
  set pattern [format {\n\s*(\w+)\s+\\?(%s(?:\$\S*)?)\s+\(([^;]*);} $name_pattern]
  set found {}
  foreach file $option(-netlists) {
    foreach {match cell instance connections} [regexp -all -inline $pattern [dict get $netlist_text $file]] {
      lappend found [list $cell $instance $connections]
    }
  }
  if {[llength $found] != 1} {
    fail "expected one flip-flop for register $register in the netlists, found [llength $found]"
  }
  lassign [lindex $found 0] cell instance connections
  if {![regexp {\.QN\s*\(} $connections]} {
    fail "register $register is held by $cell without a QN output, so its start value is not known"
  }
  lappend scopes dm_reset_xcheck_tb.dut.$instance
  puts "Register $register starts high: $cell $instance"
}
if {[llength $scopes]} {
  set option(-start) zeros
  set ::env(START_SCOPES) [join $scopes " "]
} else {
  unset -nocomplain ::env(START_SCOPES)
}
puts "Sources: [llength $sources] files"
puts "Cell models: [llength $models] files"
puts "Start state: [expr {[llength $scopes] ? "unknown, [llength $scopes] registers high" : $option(-start)}]"
write_text $work/sources.f "[join $sources \n]\n"
write_text $work/libraries.f "[join $models \n]\n"

# Run the bench from unknown state, with a time limit
puts "Simulating in $work"
set log $work/reset_xcheck.log
set ::env(START_STATE) $option(-start)
set ::env(START_MODULE) $option(-design)
set command [concat [list timeout $option(-time_limit)] $::env(SIMULATE) \
  [list dm_reset_xcheck_tb $work/sources.f $work/libraries.f] $option(-plusargs)]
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
