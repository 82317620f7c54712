# Gated registers as enabled registers

# The clock gate's latch holds enable from the low phase through the rising edge, so a register on
# its gated clock loads exactly when a register of the root clock with that enable would. Rewriting
# the registers this way leaves one clock, which the single-step proof engines need.
proc selected {pattern} {
  yosys tee -q -o selected.lst select -list {*}$pattern
  set file [open selected.lst]
  set names [string trim [read $file]]
  close $file
  file delete selected.lst
  set objects {}
  foreach name [split $names "\n"] {
    if {$name ne ""} {
      lappend objects [lindex [split $name /] end]
    }
  }
  return $objects
}

set top [lindex $argv 0]
set root_clock [lindex $argv 1]
yosys cd $top
yosys dffunmap
yosys opt_clean

set gates [selected {w:*.u_icg.enable}]
if {[llength $gates] == 0} {
  error "no clock gate found"
}

foreach gate $gates {
  set prefix [string range $gate 0 end-[string length ".enable"]]
  set registers [selected "w:$prefix.GCLK %a %co:+\[CLK\] t:\$dff %i"]
  puts "clock gate $prefix: [llength $registers] registers"
  foreach register $registers {
    yosys chtype -set \$dffe $register
    yosys setparam -set EN_POLARITY 1 $register
    yosys connect -port $register EN $prefix.enable
    yosys connect -port $register CLK $root_clock
  }
}

# Check that no register is left on a gated clock and no latch is left at all
set left [selected {w:*.u_icg.GCLK %a %co:+[CLK] t:$dff t:$dffe %u %i}]
if {[llength $left] != 0} {
  error "registers left on a gated clock: $left"
}
yosys opt_clean
set latches [selected {t:$dlatch}]
if {[llength $latches] != 0} {
  error "latches left: $latches"
}
yosys cd ..
