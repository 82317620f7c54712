# Flat timing of the top's boundary ports

set here [file dirname [info script]]
source $here/../targets/common.tcl
set table [setting TABLE_FILE]
source $here/../targets/flat_design.tcl
source [input_files PORT_ARCS]

# Measure every FEC, client and register port, and the forwarded clocks
#   In mode shift the tester drives and strobes every port on the scan clock, the scan pins too.
set groups [dict create \
  func {fec_* clk_core clk_core dm_* clk_core clk_core reg_* clk_reg clk_reg} \
  shift {fec_* scan_clk scan_clk dm_* scan_clk scan_clk reg_* scan_clk scan_clk scan_in* scan_clk scan_clk
    scan_out* scan_clk scan_clk}]
if {![dict exists $groups $mode]} {
  stop "no port groups for mode $mode"
}
set rows {}
foreach {pattern clock reference} [dict get $groups $mode] {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    stop "no port matches $pattern"
  }
  foreach port $ports {
    set found [port_arcs [get_full_name $port] $clock $reference]
    if {[llength $found] != 2} {
      stop "[get_full_name $port] has [llength $found] of its two checks against $clock"
    }
    lappend rows {*}$found
  }
}
set source [dict get {func clk_core shift scan_clk} $mode]
foreach name {clk_fec clk_dm} {
  lassign [clock_pin_arrival $name] early late
  lappend rows [list $name delay_max $source $late] [list $name delay_min $source $early]
}

# Write the table
set handle [open $table w]
puts $handle "port,check,reference,ps"
foreach row $rows {
  puts $handle [format "%s,%s,%s,%.2f" {*}$row]
}
close $handle
puts "Wrote $table with [llength $rows] figures ($mode $corner)"
