# Top outline, channels, PLL keep-out and PLL supply

source [file join [file dirname [info script]] common.tcl]
set block [read_layout {TECH_LEF SC_LEF BLOCK_LEFS} DEF_FILE]
set dbu [$block getDbUnitsPerMicron]
puts "Measuring [$block getName]"

# Return whether two boxes share area, or with touching set also an edge or a corner
proc overlap {a b {touching 0}} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$touching} {
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
  }
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc box_microns {box} {
  return [join [lmap value $box {format %.3f [microns $value]}] " "]
}

# Partition boxes, in columns from the west
set limit [setting CHANNEL_LIMIT]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [setting PARTITION_MASTER]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != [setting PARTITION_COUNT]} {
  stop "[llength $partitions] instances of [setting PARTITION_MASTER], [setting PARTITION_COUNT] planned"
}
set die [box_of [$block getDieArea]]
set columns [dict create]
foreach inst $partitions {
  set box [box_of [$inst getBBox]]
  dict lappend columns [lindex $box 0] [list [lindex $box 1] [$inst getName] $box]
}
if {[dict size $columns] != 2} {
  stop "the partitions stand in [dict size $columns] columns, not two beside the spine"
}
lassign [lsort -integer [dict keys $columns]] west_x east_x

# Read the documented die and partition outline
#   Each is the one row of a table in the floorplan document that starts with its name and ends
#   with its value. A row that is missing, doubled or not in that form stops the check.
set doc_file [input_files FLOORPLAN_DOC]
set handle [open $doc_file]
set doc_text [read $handle]
close $handle
proc documented {name} {
  set rows [regexp -all -inline -line "^$name\\s.*$" $::doc_text]
  set value {([0-9.]+) x ([0-9.]+) um}
  if {[llength $rows] != 1 || ![regexp "^$name\\s{2,}.*\\s$value\\s*$" [lindex $rows 0] -> width height]} {
    stop "[llength $rows] rows '$name' in $::doc_file, expected one ending with its value"
  }
  puts "Documented $name $width x $height um"
  return [list [expr {round($width * $::dbu)}] [expr {round($height * $::dbu)}]]
}

# Die and partition outlines against the document
lassign [documented "top die"] die_width die_height
lassign $die x1 y1 x2 y2
judge outline/die [expr {$x1 == 0 && $y1 == 0 && $x2 == $die_width && $y2 == $die_height}] \
  "die [box_microns $die], documented 0 0 [box_microns [list $die_width $die_height]]"
puts [format "FIGURE top_die_area_um2 %.1f" [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]]
lassign [documented "partition outline"] partition_width partition_height
foreach inst $partitions {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  judge outline/[$inst getName] [expr {$x2 - $x1 == $partition_width && $y2 - $y1 == $partition_height}] \
    [format "%.3f x %.3f um" [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]]]
}

# Measure the channels between the rows of each column
set widest 0.0
foreach x [list $west_x $east_x] side {west east} {
  set stack [lsort -integer -index 0 [dict get $columns $x]]
  for {set index 1} {$index < [llength $stack]} {incr index} {
    lassign [lindex $stack [expr {$index - 1}]] -> lower lower_box
    lassign [lindex $stack $index] -> upper upper_box
    set gap [microns [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}]]
    set widest [expr {max($widest, $gap)}]
    puts [format "FIGURE channel_um %.3f %s column, %s to %s" $gap $side $lower $upper]
    judge channel/$lower/$upper [expr {$gap >= 0 && $gap <= $limit}] \
      [format "%.3f um between %s and %s, at most %s um" $gap $lower $upper $limit]
  }
}

# Measure the channel between each partition and the spine's rows beside it
#   The spine's own area is its rows, so the channel is the gap from the partition's spine edge to
#   the nearest row that faces it.
set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
foreach inst $partitions {
  set box [box_of [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set west [expr {$x1 == $west_x}]
  set nearest ""
  foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2
    if {$ry2 <= $y1 || $ry1 >= $y2} continue
    set gap [expr {$west ? $rx1 - $x2 : $x1 - $rx2}]
    if {$gap < 0 && [overlap $row $box]} {
      judge rows/[$inst getName] 0 "a row overlaps [$inst getName] at [box_microns $row]"
      continue
    }
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
      set nearest $gap
    }
  }
  if {$nearest eq ""} {
    judge spine_channel/[$inst getName] 0 "no spine row faces [$inst getName]"
    continue
  }
  set gap [microns $nearest]
  set widest [expr {max($widest, $gap)}]
  puts [format "FIGURE channel_um %.3f %s to the spine rows" $gap [$inst getName]]
  judge spine_channel/[$inst getName] [expr {$gap <= $limit}] [format "%.3f um, at most %s um" $gap $limit]
}
puts [format "FIGURE widest_channel_um %.3f" $widest]

