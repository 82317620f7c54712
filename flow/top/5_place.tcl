# Top placement

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(TOP_FLOW)/constraints.tcl
source $::env(TOP_FLOW)/scan_chains.tcl
source $::env(FLOW_COMMON)/spares.tcl
open_stage_input
read_constraints
set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# Place timing driven
#   The spine is sparse, so the target density only bounds how tightly a unit packs in its region.
set density $::env(PLACE_DENSITY)
global_placement -density $density -timing_driven

# Place a spare group at each control unit and at the output registers, then cover the free rows
#   Units closer together than SPARE_UNIT_MERGE share a group. The spine's rows are covered by a
#   staggered lattice, the positions that it misses beside the PLL halo by the best of a candidate grid,
#   and a lattice group that others make needless is dropped; the lattice's phase along the spine that
#   keeps fewest groups is taken. Every group's scan flip-flops hang on the core clock ahead of the
#   spine's gates.
set pll_box [[$block findInst u_pll] getBBox]
set halo $::env(PLL_HALO)
set keepout [list [expr {[microns [$pll_box xMin]] - $halo}] [expr {[microns [$pll_box yMin]] - $halo}] \
  [expr {[microns [$pll_box xMax]] + $halo}] [expr {[microns [$pll_box yMax]] + $halo}]]
set points [spare_sample_points $block $::env(SPARE_STEP) $::env(ROW_HALO) [list $keepout]]
set units {{^u_reg_port\.} {^u_table_loader\.} {^u_input_capture\.} {^u_merge_packer\.}
  {^gen_queue\\?\[[01]\\?\]\.} {^gen_queue\\?\[[23]\\?\]\.} {^gen_queue\\?\[[45]\\?\]\.}
  {^gen_queue\\?\[[67]\\?\]\.}}
set places [lmap pattern $units {spare_centroid $block $pattern}]
lappend places [spare_port_drivers_centroid $block dm_*]
set unit_centres {}
foreach place $places {
  set near 0
  foreach centre $unit_centres {
    if {abs([lindex $centre 0] - [lindex $place 0]) + abs([lindex $centre 1] - [lindex $place 1]) < $::env(SPARE_UNIT_MERGE)} {
      set near 1
    }
  }
  if {!$near} {
    lappend unit_centres [spare_snap $points $place]
  }
}
set radius $::env(SPARE_RADIUS)
set centres {}
foreach phase {0.0 0.2 0.4 0.6 0.8} {
  set lattice [spare_lattice $points $radius $phase]
  set filled [spare_cover $points $radius $::env(SPARE_PITCH) [concat $unit_centres $lattice]]
  set trial [spare_prune $points $radius $unit_centres [concat $lattice $filled]]
  puts "  phase $phase: [llength $lattice] on the lattice, [llength $filled] to fill, [llength $trial] kept"
  if {$centres eq "" || [llength $trial] < [llength $centres]} {
    set centres $trial
  }
}
set rows [spare_rows $block]
array set used {}
spare_used_sites $block $rows $::env(ROW_HALO) [list $keepout] used
set core_clock [spare_unit_clock $block u_merge_packer.*]
set enable_net [[$block findBTerm scan_en] getNet]
set mix [spare_mix $::env(SPARE_GROUP)]
foreach centre $unit_centres number [lsearch -all $unit_centres *] {
  set cells [spare_create_group $block [format c%02d $number] $mix $core_clock $enable_net]
  spare_place_group $block $cells $centre $rows used
}
foreach centre $centres number [lsearch -all $centres *] {
  set cells [spare_create_group $block [format g%02d $number] $mix $core_clock $enable_net]
  spare_place_group $block $cells $centre $rows used
}

# Add groups where a fine sample of the rows lies beyond the coverage from the placed groups' centroids
set fine [spare_sample_points $block $::env(SPARE_FINE_STEP) $::env(ROW_HALO) [list $keepout]]
set added [spare_fill_placed $block $fine $::env(SPARE_FINE_RADIUS) $mix $core_clock $enable_net $rows used]
puts "Placed [llength $unit_centres] spare groups at the control units, [llength $centres] over the rows and $added more on the fine samples"

