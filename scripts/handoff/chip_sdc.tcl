# Constraints of a mode for the chip's timing run

source $::env(FLOW_COMMON)/setup.tcl
open_stage_input

# Read the mode's constraints on the routed layout, as the sign-off did
set ::clock_tree_built 1
set constraints $::env(SDC_FILE)
read_sdc $constraints
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Fix each mean clock arrival to the register pin that the sign-off helper chose
#   The chip's timing run has no such helper, so every budget names its reference pin.
set handle [open $constraints]
set lines [split [read $handle] \n]
close $handle
set output [list "# [file tail $constraints] with the budgets' reference pins fixed from the routed layout"]
set fixed 0
foreach line $lines {
  if {[regexp {^source \S*sdc\.tcl$} $line]} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "no reference pin for $clock: $words"
    }
    set pin [get_full_name [lindex $words 3]]
    puts "$clock: mean arrival at $pin"
    set line "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    incr fixed
  }
  lappend output $line
}
if {$fixed == 0} {
  error "no at_mean_arrival line in $constraints"
}
set handle [open $::env(OUTPUT_FILE) w]
puts -nonewline $handle [join $output \n]
close $handle
puts "Wrote $::env(OUTPUT_FILE) with $fixed reference pins"
