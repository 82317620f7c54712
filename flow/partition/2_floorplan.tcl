# Partition floorplan

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage_input
read_constraints

# Read the site
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the cell area with each flip-flop at its scan twin's size, and the macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.1f um2 with scan flip-flops, macro area %.1f um2, %d macros" $cell_area $macro_area [llength $macros]]

# Take the outline fixed at RTL freeze
#   The top's floorplan is planned around this outline, so it is never snapped: an outline off the
#   site grid or the rows stops the stage.
set die_area $::env(DIE_AREA)
if {[llength $die_area] != 4 || [lindex $die_area 0] != 0 || [lindex $die_area 1] != 0} {
  error "DIE_AREA '$die_area' is not an outline from the origin"
}
lassign $die_area -> -> width height
foreach {length pitch name} [list $width $site_width "site width" $height $row_height "row height"] {
  set steps [expr {$length / $pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    error [format "outline %.3f x %.3f um is off the %s of %.3f um" $width $height $name $pitch]
  }
}
puts [format "Outline %.3f x %.3f um, %d sites by %d rows" $width $height \
  [expr {round($width / $site_width)}] [expr {round($height / $row_height)}]]

# Make the rows and tracks, the core filling the die
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Find the macros by master
proc macros_of {macros master_name} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set banks [macros_of $macros fakeram_256x128]
set class_map [macros_of $macros fakeram7_64x256]
set class_table [macros_of $macros fakeram_256x64]
if {[llength $banks] != 4 || [llength $class_map] != 1 || [llength $class_table] != 1} {
  error "expected 4 count banks, 1 class map and 1 class table, found [llength $banks], [llength $class_map], [llength $class_table]"
}

# Snap a coordinate to the site grid, down or up
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Plan the columns from west to east
#   From the pins eastward come the front end, the class map over the class table, banks 0 and 1
#   (MY), the engine column and banks 2 and 3 (R0). Rows keep a halo from every macro, and the
#   channel between an outer and an inner bank keeps rows of at least 15 um, because shorter rows
#   beside a macro get no tap. The front end takes 40 % of the remaining width and the engine
#   column the rest, since the engines and the rotation hold most of the logic.
set halo $::env(MACRO_HALO)
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set map_master [[lindex $class_map 0] getMaster]
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]
set channel [expr {15.0 + 2 * $halo}]
set fixed_width [expr {$map_width + 2 * $halo + 4 * $bank_width + 2 * $channel}]
set free_width [expr {$width - $fixed_width}]
# Stop where the engine column would be too narrow for its logic
if {$free_width < 30.0} {
  error [format "outline %.1f um wide leaves %.1f um for the front end and the engine column" $width $free_width]
}
set front_width [snap [expr {0.4 * $free_width}] $site_width]
set map_x $front_width
set bank0_x [snap_up [expr {$map_x + $map_width + 2 * $halo}] $site_width]
set bank1_x [snap_up [expr {$bank0_x + $bank_width + $channel}] $site_width]
set bank3_x [snap [expr {$width - $bank_width}] $site_width]
set bank2_x [snap [expr {$bank3_x - $channel - $bank_width}] $site_width]
set engine_width [expr {$bank2_x - $bank1_x - $bank_width}]
puts [format "Front end %.2f um, engine column %.2f um, channels %.2f um" $front_width $engine_width $channel]

# Place the macros, banks centred on the height, class map at the north edge, class table at the south
# Snap the macros to 8 rows (2.16 um), which is also 45 tracks of M4, because the router reaches
# their M4 pins only where a track runs through them
set macro_grid [expr {8 * $row_height}]
set bank_y [snap [expr {($height - $bank_height) / 2}] $macro_grid]
set placements [list \
  [lindex $banks 0] $bank0_x $bank_y MY \
  [lindex $banks 1] $bank1_x $bank_y MY \
  [lindex $banks 2] $bank2_x $bank_y R0 \
  [lindex $banks 3] $bank3_x $bank_y R0 \
  [lindex $class_map 0] $map_x [snap [expr {$height - $map_height}] $macro_grid] R0 \
  [lindex $class_table 0] $map_x 0.0 R0]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Cut the rows round the macros and place the taps
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Keep signals below M7, which carries the supply pins
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Place the pins on the west edge by group
#   blocks and table writes toward the north end, the clock in the middle, results toward the south end
set_io_pin_constraint -pin_names [get_ports {blk_* tbl_* rst_core_n}] -region left:[expr {0.56 * $height}]-[expr {$height - 2}]
set_io_pin_constraint -pin_names [get_ports clk_core] -region left:[expr {0.48 * $height}]-[expr {0.52 * $height}]
set_io_pin_constraint -pin_names [get_ports {res_*}] -region left:2-[expr {0.44 * $height}]
set_io_pin_constraint -pin_names [get_ports {test_mode scan_*}] -region left:*
place_pins -hor_layers $::env(PIN_LAYER) -ver_layers M5 \
  -exclude top:* -exclude bottom:* -exclude right:* \
  -corner_avoidance 1

# Report the utilization that the netlist gives in the outline, and stop outside the band
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_area_placed 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area_placed [expr {$tap_area_placed + $tap_area}]
  }
}
set core_area [expr {$width * $height}]
set utilization [expr {100 * ($cell_area + $tap_area_placed + $macro_area) / $core_area}]
set low $::env(UTILIZATION_LOW)
set high $::env(UTILIZATION_HIGH)
puts [format "Utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f um2, core %.1f um2), band %s%% to %s%%" \
  $utilization $cell_area $tap_area_placed $macro_area $core_area $low $high]
if {$utilization < $low || $utilization > $high} {
  error [format "utilization %.2f%% in the fixed outline lies outside the band of %s%% to %s%%" $utilization $low $high]
}

save_stage 2_floorplan
