# Partition utilization

source [file join [file dirname [info script]] common.tcl]
set block [read_layout {TECH_LEF SC_LEF MACRO_LEFS} DEF_FILE]
set low [setting UTILIZATION_LOW]
set high [setting UTILIZATION_HIGH]
puts "Measuring [$block getName]"

# Add up cells, taps and macros, fillers and decaps aside
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set counts [dict create cells 0 taps 0 macros 0 fillers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fillers
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
    dict incr counts taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
  }
}
if {[dict get $counts cells] == 0 || [dict get $counts macros] == 0} {
  stop "no cells or no macros in the layout"
}

# Divide by the core, which the rows span
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
  stop "the layout has no core rows"
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "Core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "Cells %.1f um2 (%d), taps %.1f um2 (%d), macros %.1f um2 (%d), %d fillers and decaps left out" \
  $cell_area [dict get $counts cells] $tap_area [dict get $counts taps] $macro_area [dict get $counts macros] \
  [dict get $counts fillers]]
puts [format "FIGURE partition_utilization_pct %.2f" $utilization]
judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.2f%% against the target 53%%, accepted from %s%% to %s%%" $utilization $low $high]
finish UTILIZATION
