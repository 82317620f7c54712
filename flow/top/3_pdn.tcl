# Top power grid

source $::env(FLOW_COMMON)/setup.tcl
open_stage_input
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

# Connect the supply pins of cells, partitions and the PLL
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay out the bump array over the die
#   The 60 um array is anchored on the PLL, which sits at the centre of one array cell, and holds
#   every site whose 16 um pad lies inside the die. Sites are VDD where column plus row is even
#   and VSS where it is odd, so two VDD sites stand at the cell's opposite corners, equally near
#   the PLL. Those two feed VDD_PLL instead.
set bump_pitch $::env(BUMP_PITCH)
set bump_size $::env(BUMP_SIZE)
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_cx [microns [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]]
set pll_cy [microns [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]]
set anchor_x [expr {$pll_cx - $bump_pitch / 2}]
set anchor_y [expr {$pll_cy - $bump_pitch / 2}]
set first_column [expr {int(ceil(($bump_size / 2 - $anchor_x) / $bump_pitch))}]
set last_column [expr {int(floor(($die_width - $bump_size / 2 - $anchor_x) / $bump_pitch))}]
set first_row [expr {int(ceil(($bump_size / 2 - $anchor_y) / $bump_pitch))}]
set last_row [expr {int(floor(($die_height - $bump_size / 2 - $anchor_y) / $bump_pitch))}]
set columns [expr {$last_column - $first_column + 1}]
set rows [expr {$last_row - $first_row + 1}]
set bumps {}
for {set column $first_column} {$column <= $last_column} {incr column} {
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set x [expr {$anchor_x + $column * $bump_pitch}]
    set y [expr {$anchor_y + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    if {($column == 0 && $row == 0) || ($column == 1 && $row == 1)} {
      set net VDD_PLL
    }
    lappend bumps [list $net $x $y [expr {hypot($x - $pll_cx, $y - $pll_cy)}]]
  }
}
foreach bump [lsort -index 3 -real [lsearch -all -inline -index 0 $bumps VDD_PLL]] {
  puts [format "VDD_PLL bump at (%.3f %.3f), %.1f um from the PLL centre" {*}[lrange $bump 1 3]]
}

# Draw a rectangle of a supply net in microns
proc draw_rect {swire layer x1 y1 x2 y2} {
  odb::dbSBox_create $swire $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

# Fill the overlap of two supply rectangles with one array of V7 or V8 cuts
#   The cuts keep the grid's pitches, 80 nm on V7 and 114 nm on V8, wider than the technology LEF's
#   spacing, as the deck needs.
proc draw_via_array {swire bottom x1 y1 x2 y2} {
  global block tech
  switch $bottom {
    M7 { lassign {V7 M8 0.032 0.080 0.016 0.000 0.011 0.024} cut_layer top cut pitch bottom_x bottom_y top_x top_y }
    M8 { lassign {V8 M9 0.040 0.114 0.000 0.000 0.000 0.020} cut_layer top cut pitch bottom_x bottom_y top_x top_y }
  }
  set columns [expr {int(floor(($x2 - $x1 - 2 * max($bottom_x, $top_x) - $cut) / $pitch)) + 1}]
  set rows [expr {int(floor(($y2 - $y1 - 2 * max($bottom_y, $top_y) - $cut) / $pitch)) + 1}]
  set name [format "via%s%s_%dx%d" [string index $bottom 1] [string index $top 1] $columns $rows]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut_layer]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize [dbu $cut]
    $params setYCutSize [dbu $cut]
    $params setXCutSpacing [dbu [expr {$pitch - $cut}]]
    $params setYCutSpacing [dbu [expr {$pitch - $cut}]]
    $params setXTopEnclosure [dbu $top_x]
    $params setYTopEnclosure [dbu $top_y]
    $params setXBottomEnclosure [dbu $bottom_x]
    $params setYBottomEnclosure [dbu $bottom_y]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [dbu [expr {($x1 + $x2) / 2}]] [dbu [expr {($y1 + $y2) / 2}]] STRIPE
}

# Cut a box out of a supply net's straps on one layer, with the vias that land on them there
#   Straps keep their parts outside the box, so the box must include the spacing to the new shape.
#   Vias that touch one of via_layers (by default the strap's own layer) go where they overlap the box
#   or a removed part of a strap, and so do the via stacks' landing patches there on the other
#   via_layers. A via that only overlaps the box's spacing margin would break that spacing otherwise.
proc cut_supply {net_name layer_name x1 y1 x2 y2 {via_layers {}}} {
  global block tech
  if {$via_layers eq ""} {
    set via_layers [list $layer_name]
  }
  lassign [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] bx1 by1 bx2 by2
  set layer [$tech findLayer $layer_name]
  set net [$block findNet $net_name]

  # Find the straps that the box cuts and the parts of them that go
  set straps {}
  set regions [list [list $bx1 $by1 $bx2 $by2]]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
      if {[$sbox xMax] <= $bx1 || [$sbox xMin] >= $bx2 || [$sbox yMax] <= $by1 || [$sbox yMin] >= $by2} continue
      lappend straps [list $swire $sbox]
      lappend regions [list [expr {max([$sbox xMin], $bx1)}] [expr {max([$sbox yMin], $by1)}] \
        [expr {min([$sbox xMax], $bx2)}] [expr {min([$sbox yMax], $by2)}]]
    }
  }

  # Find the vias and landing patches in those parts
  set doomed {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach region $regions {
        lassign $region rx1 ry1 rx2 ry2
        if {[$sbox xMax] <= $rx1 || [$sbox xMin] >= $rx2 || [$sbox yMax] <= $ry1 || [$sbox yMin] >= $ry2} continue
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] in $via_layers || [[$via getTopLayer] getName] in $via_layers} {
            lappend doomed $sbox
            break
          }
        } elseif {[$sbox getTechLayer] ne $layer && [[$sbox getTechLayer] getName] in $via_layers} {
          lappend doomed $sbox
          break
        }
      }
    }
  }
  foreach sbox $doomed {
    odb::dbSBox_destroy $sbox
  }

  # Put back each strap's parts outside the box
  foreach strap $straps {
    lassign $strap swire sbox
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] sx1 sy1 sx2 sy2
    odb::dbSBox_destroy $sbox
    if {$sx2 - $sx1 > $sy2 - $sy1} {
      set pieces [list [list $sx1 $sy1 $bx1 $sy2] [list $bx2 $sy1 $sx2 $sy2]]
    } else {
      set pieces [list [list $sx1 $sy1 $sx2 $by1] [list $sx1 $by2 $sx2 $sy2]]
    }
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} {
        odb::dbSBox_create $swire $layer $px1 $py1 $px2 $py2 STRIPE
      }
    }
  }
  return [llength $straps]
}