# Spine width between the columns
set spine [microns [expr {$east_x - [lindex [lindex [dict get $columns $west_x] 0 2] 2]}]]
puts [format "Spine %.3f um wide between the partition columns" $spine]

# PLL keep-out: no instance within the halo of the PLL's outline
set pll [$block findInst [setting PLL_INSTANCE]]
if {$pll eq "NULL"} {
  stop "no instance [setting PLL_INSTANCE]"
}
set pll_box [box_of [$pll getBBox]]
set halo [expr {round([setting PLL_HALO] * $dbu)}]
lassign $pll_box px1 py1 px2 py2
set halo_box [list [expr {$px1 - $halo}] [expr {$py1 - $halo}] [expr {$px2 + $halo}] [expr {$py2 + $halo}]]
puts "PLL [$pll getName] at [box_microns $pll_box], keep-out [box_microns $halo_box]"
set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $pll} continue
  if {[overlap [box_of [$inst getBBox]] $halo_box]} {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach intruder [lrange $intruders 0 9] {
  puts "  within the keep-out: $intruder"
}
judge pll_keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances within [setting PLL_HALO] um of the PLL's outline"

# Routing over the PLL: no wire or via on a layer below the lowest free layer inside its outline
#   Wires of the PLL's own signals may enter it only on that pin's shape.
set free_level [[[ord::get_db_tech] findLayer [setting PLL_FREE_LAYER]] getRoutingLevel]
set pin_shapes {}
foreach iterm [$pll getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend pin_shapes [list [$iterm getNet] [$layer getName] [box_of $rect]]
  }
}

# Return the routing layers that a wire shape or a special wire's box stands on
proc shape_layers {shape special} {
  if {![$shape isVia]} {
    return [list [$shape getTechLayer]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {$special ? [$shape getBlockVia] : [$shape getVia]}]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

# Judge one shape of a net against the PLL's outline
proc check_over_pll {net shape special} {
  global pll_box free_level pin_shapes over
  set box [box_of $shape]
  if {![overlap $box $pll_box]} return
  lassign $box x1 y1 x2 y2
  lassign $pll_box px1 py1 px2 py2
  set inside [list [expr {max($x1, $px1)}] [expr {max($y1, $py1)}] [expr {min($x2, $px2)}] [expr {min($y2, $py2)}]]
  foreach layer [shape_layers $shape $special] {
    if {[$layer getRoutingLevel] >= $free_level} continue
    set on_pin 0
    foreach pin $pin_shapes {
      lassign $pin pin_net pin_layer pin_box
      lassign $pin_box qx1 qy1 qx2 qy2
      lassign $inside ix1 iy1 ix2 iy2
      if {$pin_net eq $net && $pin_layer eq [$layer getName] && $ix1 >= $qx1 && $iy1 >= $qy1 && $ix2 <= $qx2 && $iy2 <= $qy2} {
        set on_pin 1
      }
    }
    if {$on_pin} {
      incr ::pin_entries
    } else {
      lappend over "[$net getName] on [$layer getName] at [box_microns $box]"
    }
  }
}

set over {}
set pin_entries 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        check_over_pll $net [$path_shape cget -shape] 0
        incr shapes
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      check_over_pll $net $sbox 1
      incr shapes
    }
  }
}
if {$shapes == 0} {
  stop "the layout has no wires"
}
foreach item [lrange $over 0 9] {
  puts "  over the PLL: $item"
}
judge pll_obstruction [expr {[llength $over] == 0}] \
  "[llength $over] wires or vias below [setting PLL_FREE_LAYER] inside the PLL's outline, of $shapes shapes read ($pin_entries end on the PLL's signal pins)"

