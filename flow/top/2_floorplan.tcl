# Top floorplan

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage_input
read_constraints

set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

# Map the test clock muxes to one arc a clock
source $::env(TOP_FLOW)/clock_mux.tcl
if {[replace_consensus_clock_muxes $block] != 2} {
  error "expected the core and register test clock muxes as consensus OA222 cells"
}

# Read the partition outline, which must be the one that the die is planned around
set partition_master [[ord::get_db] findMaster dm_partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
lassign $::env(PARTITION_DIE_AREA) -> -> planned_width planned_height
if {abs($partition_width - $planned_width) > 0.0005 || abs($partition_height - $planned_height) > 0.0005} {
  error [format "partition view is %.3f x %.3f um, the die is planned around %.3f x %.3f um" \
    $partition_width $partition_height $planned_width $planned_height]
}

# Take the die fixed at RTL freeze, on the placement site so the core fills it
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set site_height [microns [$site getHeight]]
set die_area $::env(DIE_AREA)
if {[llength $die_area] != 4 || [lindex $die_area 0] != 0 || [lindex $die_area 1] != 0} {
  error "DIE_AREA '$die_area' is not an outline from the origin"
}
lassign $die_area -> -> die_width die_height
foreach {length pitch name} [list $die_width $site_width "site width" $die_height $site_height "row height"] {
  set steps [expr {$length / $pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    error [format "die %.3f x %.3f um is off the %s of %.3f um" $die_width $die_height $name $pitch]
  }
}

# Give the spine what the partition columns leave of the die width
set spine_width [expr {$die_width - 2 * $partition_width}]
if {$spine_width < $::env(SPINE_WIDTH) - 1e-6} {
  error [format "die %.3f um wide leaves a spine of %.3f um, %.3f um planned" $die_width $spine_width $::env(SPINE_WIDTH)]
}

# Step the rows on the M4 pitch so the partition pins stay on the top's tracks
set track_pitch 0.048
set planned_channel $::env(CHANNEL)
set row_pitch [expr {ceil(($partition_height + $planned_channel) / $track_pitch) * $track_pitch}]
set channel [expr {$row_pitch - $partition_height}]

# Keep the partitions' supply pins, which overhang their outline by a few nanometres, inside the die
set edge_margin [expr {5 * $track_pitch}]
set stack_height [expr {3 * $row_pitch + $partition_height + 2 * $edge_margin}]
if {$stack_height > $die_height + 1e-6} {
  error [format "four partition rows need %.3f um, the die is %.3f um high" $stack_height $die_height]
}
puts [format "partition %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $channel $spine_width $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the PLL at the centre with a halo
set pll [$block findInst u_pll]
set pll_width [microns [[$pll getMaster] getWidth]]
set pll_height [microns [[$pll getMaster] getHeight]]
set pll_x [expr {round(($die_width - $pll_width) / 2 / $track_pitch) * $track_pitch}]
set pll_y [expr {round(($die_height - $pll_height) / 2 / $track_pitch) * $track_pitch}]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM
set halo $::env(PLL_HALO)
set halo_box [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] \
  [expr {$pll_x + $pll_width + $halo}] [expr {$pll_y + $pll_height + $halo}]]
create_blockage -region $halo_box

# Cut the rows around the PLL and its halo before the partitions are placed
cut_rows -halo_width_x $halo -halo_width_y $halo
puts [format "u_pll at (%.3f %.3f), halo (%.3f %.3f) to (%.3f %.3f)" $pll_x $pll_y {*}$halo_box]

# Place the partitions as mirrored pairs
set spine_west $partition_width
set spine_east [expr {$partition_width + $spine_width}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$edge_margin + (3 - $row) * $row_pitch}]
  place_macro -macro_name u_partition[expr {2 * $row}] -location [list 0 $y] -orientation MY -exact
  place_macro -macro_name u_partition[expr {2 * $row + 1}] -location [list $spine_east $y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dm_partition"} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-14s %-3s at (%8.3f %8.3f) to (%8.3f %8.3f)" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# Keep rows in the spine only
cut_rows -halo_width_x 0 -halo_width_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [dbu $spine_west] || [$box xMax] > [dbu $spine_east]} {
    odb::dbRow_destroy $row
  }
}
puts "rows kept in the spine: [llength [$block getRows]]"