# Build the grid
#   M1 and M2 rails and M5, M6 and M7 straps in the spine, M8 and M9 straps over the whole die.
#   M8 and M9 carry only supply, so their straps take the layers' widest 2 um at a 6 um pitch.
set power_strap_width 2.0
set power_strap_pitch 6.0
set power_strap_spacing 1.0
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.2

# Add M5 straps at the rows' ends beside the PLL halo
#   The regular straps leave the rows' VDD rails up to 5 um beyond their last strap at the halo's west
#   edge, and both rails at its east edge, where the clock buffers drew the spine's worst drop. The
#   added straps are cut back to the halo's height after pdngen, so the pins keep their slots.
set halo_west [expr {[microns [$pll_box xMin]] - $::env(PLL_HALO)}]
set halo_east [expr {[microns [$pll_box xMax]] + $::env(PLL_HALO)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset [expr {$halo_west - 1.0}] -nets {VDD} \
  -number_of_straps 1
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset [expr {$halo_east + 0.2}] \
  -starts_with POWER -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.672 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M8 -width $power_strap_width -spacing $power_strap_spacing -pitch $power_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $power_strap_width -spacing $power_strap_spacing -pitch $power_strap_pitch -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M7 supply pins from M8
define_pdn_grid -name partitions -macro -cells {dm_partition} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.08 0.08}

# Join the PLL's M8 ground pins from M9
define_pdn_grid -name pll -macro -instances {^u_pll$} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

# Keep the M5 to M7 straps in the spine
#   Blockages over the partition columns, channels included, stop pdngen there and go after it.
set spine_west [microns [[[$block findInst u_partition0] getBBox] xMax]]
set spine_east [microns [[[$block findInst u_partition1] getBBox] xMin]]
set blockages {}
foreach layer {M5 M6 M7} {
  foreach {x1 x2} [list 0 $spine_west $spine_east $die_width] {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [dbu $x1] 0 [dbu $x2] [dbu $die_height]]
  }
}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Cut the added M5 straps back to the height of the halo, with their via stacks from the M2 rails
set halo_south [expr {[microns [$pll_box yMin]] - $::env(PLL_HALO)}]
set halo_north [expr {[microns [$pll_box yMax]] + $::env(PLL_HALO)}]
foreach {net_name x} [list VDD [expr {$halo_west - 1.0}] VDD [expr {$halo_east + 0.2}] VSS [expr {$halo_east + 0.92}]] {
  cut_supply $net_name M5 [expr {$x - 0.1}] -1.0 [expr {$x + 0.1}] $halo_south {M3 M4 M5}
  cut_supply $net_name M5 [expr {$x - 0.1}] $halo_north [expr {$x + 0.1}] [expr {$die_height + 1.0}] {M3 M4 M5}
}