# Place spare flip-flops of each clock and kind beside the registers they serve
#   A metal change cannot move a register to another tree, so the register port, the PLL control, the
#   realignment handshake and every synchronizer get spares of their own clock and kind: scan flip-flops
#   of clk_reg, plain ones of clk_ref and plain ones of the synchronizers' cell on the receiving clock.
set served [spare_served_registers $block $::env(SPARE_SERVED)]
set flop_centres [spare_flop_centres $block $served $::env(SPARE_FLOP_RADIUS)]
foreach centre $flop_centres number [lsearch -all $flop_centres *] {
  lassign $centre x y name root kind
  if {$kind eq "scan"} {
    set flop_mix [list [list SDFHx1_ASAP7_75t_$::env(SPARE_THRESHOLD) sdff 2]]
  } else {
    set token [expr {[string match *u_sync* $name] ? "sync" : "dff"}]
    set flop_mix [list [list $::env(SPARE_SYNC_CELL) $token 2]]
  }
  set cells [spare_create_group $block [format f%02d $number] $flop_mix $root $enable_net 0]
  spare_place_group $block $cells [spare_snap $points [list $x $y]] $rows used
  puts [format "  spare flip-flops f%02d: %s on %s beside %s" $number $kind [$root getName] $name]
}
puts "Placed [llength $flop_centres] spare flip-flop groups for [llength $served] served registers, [spare_protect $block] spare cells kept from repair"
spare_report_area $block

# Keep the identification's tie pairs
spare_keep_ties $block {^u_reg_port\.gen_id} 32

# Stitch the chains through the spine and the partitions by location
set chains [stitch_top_chains $block $::env(SCAN_CHAINS) $::env(PARTITION_CHAINS_PER_CHAIN) $::env(SCAN_BAND)]
write_scan_chains $chains $::env(RESULTS_DIR)/5_place_scan_chains.txt

# Buffer the ports, so that each port meets one cell at the edge
#   Repair buffers only the ports that break a limit, and sign-off wants a buffer at every port that
#   switches.
buffer_ports

# Repair slew, capacitance and fanout, scan enable included
estimate_parasitics -placement
repair_design -case_ports
report_design_area

# Repair setup on the long spine wires
repair_timing -setup
report_design_area

# Drop the regions before legalizing
#   They guide global placement only. The legalizer takes every region as a fence against all
#   other cells, and it would push a unit's unnamed logic and the repair buffers out of it, up to
#   250 um from where global placement and repair put them.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the repair buffers to the supply nets, and fail on a supply pin left open
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_power_grid -net VDD_PLL -dont_require_terminals

# Fail on a cell in the PLL halo
set halo $::env(PLL_HALO)
set pll_box [[$block findInst u_pll] getBBox]
set halo_x1 [expr {[microns [$pll_box xMin]] - $halo}]
set halo_y1 [expr {[microns [$pll_box yMin]] - $halo}]
set halo_x2 [expr {[microns [$pll_box xMax]] + $halo}]
set halo_y2 [expr {[microns [$pll_box yMax]] + $halo}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box xMax]] > $halo_x1 && [microns [$box xMin]] < $halo_x2 &&
      [microns [$box yMax]] > $halo_y1 && [microns [$box yMin]] < $halo_y2} {
    puts "Error: [$inst getName] lies in the PLL halo"
    incr intruders
  }
}
puts [format "PLL halo (%.3f %.3f) to (%.3f %.3f): %d cells" $halo_x1 $halo_y1 $halo_x2 $halo_y2 $intruders]
if {$intruders} {
  error "$intruders cells lie in the PLL halo"
}

# Report the channels between partition rows
for {set row 0} {$row < 3} {incr row} {
  set upper [[$block findInst u_partition[expr {2 * $row}]] getBBox]
  set lower [[$block findInst u_partition[expr {2 * $row + 2}]] getBBox]
  set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
  puts [format "channel %d-%d: %.3f um" $row [expr {$row + 1}] $channel]
  if {$channel > 10.0} {
    error "channel $row-[expr {$row + 1}] is wider than 10 um"
  }
}

# Report the placed figures
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "Placed %d cells (%.1f um2), %d taps (%.1f um2), macros %.1f um2, utilization %.2f%% of %.1f um2" \
  $cells $cell_area $taps $tap_area $macro_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(RESULTS_DIR)/5_place_paths.rpt
report_checks -path_delay max -group_path_count 3

# Fail on endpoints and ports without a clock or constraint
check_constraints $::env(RESULTS_DIR)/5_place_constraints.rpt

spare_write_list $block $::env(RESULTS_DIR)/5_place_spares.csv
save_stage 5_place