# Report the channels between partition rows, and fail on one wider than 10 um
for {set row 0} {$row < 3} {incr row} {
  set upper [[$block findInst u_partition[expr {2 * $row}]] getBBox]
  set lower [[$block findInst u_partition[expr {2 * $row + 2}]] getBBox]
  set width [microns [expr {[$upper yMin] - [$lower yMax]}]]
  puts [format "channel %d-%d: %.3f um" $row [expr {$row + 1}] $width]
  if {$width > 10.0} {
    error "channel $row-[expr {$row + 1}] is wider than 10 um"
  }
}

# Make a placement region from a box in microns and put instances in its group
proc make_region {name box insts} {
  global block
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-8s %5d instances in (%.3f %.3f) to (%.3f %.3f)" $name [llength $insts] {*}$box]
}

# Return the register that drives a net, through inverters and buffers, or nothing
#   The kit's flip-flops have only QN, so a register output usually comes through an inverter.
proc driving_register {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register_master $master]} { return $inst }
    if {![regexp {^(INV|BUF)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Find the relay registers beside each partition's block and table pins
#   A relay is a register that drives an input pin of the partition straight.
set grouped [dict create]
set relays [dict create]
for {set index 0} {$index < 8} {incr index} {
  set found {}
  foreach iterm [[$block findInst u_partition$index] getITerms] {
    if {![regexp {^(blk_|tbl_|rst_core_n)} [[$iterm getMTerm] getName]]} continue
    set inst [driving_register [$iterm getNet]]
    if {$inst ne "" && ![dict exists $grouped $inst]} {
      dict set grouped $inst relay$index
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no relay register drives the block or table pins of u_partition$index"
  }
  dict set relays $index $found
}

# Add each partition's in-flight and drain counters to its relays
#   They count that partition's blocks, table writes and results, and enable its root clock gate,
#   so beside the partition they read its result pin over a short wire. The flattened bit index
#   gives the partition, at an equal share of the bits each. Names keep the netlist's escaped
#   brackets.
foreach counter {u_dispatch.in_flight u_dispatch.drain} {
  set prefix "$counter\\\["
  set bits {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string equal -length [string length $prefix] $prefix $name]} {
      lappend bits [list [scan [string range $name [string length $prefix] end] %d] $inst]
    }
  }
  if {[llength $bits] == 0 || [llength $bits] % 8} {
    error "found [llength $bits] registers of $counter, not an equal share for each partition"
  }
  set width [expr {[llength $bits] / 8}]
  foreach entry $bits {
    lassign $entry bit inst
    set index [expr {$bit / $width}]
    dict set grouped $inst relay$index
    dict lappend relays $index $inst
  }
}

# Place the relays in a strip of the spine beside each partition's block and table pins
#   The strips beside the PLL halo set their width. Rows stop short of the partitions' pin edges
#   by the row halo, which keeps the pins free for the router.
set row_halo $::env(ROW_HALO)
set relay_width [expr {[lindex $halo_box 0] - $spine_west - $row_halo}]
for {set index 0} {$index < 8} {incr index} {
  set y1 $die_height
  set y2 0.0
  foreach iterm [[$block findInst u_partition$index] getITerms] {
    if {![regexp {^(blk_|tbl_)} [[$iterm getMTerm] getName]]} continue
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      set y1 [expr {min($y1, [microns [$rect yMin]])}]
      set y2 [expr {max($y2, [microns [$rect yMax]])}]
    }
  }
  if {$index % 2 == 0} {
    set x1 [expr {$spine_west + $row_halo}]
  } else {
    set x1 [expr {$spine_east - $row_halo - $relay_width}]
  }
  make_region relay$index [list $x1 $y1 [expr {$x1 + $relay_width}] $y2] [dict get $relays $index]
  set lowest_relay [expr {$index == 0 ? $y1 : min($lowest_relay, $y1)}]
}

# Find the result queue registers, which sit at the south end beside the packer
#   A queue register reads a result pin of a partition, straight or through inverters and buffers.
proc reading_registers {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[is_register_master $master]} {
          lappend found $inst
        } elseif {[regexp {^(INV|BUF)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}
set queue {}
for {set index 0} {$index < 8} {incr index} {
  foreach iterm [[$block findInst u_partition$index] getITerms] {
    if {![string match res_* [[$iterm getMTerm] getName]]} continue
    foreach inst [reading_registers [$iterm getNet]] {
      if {![dict exists $grouped $inst]} {
        dict set grouped $inst south
        lappend queue $inst
      }
    }
  }
}

# Find the clock cells from the partitions' clock pins back to the PLL
#   The walk follows a clock gate's CLK pin only, and every input of a mux or buffer, so it
#   collects the root gates and the test clock mux but none of the enable logic.
set clock_cells {}
set frontier {}
for {set index 0} {$index < 8} {incr index} {
  lappend frontier [[[$block findInst u_partition$index] findITerm clk_core] getNet]
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_register_master $master] || [dict exists $grouped $inst]} continue
  dict set grouped $inst clock
  lappend clock_cells $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend frontier [$iterm getNet]
  }
}
if {[llength $clock_cells] < 8} {
  error "found [llength $clock_cells] clock cells between the PLL and the partitions, expected a root gate for each"
}