# Draw the VDD_PLL feed into the grid
#   Under each of its two bumps the feed takes the VSS slots of the M9 grid, and the VDD slots over the
#   halo, so the spine cells beside the halo keep their VDD straps on M9 and M8. M8 rows carry each of
#   the PLL's M8 VDD_PLL pin rows out to the feed, and only the M8 straps that they meet are cut back.
set vdd_pll [$block findNet VDD_PLL]
$vdd_pll setSpecial
$vdd_pll setSigType POWER
set feed [odb::dbSWire_create $vdd_pll ROUTED]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set pin_rows {}
foreach geometry [[$pll findITerm VDD_PLL] getGeometries] {
  lassign $geometry layer rect
  if {[$layer getName] eq "M8"} {
    lappend pin_rows [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
  }
}
set pin_rows [lsort -real -index 1 $pin_rows]
foreach bump [lsearch -all -inline -index 0 $bumps VDD_PLL] {
  lassign $bump net bump_x bump_y
  set pad_x1 [expr {$bump_x - $bump_size / 2}]
  set pad_x2 [expr {$bump_x + $bump_size / 2}]
  if {$pad_x2 <= [microns [$pll_box xMin]]} {
    set west 1
  } elseif {$pad_x1 >= [microns [$pll_box xMax]]} {
    set west 0
  } else {
    error [format "the VDD_PLL pad at (%.3f %.3f) overlaps the PLL in x" $bump_x $bump_y]
  }
  set low [expr {min($bump_y, [lindex $pin_rows 0 1])}]
  set high [expr {max($bump_y, [lindex $pin_rows end 3])}]

  # Take over the M9 straps under the pad between the bump and the farthest pin row
  #   All VSS straps go to the feed, and the VDD straps only where they lie in the halo, which has no cells.
  set straps {}
  foreach net_name {VSS VDD} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
        set x1 [microns [$sbox xMin]]
        set x2 [microns [$sbox xMax]]
        if {$x2 <= $pad_x1 || $x1 >= $pad_x2 || [microns [$sbox yMin]] >= $low || [microns [$sbox yMax]] <= $high} continue
        if {$net_name eq "VDD" && ($x1 < $halo_west || $x2 > $halo_east)} continue
        lappend straps [list $x1 $x2 $net_name]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {[llength $straps] == 0} {
    error [format "no strap of the M9 grid lies under the VDD_PLL pad at (%.3f %.3f)" $bump_x $bump_y]
  }
  foreach strap $straps {
    lassign $strap x1 x2 net_name
    cut_supply $net_name M9 $x1 [expr {$low - $power_strap_spacing}] $x2 [expr {$high + $power_strap_spacing}]
    draw_rect $feed $m9 $x1 $low $x2 $high
  }

  # Run each pin row out to the feed's outermost strap, clear of the VDD and VSS straps on M8
  foreach row $pin_rows {
    lassign $row pin_x1 pin_y1 pin_x2 pin_y2
    if {$west} {
      set row_x1 [lindex $straps 0 0]
      set row_x2 [expr {$pin_x1 + 1.0}]
    } else {
      set row_x1 [expr {$pin_x2 - 1.0}]
      set row_x2 [lindex $straps end 1]
    }
    foreach net_name {VDD VSS} {
      cut_supply $net_name M8 [expr {$row_x1 - $power_strap_spacing}] [expr {$pin_y1 - $power_strap_spacing}] \
        [expr {$row_x2 + $power_strap_spacing}] [expr {$pin_y2 + $power_strap_spacing}]
    }
    draw_rect $feed $m8 $row_x1 $pin_y1 $row_x2 $pin_y2
    foreach strap $straps {
      lassign $strap x1 x2
      draw_via_array $feed M8 $x1 $pin_y1 $x2 $pin_y2
    }
  }
  puts [format "VDD_PLL feed: %d M9 straps at x %s from y %.3f to %.3f, %d M8 rows" [llength $straps] \
    [join [lmap strap $straps {format "%.3f (%s)" [lindex $strap 0] [lindex $strap 2]}] ", "] $low $high [llength $pin_rows]]
}

# Join the middle of every partition VDD pin to M8 of VDD
#   The drop solver draws a partition's current at the middle of its M7 pins, which can lie up to 3 um from
#   the nearest M8 strap of the pin's net. A 2 um tab from that strap to 0.5 um past the middle, with V7 cuts
#   along the pin, takes the current there. Each tab runs away from the neighbouring VSS pin, and the VSS
#   straps are cut back 1 um round it, clear of that pin's own via. VSS gets no tabs, because their cuts
#   take the VDD straps over the northern rows' VDD pins, and VDD rose there by 2.2 mV in a trial.
set tab_width 2.0
set tab_margin 0.3
set tab_reach 0.5
set tabs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dm_partition"} continue
  set pins [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach geometry [[$inst findITerm $net_name] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M7"} {
        dict lappend pins $net_name [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
      }
    }
  }
  foreach {net_name other} {VDD VSS} {
    foreach pin [dict get $pins $net_name] {
      lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
      set middle [expr {($pin_y1 + $pin_y2) / 2}]
      set centre [expr {($pin_x1 + $pin_x2) / 2}]

      # Find the nearest pin of the other net
      set neighbour {}
      foreach other_pin [dict get $pins $other] {
        set distance [expr {([lindex $other_pin 0] + [lindex $other_pin 2]) / 2 - $centre}]
        if {$neighbour eq "" || abs($distance) < abs($neighbour)} {
          set neighbour $distance
        }
      }

      # Find the net's M8 straps over the pin nearest to its middle
      set covered 0
      set below ""
      set above ""
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} continue
          if {[microns [$sbox xMin]] > $pin_x1 || [microns [$sbox xMax]] < $pin_x2} continue
          set y1 [microns [$sbox yMin]]
          set y2 [microns [$sbox yMax]]
          if {$y1 <= $middle && $y2 >= $middle} {
            set covered 1
          } elseif {$y2 < $middle && ($below eq "" || $y2 > $below)} {
            set below $y2
          } elseif {$y1 > $middle && ($above eq "" || $y1 < $above)} {
            set above $y1
          }
        }
      }
      if {$covered} continue
      if {$below eq "" && $above eq ""} {
        error [format "no M8 strap of %s over the %s pin at x %.3f" $net_name [$inst getName] $centre]
      }
      if {$above eq "" || ($below ne "" && $middle - $below <= $above - $middle)} {
        set tab_y1 [expr {$below - 1.0}]
        set tab_y2 [expr {$middle + $tab_reach}]
        set cut_y1 $below
        set cut_y2 $tab_y2
      } else {
        set tab_y1 [expr {$middle - $tab_reach}]
        set tab_y2 [expr {$above + 1.0}]
        set cut_y1 $tab_y1
        set cut_y2 $above
      }
      if {$neighbour < 0} {
        set tab_x1 [expr {$pin_x1 - $tab_margin}]
        set tab_x2 [expr {$tab_x1 + $tab_width}]
      } else {
        set tab_x2 [expr {$pin_x2 + $tab_margin}]
        set tab_x1 [expr {$tab_x2 - $tab_width}]
      }
      lappend tabs [list $net_name $other $tab_x1 $tab_y1 $tab_x2 $tab_y2 $pin_x1 $cut_y1 $pin_x2 $cut_y2]
    }
  }
}