# PLL supply: both bumps reach every supply pin of the PLL through the net's own wires
set supply [setting PLL_SUPPLY]
set supply_net [$block findNet $supply]
if {$supply_net eq "NULL"} {
  stop "no net $supply"
}
set supply_iterm [$pll findITerm $supply]
if {$supply_iterm eq "NULL" || [$supply_iterm getNet] ne $supply_net} {
  judge pll_supply_pin 0 "[$pll getName]/$supply is not on net $supply"
}
set others {}
foreach iterm [$supply_net getITerms] {
  if {[$iterm getInst] ne $pll} {
    lappend others [[$iterm getInst] getName]
  }
}
judge pll_supply_alone [expr {[llength $others] == 0}] "[llength $others] other instances on $supply [lrange $others 0 4]"

# Collect the net's shapes and the PLL's pins as nodes {layer box}, a via on both its layers
set nodes {}
foreach swire [$supply_net getSWires] {
  foreach sbox [$swire getWires] {
    foreach layer [shape_layers $sbox 1] {
      lappend nodes [list [$layer getName] [box_of $sbox]]
    }
  }
}
set pins {}
foreach geometry [$supply_iterm getGeometries] {
  lassign $geometry layer rect
  lappend pins [llength $nodes]
  lappend nodes [list [$layer getName] [box_of $rect]]
}
if {[llength $pins] == 0} {
  stop "[$pll getName]/$supply has no pin shape"
}

# Join the nodes that touch on one layer, the two layers of each via through its shared index
set count [llength $nodes]
set parent [lsearch -all [lrepeat $count x] x]
proc root {index} {
  global parent
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}
for {set first 0} {$first < $count} {incr first} {
  lassign [lindex $nodes $first] layer box
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    lassign [lindex $nodes $second] other_layer other_box
    if {$layer eq $other_layer && [overlap $box $other_box 1]} {
      lset parent [root $second] [root $first]
    }
  }
}
set index 0
foreach swire [$supply_net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      lset parent [root [expr {$index + 1}]] [root $index]
      incr index 2
    } else {
      incr index
    }
  }
}

# Read the bumps and their source points
set sources_file [input_files SOURCES_FILE]
set handle [open $sources_file]
set text [read $handle]
close $handle
set bumps [regexp -all -inline -line "^#\\s+$supply\\s+\\((\[0-9.\]+), (\[0-9.\]+)\\)\\s*$" $text]
set bumps [lmap {-> x y} $bumps {list $x $y}]
if {![regexp -line "^sources\\.$supply = \\\[(.*)\\\]\\s*$" $text -> point_text]} {
  stop "no line sources.$supply in $sources_file"
}
set points [regexp -all -inline {\["(M[0-9]+)", ([0-9.]+), ([0-9.]+)\]} $point_text]
set points [lmap {-> layer x y} $points {list $layer $x $y}]
if {[llength $bumps] != [setting PLL_SUPPLY_BUMPS] || [llength $points] == 0} {
  stop "$sources_file lists [llength $bumps] $supply bumps and [llength $points] source points, [setting PLL_SUPPLY_BUMPS] bumps planned"
}

# Follow each bump's points to the PLL's pins
set half_pad [expr {[setting BUMP_SIZE] / 2.0}]
foreach bump $bumps {
  lassign $bump bump_x bump_y
  set label [format "bump at (%.3f %.3f)" $bump_x $bump_y]
  set reached {}
  set own_points 0
  set stray 0
  foreach point $points {
    lassign $point layer x y
    if {abs($x - $bump_x) > $half_pad || abs($y - $bump_y) > $half_pad} continue
    incr own_points
    set spot [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set found ""
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $nodes $index] node_layer node_box
      if {$node_layer eq $layer && [overlap $node_box $spot 1]} {
        set found [root $index]
        break
      }
    }
    if {$found eq ""} {
      puts [format "  source point on %s at (%.3f %.3f) lies on no %s shape" $layer $x $y $supply]
      incr stray
      continue
    }
    foreach pin $pins {
      if {[root $pin] == $found && $pin ni $reached} {
        lappend reached $pin
      }
    }
  }
  judge pll_supply/$label [expr {$own_points > 0 && $stray == 0 && [llength $reached] == [llength $pins]}] \
    "[expr {$own_points - $stray}] of $own_points source points on the net reach [llength $reached] of the PLL's [llength $pins] $supply pin shapes"
}
finish "TOP FLOORPLAN"