# Collect the spine's units by instance name
#   The rest of the clock and reset unit and the PLL control registers, which drive the PLL's
#   pins, join the clock cells.
set unit_patterns {
  north {u_input_capture.* u_dispatch.* u_reg_port.* u_table_fifo.*}
  loader {u_table_loader.*}
  south {gen_queue*.u_result_queue.* u_merge_packer.*}
  clock {u_clock_reset.* u_pll_control.*}
}
set members [dict create north {} loader {} south $queue clock $clock_cells]
dict for {name patterns} $unit_patterns {
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        incr matched
        if {![dict exists $grouped $inst]} {
          dict set grouped $inst $name
          dict lappend members $name $inst
        }
      }
    }
    if {$matched == 0} {
      error "no instance matches $pattern"
    }
  }
}

# Place the units by region
#   Capture, dispatch and register port at the north edge between the relay strips, queues, packer
#   and output at the south edge. The clock cells take a band just south of the PLL halo. The
#   table loader, which broadcasts to the relays of all eight partitions, takes a band just north
#   of it, halfway between the farthest relays.
set unit_depth $::env(UNIT_DEPTH)
set unit_west [expr {$spine_west + $row_halo + $relay_width}]
set unit_east [expr {$spine_east - $row_halo - $relay_width}]
make_region north [list $unit_west [expr {$die_height - $unit_depth}] $unit_east $die_height] [dict get $members north]

# Give the south units the spine's whole width below the lowest relay strip
#   The result buses of the bottom partitions enter there from both sides, so the queues take the
#   lanes that the strips leave free below them.
if {$lowest_relay >= $unit_depth} {
  make_region south [list [expr {$spine_west + $row_halo}] 0 [expr {$spine_east - $row_halo}] $unit_depth] [dict get $members south]
} else {
  make_region south [list $unit_west 0 $unit_east $unit_depth] [dict get $members south]
}
set band_depth $::env(BAND_DEPTH)
lassign $halo_box halo_x1 halo_y1 halo_x2 halo_y2
make_region loader [list $halo_x1 $halo_y2 $halo_x2 [expr {$halo_y2 + $band_depth}]] [dict get $members loader]
make_region clock [list $halo_x1 [expr {$halo_y1 - $band_depth}] $halo_x2 $halo_y1] [dict get $members clock]

# Let the logic between a region's registers join it
#   Synthesis leaves the logic without its unit's name, and a region keeps out every cell that is not
#   its member, so the logic of a unit was pushed out round its region. A cell joins the one region
#   whose members it connects to. Nets of more than 32 pins (clocks, resets, enables) are not followed.
for {set pass 0} {$pass < 4} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL" && $group ni $found} {
          lappend found $group
        }
      }
    }
    if {[llength $found] == 1} {
      [lindex $found 0] addInst $inst
      incr joined
    }
  }
  puts "pass $pass: $joined cells joined a region"
  if {$joined == 0} break
}
foreach group [$block getGroups] {
  puts [format "region %-8s %5d instances" [$group getName] [llength [$group getInsts]]]
}

# Insert taps, the rows cut back from the partitions by the row halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Set the routing layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

save_stage 2_floorplan