# Cut the other net back round every tab, then draw the tabs, so no cut takes a tab
foreach tab $tabs {
  lassign $tab net_name other tab_x1 tab_y1 tab_x2 tab_y2
  cut_supply $other M8 [expr {$tab_x1 - $power_strap_spacing}] [expr {$tab_y1 - $power_strap_spacing}] \
    [expr {$tab_x2 + $power_strap_spacing}] [expr {$tab_y2 + $power_strap_spacing}]
}

# Remove the pieces shorter than a strap pitch that the cuts left without a via, at the die's edges
foreach net_name {VDD VSS} {
  set pieces {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } elseif {[$sbox getTechLayer] eq $m8 && [$sbox getDX] < [dbu $power_strap_pitch]} {
        lappend pieces $sbox
      }
    }
  }
  set removed {}
  foreach piece $pieces {
    set joined 0
    foreach via $vias {
      if {[$via xMax] > [$piece xMin] && [$via xMin] < [$piece xMax] && [$via yMax] > [$piece yMin] && [$via yMin] < [$piece yMax]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend removed [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
      odb::dbSBox_destroy $piece
    }
  }

  # Take the net's edge pin shapes on those pieces off its port
  #   A port's shapes are redrawn on a new pin without them, since a pin holds all the net's edge shapes.
  set pins 0
  foreach port [[$block findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        set orphan 0
        foreach piece $removed {
          lassign $piece x1 y1 x2 y2
          if {[$box getTechLayer] eq $m8 && [$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            set orphan 1
          }
        }
        if {$orphan} {
          incr pins
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $kept] == [llength [$pin getBoxes]]} continue
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
    }
  }
  puts "$net_name: [llength $removed] M8 pieces without a via removed, with $pins edge pins"
}

# Join the cut pieces to M9 again over the partitions
#   A cut takes every V8 array that it touches, so where a piece still crosses an M9 strap of its net
#   fully over a partition, an array fills the part that is left.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dm_partition"} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pieces {}
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M8"} {
          lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      } elseif {[$sbox getTechLayer] eq $m8} {
        lappend pieces [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {[$sbox getTechLayer] eq $m9} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set vias_by_strap {}
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    lappend vias_by_strap [lmap via $vias {expr {[lindex $via 0] < $sx2 && [lindex $via 2] > $sx1 ? $via : [continue]}}]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set rejoined 0
  foreach piece $pieces {
    lassign $piece px1 py1 px2 py2
    set partition ""
    foreach box $partition_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$px1 < $bx2 && $px2 > $bx1 && $py1 >= $by1 && $py2 <= $by2} {
        set partition $box
      }
    }
    if {$partition eq ""} continue
    lassign $partition bx1 by1 bx2 by2
    foreach strap $straps strap_vias $vias_by_strap {
      lassign $strap sx1 sy1 sx2 sy2
      set x1 [expr {max($px1, $sx1)}]
      set x2 [expr {min($px2, $sx2)}]
      if {$x2 - $x1 < [dbu 0.3] || $x1 < $bx1 || $x2 > $bx2 || $sy1 > $py1 || $sy2 < $py2} continue
      set covered 0
      foreach via $strap_vias {
        lassign $via vx1 vy1 vx2 vy2
        if {$vx1 < $x2 && $vx2 > $x1 && $vy1 < $py2 && $vy2 > $py1} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      draw_via_array $swire M8 [microns $x1] [microns $py1] [microns $x2] [microns $py2]
      incr rejoined
    }
  }
  puts "$net_name: $rejoined V8 arrays added on cut pieces"
}

