# Scan shift simulation

set usage "usage: tclsh scan_shift.tcl -top MODULE -netlists {FILES} -chains FILE -clock PORT -work DIR
       \[-hold {PORT VALUE ...}\] \[-sources {FILES}\] \[-block_chains {MODULE FILE ...}\] \[-time_limit SECONDS\]"

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

proc read_text {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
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
array set option {-hold {} -sources {} -block_chains {} -time_limit 900}
if {[llength $argv] % 2} {
  fail "odd argument list\n$usage"
}
foreach {key value} $argv {
  if {$key ni {-top -netlists -chains -clock -work -hold -sources -block_chains -time_limit}} {
    fail "unknown option $key\n$usage"
  }
  set option($key) $value
}
foreach key {-top -netlists -chains -clock -work} {
  if {![info exists option($key)]} {
    fail "missing option $key\n$usage"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the cell models cannot be found"
}
if {![info exists ::env(SIMULATE)]} {
  fail "SIMULATE is not set"
}
set work [file normalize $option(-work)]
file mkdir $work

# Copy the netlists and chain lists, so that a flow run beside this one cannot change them halfway
file delete -force $work/inputs
file mkdir $work/inputs
proc snapshot {file} {
  global work
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set copy $work/inputs/[llength [glob -nocomplain $work/inputs/*]]_[file tail $file]
  file copy $file $copy
  return $copy
}
set option(-netlists) [lmap file $option(-netlists) {snapshot $file}]
set option(-chains) [snapshot $option(-chains)]
set copies {}
foreach {module file} $option(-block_chains) {
  lappend copies $module [snapshot $file]
}
set option(-block_chains) $copies

# Find the cell models of the kit and the ports of each cell
#   The kit models only the R flavour, so the other flavours get wrapper modules around it.
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set model_files [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*.v]]
if {[llength $model_files] == 0} {
  fail "no cell models in $model_dir"
}
set cell_ports [dict create]
foreach file [concat $model_files $model_dir/empty.v] {
  foreach chunk [split [string map {endmodule \x01} [read_text $file]] \x01] {
    set port_text ""
    if {![regexp {\nmodule\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;} $chunk -> base port_text]} {
      continue
    }
    set directions [dict create]
    foreach {match direction names} [regexp -all -inline {\n\s*(input|output)\s+([^;]+);} $chunk] {
      foreach name [split $names ,] {
        dict set directions [string trim $name] $direction
      }
    }
    set ports {}
    foreach name [split $port_text ,] {
      set name [string trim $name]
      if {$name ne ""} {
        lappend ports $name [dict get $directions $name]
      }
    }
    dict set cell_ports $base $ports
  }
}
puts "Read [dict size $cell_ports] cell models from $model_dir"

# Return the base name and flavour of a kit cell, or an empty list for other masters
proc kit_cell {master} {
  if {[regexp {^(\w+)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# Return a name as a Verilog identifier, escaped where it needs to be
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Read the instances and ports of every module in the netlists
set instances [dict create]
set module_ports [dict create]
foreach netlist $option(-netlists) {
  puts "Reading $netlist"
  foreach chunk [split [string map {endmodule \x01} [read_text $netlist]] \x01] {
    if {![regexp {(?:^|\n)\s*module\s+([A-Za-z_][\w$]*)\s*\(} $chunk -> module]} {
      continue
    }
    set table [dict create]
    foreach {match master name} [regexp -all -line -inline {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $chunk] {
      if {$master in {module input output inout wire assign}} {
        continue
      }
      dict set table [string trimleft $name \\] $master
    }
    dict set instances $module $table
    set ports {}
    foreach {match direction range names} [regexp -all -line -inline {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);} $chunk] {
      foreach name [split $names ,] {
        lappend ports [string trim $name] $direction [string trim $range]
      }
    }
    dict set module_ports $module $ports
    puts "  module $module: [dict size $table] instances, [expr {[llength $ports] / 3}] ports"
  }
}
if {![dict exists $instances $option(-top)]} {
  fail "no module $option(-top) in $option(-netlists)"
}

# Read a chain list: a header line a chain, then one line a stage, or one line for a run through a block's chain
proc read_chains {file} {
  set chains {}
  set number 0
  foreach line [split [read_text $file] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> input output count]} {
      lappend chains [list $input $output $count {}]
      continue
    }
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $chains] == 0 || ![string is space [string index $line 0]] || [llength $fields] ni {1 3}} {
      fail "$file:$number: cannot read '$line'"
    }
    set chain [lindex $chains end]
    lset chain 3 end+1 [lmap field $fields {string map {\\ {}} $field}]
    lset chains end $chain
  }
  foreach chain $chains {
    lassign $chain input output count members
    if {[llength $members] != $count} {
      fail "$file: chain $input to $output lists [llength $members] stages, its header $count"
    }
    if {$count == 0} {
      fail "$file: chain $input to $output is empty"
    }
  }
  if {[llength $chains] == 0} {
    fail "$file holds no chain"
  }
  return $chains
}

set block_chains [dict create]
foreach {module file} $option(-block_chains) {
  puts "Reading the chains of $module from $file"
  dict set block_chains $module [read_chains $file]
}
puts "Reading the chains of $option(-top) from $option(-chains)"
set chains [read_chains $option(-chains)]

# Expand the chains into stages, each with its hierarchical path, output pin, and whether it inverts
#   A flip-flop is one stage and inverts when its output is QN. A latch (a lockup latch) adds no stage.
proc stage_of {module path name} {
  global instances cell_ports
  if {![dict exists $instances $module $name]} {
    fail "$path$name is not an instance of $module"
  }
  set master [dict get $instances $module $name]
  set cell [kit_cell $master]
  if {$cell eq "" || ![dict exists $cell_ports [lindex $cell 0]]} {
    fail "$path$name is a $master, which is no kit register"
  }
  set ports [dict get $cell_ports [lindex $cell 0]]
  if {![dict exists $ports CLK]} {
    fail "$path$name is a $master, which has no clock pin"
  }
  set latch [regexp {^(DHL|DLL)} $master]
  if {[dict exists $ports QN]} {
    return [list "$path[verilog_name $name]" QN 1 $latch $master]
  }
  if {[dict exists $ports Q]} {
    return [list "$path[verilog_name $name]" Q 0 $latch $master]
  }
  fail "$path$name is a $master, which has neither Q nor QN"
}

proc expand_chain {module path members} {
  global instances block_chains
  set stages {}
  foreach member $members {
    if {[llength $member] == 1} {
      lappend stages [stage_of $module $path [lindex $member 0]]
      continue
    }
    lassign $member instance block_input block_output
    if {![dict exists $instances $module $instance]} {
      fail "$path$instance is not an instance of $module"
    }
    set block [dict get $instances $module $instance]
    if {![dict exists $block_chains $block]} {
      fail "$path$instance is a $block, whose chains were not given"
    }
    global used_block_chains
    if {[dict exists $used_block_chains "$path$instance $block_input"]} {
      fail "$path$instance chain $block_input is run through twice"
    }
    dict set used_block_chains "$path$instance $block_input" 1
    set found 0
    foreach chain [dict get $block_chains $block] {
      lassign $chain input output count inner
      if {$input eq $block_input && $output eq $block_output} {
        set stages [concat $stages [expand_chain $block "$path[verilog_name $instance]." $inner]]
        set found 1
      }
    }
    if {!$found} {
      fail "$block has no chain from $block_input to $block_output"
    }
  }
  return $stages
}

set expanded {}
set used_block_chains [dict create]
set seen [dict create]
set longest 0
foreach chain $chains {
  lassign $chain input output count members
  set stages [expand_chain $option(-top) "" $members]
  foreach stage $stages {
    set path [lindex $stage 0]
    if {[dict exists $seen $path]} {
      fail "$path is in the chains twice"
    }
    dict set seen $path 1
  }
  lappend expanded [list $input $output $stages]
}

# Fail on a scan flip-flop of the top module that no chain holds
set outside 0
dict for {name master} [dict get $instances $option(-top)] {
  if {[regexp {^SDF} $master] && ![dict exists $seen [verilog_name $name]]} {
    puts "Error: scan flip-flop $name is in no chain"
    incr outside
  }
}
dict for {name master} [dict get $instances $option(-top)] {
  if {[dict exists $block_chains $master]} {
    foreach chain [dict get $block_chains $master] {
      if {![dict exists $used_block_chains "$name [lindex $chain 0]"]} {
        puts "Error: chain [lindex $chain 0] of $name is in no chain of $option(-top)"
        incr outside
      }
    }
  }
}
if {$outside} {
  fail "$outside scan flip-flops or block chains are in no chain"
}

# Number the shift cycles: the longest chain twice over, so a whole pattern leaves every chain
#   Every stage is checked after 32 successive cycles once the chains are full. One check can miss two stages
#   swapped, because inverting neighbours hold equal values whenever their bits differ.
foreach chain $expanded {
  set length 0
  foreach stage [lindex $chain 2] {
    if {![lindex $stage 3]} {
      incr length
    }
  }
  set longest [expr {max($longest, $length)}]
}
set cycles [expr {2 * $longest + 16}]
set peek_cycle [expr {$longest + 7}]

# Drive every input: the clock, the chain inputs, the held values, and 0 for the rest
set ports [dict get $module_ports $option(-top)]
set driven [dict create $option(-clock) clock]
foreach chain $expanded {
  regexp {^(\w+)} [lindex $chain 0] -> port
  dict set driven $port chain
}
dict for {port value} $option(-hold) {
  if {[dict exists $driven $port]} {
    fail "$port is held and also driven by the shift"
  }
  dict set driven $port $value
}
set declarations {}
set connections {}
set held {}
set port_names {}
foreach {name direction range} $ports {
  lappend port_names $name
  if {$direction eq "input"} {
    lappend declarations "  logic $range $name;"
    if {![dict exists $driven $name]} {
      lappend held "    $name = '0;"
    } elseif {[dict get $driven $name] ni {clock chain}} {
      lappend held "    $name = [dict get $driven $name];"
    } elseif {[dict get $driven $name] eq "chain"} {
      lappend held "    $name = '0;"
    }
  } else {
    lappend declarations "  wire $range $name;"
  }
  lappend connections "    .$name ($name)"
}
dict for {port value} $driven {
  if {$port ni $port_names} {
    fail "$option(-top) has no port $port"
  }
}

# Write the bench
set lengths {}
set inversions {}
set shifts {}
set compares {}
set stage_checks {}
set index 0
foreach chain $expanded {
  lassign $chain input output stages
  set length 0
  set inverted 0
  set number 0
  foreach stage $stages {
    lassign $stage path pin inverts latch master
    set inverted [expr {$inverted ^ $inverts}]
    if {!$latch} {
      lappend stage_checks "    check_stage($index, $length, 1'b$inverted, dut.$path.$pin, \"[string map {\\ \\\\} [string trim $path]]\", cycle);"
      incr length
    }
  }
  lappend lengths $length
  lappend inversions "1'b$inverted"
  lappend shifts "      $input = pattern\[$index\]\[cycle\];"
  lappend compares "      outputs\[$index\] = $output;"
  incr index
}
set chain_count [llength $expanded]
set chain_names [lmap chain $expanded {format {"%s to %s"} [lindex $chain 0] [lindex $chain 1]}]

set bench "// Scan shift bench of $option(-top), written by scripts/scan_shift.tcl
`timescale 1ns/1ps

module dm_scan_shift_tb;

  localparam int CHAINS = $chain_count;
  localparam int CYCLES = $cycles;
  localparam int PEEK_CYCLE = $peek_cycle;
  localparam int PEEKS = 32;
  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};
  localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};
  localparam string NAME \[CHAINS\] = '{[join $chain_names {, }]};

[join $declarations \n]

  $option(-top) dut (
[join $connections ,\n]
  );

  bit   pattern \[CHAINS\]\[CYCLES\];
  logic outputs \[CHAINS\];
  int   compared \[CHAINS\];
  int   mismatches \[CHAINS\];
  int   unknowns \[CHAINS\];
  int   stage_errors \[CHAINS\];
  int   failed_chains;

  // Compare one stage with the bit that entered its chain as many cycles ago as the stage's position
  task automatic check_stage(input int chain, input int stage, input bit inverted, input logic value, input string name,
                             input int cycle);
    logic expected;

    expected = pattern\[chain\]\[cycle - stage\] ^ inverted;
    if (value !== expected) begin
      stage_errors\[chain\]++;
      if (stage_errors\[chain\] <= 5) begin
        \$display(\"  chain %0d stage %0d (%s) holds %b after cycle %0d, expected %b\", chain, stage, name, value, cycle, expected);
      end
    end
  endtask

  task automatic check_stages(input int cycle);
[join $stage_checks \n]
  endtask

  initial begin
    int unsigned state;
    logic        expected;

    // Fill each chain's pattern from its own xorshift sequence
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern\[chain\]\[cycle\] = state\[7\];
      end
    end

    // Hold the test inputs
    $option(-clock) = 1'b0;
[join $held \n]
    \$display(\"Shifting %0d chains for %0d cycles\", CHAINS, CYCLES);

    // Shift on the rising edge and compare each output one cycle later, at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
[join $shifts \n]
      #5 $option(-clock) = 1'b1;
      #5 $option(-clock) = 1'b0;
[join $compares \n]
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH\[chain\] - 1) begin
          expected = pattern\[chain\]\[cycle - LENGTH\[chain\] + 1\] ^ INVERTED\[chain\];
          compared\[chain\]++;
          if (\$isunknown(outputs\[chain\])) begin
            unknowns\[chain\]++;
          end
          if (outputs\[chain\] !== expected) begin
            mismatches\[chain\]++;
            if (mismatches\[chain\] <= 5) begin
              \$display(\"  chain %0d output %b after cycle %0d, expected %b\", chain, outputs\[chain\], cycle, expected);
            end
          end
        end
      end
      if (cycle == PEEK_CYCLE) begin
        \$display(\"Checking every stage after cycles %0d to %0d and %0d\", PEEK_CYCLE, PEEK_CYCLE + PEEKS - 1, CYCLES - 1);
      end
      if ((cycle >= PEEK_CYCLE && cycle < PEEK_CYCLE + PEEKS) || cycle == CYCLES - 1) begin
        check_stages(cycle);
      end
      if (cycle % 256 == 255) begin
        \$display(\"Shifted %0d cycles\", cycle + 1);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches\[chain\] != 0 || stage_errors\[chain\] != 0 || compared\[chain\] < LENGTH\[chain\]) begin
        failed_chains++;
      end
      \$display(\"chain %0d (%s): %0d stages, %0s, %0d bits compared, %0d mismatches (%0d unknown), %0d stage errors: %s\",
               chain, NAME\[chain\], LENGTH\[chain\], INVERTED\[chain\] ? \"inverting\" : \"not inverting\", compared\[chain\],
               mismatches\[chain\], unknowns\[chain\], stage_errors\[chain\],
               (mismatches\[chain\] == 0 && stage_errors\[chain\] == 0 && compared\[chain\] >= LENGTH\[chain\]) ? \"PASS\" : \"FAIL\");
    end
    if (failed_chains == 0) begin
      \$display(\"SCAN SHIFT PASS\");
    end else begin
      \$display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed_chains, CHAINS);
    end
    \$finish;
  end

endmodule
"
write_text $work/scan_shift_tb.sv $bench
puts "Wrote $work/scan_shift_tb.sv: $chain_count chains, longest $longest stages, $cycles shift cycles"

# Write wrappers for the cell flavours that the kit does not model
set flavours [dict create]
foreach netlist $option(-netlists) {
  foreach flavour [regexp -all -inline {_ASAP7_75t_[A-Z]+\M} [read_text $netlist]] {
    dict set flavours [string range $flavour 11 end] 1
  }
}
set wrappers {}
foreach flavour [dict keys $flavours] {
  if {$flavour eq "R"} {
    continue
  }
  puts "Wrapping the R models as flavour $flavour"
  dict for {base ports} $cell_ports {
    set names [dict keys $ports]
    if {[llength $names] == 0} {
      lappend wrappers "module ${base}_ASAP7_75t_$flavour;" "endmodule"
      continue
    }
    lappend wrappers "module ${base}_ASAP7_75t_$flavour ([join $names {, }]);"
    dict for {name direction} $ports {
      lappend wrappers "  $direction $name;"
    }
    lappend wrappers "  ${base}_ASAP7_75t_R u_cell ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    lappend wrappers "endmodule"
  }
}
write_text $work/flavours.v "[join $wrappers \n]\n"

# List the files: bench, netlists and macro models as sources, cell models as libraries
write_text $work/sources.f "[join [concat $work/scan_shift_tb.sv $option(-netlists) $option(-sources)] \n]\n"
write_text $work/libraries.f "[join [concat $model_files $model_dir/empty.v $work/flavours.v] \n]\n"

# Run the simulation, with a time limit
puts "Simulating in $work"
set log $work/scan_shift.log
set command [concat [list timeout $option(-time_limit)] $::env(SIMULATE) \
  [list dm_scan_shift_tb $work/sources.f $work/libraries.f]]
set status 0
if {[catch {exec {*}$command |& tee $log >@ stdout} message options]} {
  set code [dict get $options -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code end] : -1}]
}
set output [read_text $log]
if {$status == 124} {
  fail "the simulation ran past $option(-time_limit) s"
}
if {$status != 0} {
  fail "the simulator exited with $status"
}
set lines [lmap line [split [string trim $output] \n] {string trim $line}]
if {[lsearch -exact $lines "SCAN SHIFT PASS"] < 0} {
  fail "the bench did not pass"
}
set passed [llength [lsearch -all -regexp $lines {^chain \d+ .*: PASS$}]]
if {$passed != $chain_count} {
  fail "$passed of $chain_count chains reported a pass"
}
puts "SCAN SHIFT PASS: $chain_count chains of $option(-top)"
