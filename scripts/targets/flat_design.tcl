# Flat design of both levels with extracted parasitics

# Check every input before the long reads
set corner [setting CORNER]
set mode [setting MODE]
foreach name {LIB_FILES PARTITION_NETLIST TOP_NETLIST TOP_SPEF PARTITION_SPEF SDC_FILE} {
  input_files $name
}

# Read the corner's Liberty, the macros' views last
puts "Reading the $corner Liberty"
foreach lib [input_files LIB_FILES] {
  read_liberty $lib
}

# Read both netlists and link the top, every partition copy to the partition's netlist
set top [setting TOP]
set partition [setting PARTITION]
foreach netlist [concat [input_files PARTITION_NETLIST] [input_files TOP_NETLIST]] {
  puts "Reading $netlist"
  read_verilog $netlist
}
if {![link_design $top]} {
  stop "$top does not link"
}
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {[llength $copies] != [setting PARTITION_COUNT]} {
  stop "[llength $copies] instances of $partition, [setting PARTITION_COUNT] planned"
}
foreach copy $copies {
  if {![get_property [get_cells $copy] is_hierarchical]} {
    stop "$copy is linked to a leaf cell, not to the partition's netlist"
  }
}
puts "Linked $top with [llength $copies] copies of $partition"

# Annotate the top's wires, then each copy's from the partition's extraction
set parasitics [input_files TOP_SPEF]
puts "Reading $parasitics"
read_spef $parasitics
set parasitics [input_files PARTITION_SPEF]
foreach copy $copies {
  puts "Reading $parasitics for $copy"
  read_spef -path $copy $parasitics
}

# Read the mode's constraints as after the clock tree, with propagated clocks
set ::clock_tree_built 1
set constraints [input_files SDC_FILE]
puts "Reading $constraints (mode $mode)"
read_sdc $constraints
set_propagated_clock [all_clocks]

# Time the registers behind clock gates whose test enable the mode holds at 1
#   The timer passes no clock edge through a gate whose enable is constant 1, which would leave
#   every register behind it untimed. A gate held open passes the clock unchanged, so its test
#   enable is set to 0 here and the functional enable, which is not constant, lets the edges pass.
set held_open 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if {[llength $enable] != 1} {
    stop "clock gate [get_full_name $cell] has no test enable pin SE"
  }
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
    incr held_open
  }
}
puts "Clock gates with the test enable held at 1: $held_open"

# Stop where a driver with loads has no parasitics
#   Unused macro outputs drive no net and stay unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
  unannotated listed partial]} {
  stop "report_parasitic_annotation printed no count of unannotated drivers"
}
set loaded {}
foreach name [split [string trim $listed] "\n"] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "report_parasitic_annotation listed '$name', which names no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded [string trim $name]
  }
}
puts "Unannotated drivers: $unannotated, [llength $loaded] of them with loads, $partial partially annotated"
if {[llength $loaded] || $partial} {
  stop "drivers without parasitics: [lrange $loaded 0 4]"
}