# Draw the tabs with their V7 cuts
set tab_wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
foreach tab $tabs {
  lassign $tab net_name other tab_x1 tab_y1 tab_x2 tab_y2 pin_x1 cut_y1 pin_x2 cut_y2
  draw_rect [dict get $tab_wires $net_name] $m8 $tab_x1 $tab_y1 $tab_x2 $tab_y2
  draw_via_array [dict get $tab_wires $net_name] M7 $pin_x1 $cut_y1 $pin_x2 $cut_y2
}
foreach net_name {VDD VSS} {
  puts [format "%s: %d tabs at partition pin middles" $net_name [llength [lsearch -all -index 0 $tabs $net_name]]]
}

# Place the top pins in the spine's width, clear of the M5 straps
#   The straps run to the north and south edges, and a pin on a track beside one breaks the spacing
#   rules there, so every strap end at those edges is closed to pins with a margin of 0.2 um.
set pin_margin 0.2
set exclusions {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
      set x1 [format %.3f [expr {[microns [$sbox xMin]] - $pin_margin}]]
      set x2 [format %.3f [expr {[microns [$sbox xMax]] + $pin_margin}]]
      if {[$sbox yMax] >= [$die yMax]} {
        lappend exclusions -exclude top:$x1-$x2
      }
      if {[$sbox yMin] <= [$die yMin]} {
        lappend exclusions -exclude bottom:$x1-$x2
      }
    }
  }
}
puts "[expr {[llength $exclusions] / 2}] strap ends closed to pins"
set north {}
foreach pattern {fec_* reg_* clk_ref clk_reg scan_clk rst_core_n rst_reg_n test_mode scan_en scan_in* scan_out* clk_fec} {
  foreach port [get_ports $pattern] {
    lappend north [get_name $port]
  }
}
set south {}
foreach pattern {dm_* clk_dm} {
  foreach port [get_ports $pattern] {
    lappend south [get_name $port]
  }
}
set row_halo $::env(ROW_HALO)
set pin_west [expr {$spine_west + $row_halo}]
set pin_east [expr {$spine_east - $row_halo}]
set_io_pin_constraint -pin_names $north -region top:$pin_west-$pin_east
set_io_pin_constraint -pin_names $south -region bottom:$pin_west-$pin_east
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 {*}$exclusions

# Fail on a supply net that is not joined
#   VDD_PLL has no cell terminals, only the PLL's pins, which its M8 straps overlap by construction.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_power_grid -net VDD_PLL -floorplanning -dont_require_terminals

# Write the bumps as source points on their M9 straps
#   Every M9 strap of a bump's net under its pad gets one point at the bump's height.
set sources [dict create VDD {} VSS {} VDD_PLL {}]
foreach bump $bumps {
  lassign $bump net bump_x bump_y
  set pad [list [expr {$bump_x - $bump_size / 2}] [expr {$bump_y - $bump_size / 2}] \
    [expr {$bump_x + $bump_size / 2}] [expr {$bump_y + $bump_size / 2}]]
  set points 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      set x1 [microns [$sbox xMin]]
      set y1 [microns [$sbox yMin]]
      set x2 [microns [$sbox xMax]]
      set y2 [microns [$sbox yMax]]
      if {$x2 <= [lindex $pad 0] || $x1 >= [lindex $pad 2] || $y2 <= [lindex $pad 1] || $y1 >= [lindex $pad 3]} continue
      set y [expr {min(max($bump_y, $y1), $y2)}]
      dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2}] $y]
      incr points
    }
  }
  if {$points == 0} {
    error [format "no M9 strap of %s under the bump at (%.3f %.3f)" $net $bump_x $bump_y]
  }
}
set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "# Bumps of the $columns x $rows array at $bump_pitch um pitch, one point on every M9 strap under each pad"
foreach bump [lsort -index 0 $bumps] {
  puts $file [format "#   %-8s (%.3f, %.3f)" {*}[lrange $bump 0 2]]
}
puts $file {[power]}
dict for {net points} $sources {
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts [format "%-8s %3d bumps, %4d source points" $net [llength [lsearch -all -index 0 $bumps $net]] [llength $points]]
}
close $file

save_stage 3_pdn
