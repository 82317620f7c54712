# Spare cells

proc spare_microns {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc spare_dbu {microns} { return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}] }

# Return a spare's master, failing where the kit lacks it
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  return $master
}

# Return the sample points of the free row area, in microns
#   Rows are sampled about every step microns across and along. Macros with their halo and the keep-out
#   boxes are left out.
proc spare_sample_points {block step halo keepouts} {
  set boxes $keepouts
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[spare_microns [$box xMin]] - $halo}] [expr {[spare_microns [$box yMin]] - $halo}] \
        [expr {[spare_microns [$box xMax]] + $halo}] [expr {[spare_microns [$box yMax]] + $halo}]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
  }
  set points {}
  set last_y -1e9
  foreach row [lsort -real -index 1 $rows] {
    lassign $row x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2.0}]
    if {$y - $last_y < $step && $y != $last_y} continue
    set last_y $y
    for {set x [expr {$x1 + $step / 2.0}]} {$x < $x2} {set x [expr {$x + $step}]} {
      set free 1
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Return the sample point of the free rows nearest a place
proc spare_snap {points place} {
  lassign $place x y
  set best $place
  set best_distance 1e12
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Return the sample points within a radius of a place
proc spare_within {grid_name xs ys bucket x y radius} {
  upvar $grid_name grid
  set found {}
  set bx [expr {int(floor($x / $bucket))}]
  set by [expr {int(floor($y / $bucket))}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![info exists grid($i,$j)]} continue
      foreach index $grid($i,$j) {
        if {abs([lindex $xs $index] - $x) + abs([lindex $ys $index] - $y) <= $radius} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# Return group centres that bring every sample point within the radius (Manhattan), given centres
# already chosen
#   Candidates stand on a staggered grid over the free rows, every second line shifted by half a pitch,
#   and the candidate that covers most uncovered points is taken until none is left.
proc spare_cover {points radius pitch chosen} {
  set bucket [expr {double($radius)}]
  foreach point $points index [lsearch -all $points *] {
    lassign $point x y
    lappend grid([expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]) $index
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]

  # Find the points that the chosen centres leave uncovered
  array set reached {}
  foreach centre $chosen {
    foreach index [spare_within grid $xs $ys $bucket {*}$centre $radius] {
      set reached($index) 1
    }
  }
  set open {}
  foreach point $points index [lsearch -all $points *] {
    if {![info exists reached($index)]} {
      lappend open $point
    }
  }
  if {[llength $open] == 0} {
    return {}
  }
  foreach point $open index [lsearch -all $open *] {
    lassign $point x y
    lappend open_grid([expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]) $index
  }
  set open_xs [lmap point $open {lindex $point 0}]
  set open_ys [lmap point $open {lindex $point 1}]
  array set covered {}

  # Gather the candidates that stand on free rows and reach an uncovered point
  set candidates {}
  set line 0
  for {set y $y_low} {$y <= $y_high + $pitch} {set y [expr {$y + $pitch}]} {
    set shift [expr {($line % 2) * $pitch / 2.0}]
    for {set x [expr {$x_low + $shift}]} {$x <= $x_high + $pitch} {set x [expr {$x + $pitch}]} {
      set reach [spare_within open_grid $open_xs $open_ys $bucket $x $y $radius]
      if {[llength $reach] == 0} continue
      if {[llength [spare_within grid $xs $ys $bucket $x $y [expr {$pitch / 2.0}]]] == 0} continue
      lappend candidates [list $x $y $reach]
    }
    incr line
  }

  # Take the best candidate until every point is covered
  #   Gains only fall as points are covered, so a candidate whose fresh gain still leads the stale
  #   gains of the others is the best one.
  set queue {}
  foreach candidate $candidates number [lsearch -all $candidates *] {
    lappend queue [list [llength [lindex $candidate 2]] $number]
  }
  set centres {}
  set left [llength $open]
  while {$left > 0} {
    set queue [lsort -integer -decreasing -index 0 $queue]
    if {[llength $queue] == 0 || [lindex $queue 0 0] == 0} {
      error "spare cover: $left sample points cannot be reached"
    }
    lassign [lindex $queue 0] stale number
    set reach [lindex $candidates $number 2]
    set gain 0
    foreach index $reach {
      if {![info exists covered($index)]} {
        incr gain
      }
    }
    set next [expr {[llength $queue] > 1 ? [lindex $queue 1 0] : 0}]
    if {$gain < $next} {
      lset queue 0 0 $gain
      continue
    }
    foreach index $reach {
      if {![info exists covered($index)]} {
        set covered($index) 1
        incr left -1
      }
    }
    lappend centres [lrange [lindex $candidates $number] 0 1]
    set queue [lrange $queue 1 end]
  }
  return $centres
}

# Return the nets on which a clock pin's register hangs ahead of its clock gates
#   The walk goes up through clock gates and buffers, and stops at the first other cell or a port.
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  error "clock net [$net getName] is more than 64 cells from its root"
}

# Create the cells of a group, with inputs on the group's tie-low and scan flops on the scan enable
#   cells is a list of {master kind count}. Flip-flops hang on clock_net, and scan flops get an output
#   net and an open scan input, so that the chains can be stitched through them.
proc spare_create_group {block group cells clock_net scan_enable_net {tie_high 1}} {
  lassign $::env(TIELO_CELL_AND_PORT) tie_low tie_low_pin
  set tie [odb::dbInst_create $block [spare_master $tie_low] spare_${group}_tielo_0]
  set tie_net [odb::dbNet_create $block spare_${group}_tie]
  [$tie findITerm $tie_low_pin] connect $tie_net
  set created [list $tie]
  if {$tie_high} {
    lappend created [odb::dbInst_create $block [spare_master [lindex $::env(TIEHI_CELL_AND_PORT) 0]] spare_${group}_tiehi_0]
  }
  foreach entry $cells {
    lassign $entry master_name kind count
    set master [spare_master $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$pin eq "CLK"} {
          [$inst findITerm $pin] connect $clock_net
        } elseif {$pin eq "SI"} {
          continue
        } elseif {$pin eq "SE"} {
          [$inst findITerm $pin] connect $scan_enable_net
        } elseif {$pin eq "QN" && [$mterm getIoType] eq "OUTPUT" && [$inst findITerm SI] ne "NULL"} {
          [$inst findITerm $pin] connect [odb::dbNet_create $block spare_${group}_${kind}_${index}_qn]
        } elseif {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm $pin] connect $tie_net
        }
      }
      lappend created $inst
    }
  }
  $tie_net setDoNotTouch 1
  return $created
}

# Return the row segments, as {y, orientation, x low, x high, site width, y high}, lowest first
proc spare_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box yMax]]
  }
  return [lsort -integer -index 0 $rows]
}

# Place a group's cells in two rows round a centre, on free sites, and lock them
#   Occupied intervals of each row are kept in the array named by used: fixed cells, macros with their
#   halo and spares placed before. A cell that finds no free site at its place takes the nearest free
#   site in the rows round it.
proc spare_place_group {block cells centre rows used_name} {
  upvar $used_name used
  lassign $centre cx cy
  set cx [spare_dbu $cx]
  set cy [spare_dbu $cy]

  # Split the cells into two rows of about equal width
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set halves [list {} {}]
  set filled 0
  foreach inst $cells {
    set half [expr {$filled < $width / 2 ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $inst]]
    incr filled [[$inst getMaster] getWidth]
  }

  # Order the row heights by their distance from the centre
  set heights [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  set by_distance [lsort -integer -index 1 [lmap y $heights {list $y [expr {abs($y - $cy)}]}]]
  set near [lmap entry [lrange $by_distance 0 40] {lindex $entry 0}]
  set pair [lsort -integer [lrange $near 0 1]]

  foreach half $halves y $pair {
    set row_width 0
    foreach inst $half {
      incr row_width [[$inst getMaster] getWidth]
    }
    set target [expr {$cx - $row_width / 2}]
    foreach inst $half {
      set cell_width [[$inst getMaster] getWidth]
      set placed [spare_nearest_site used $rows [concat [list $y] $near] $target $cell_width]
      lassign $placed x row_y orient
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED
      lappend used($row_y) [list $x [expr {$x + $cell_width}]]
      if {$row_y == $y} {
        set target [expr {$x + $cell_width}]
      }
    }
  }
}

# Return {x y orientation} of the free site nearest a place, trying the heights in the order given
proc spare_nearest_site {used_name rows heights target width} {
  upvar $used_name used
  foreach y $heights {
    set best {}
    set best_distance -1
    foreach row $rows {
      lassign $row row_y orient x_low x_high site
      if {$row_y != $y} continue
      set start [expr {$x_low + (($target - $x_low) / $site) * $site}]
      if {$start + $width > $x_high} {
        set start [expr {$x_low + (($x_high - $width - $x_low) / $site) * $site}]
      }
      if {$start < $x_low} {
        set start $x_low
      }
      foreach direction {1 -1} {
        for {set x $start} {$x >= $x_low && $x + $width <= $x_high} {incr x [expr {$direction * $site}]} {
          if {$best_distance >= 0 && abs($x - $target) >= $best_distance} break
          set clash 0
          if {[info exists used($y)]} {
            foreach interval $used($y) {
              lassign $interval a b
              if {$x < $b && $x + $width > $a} {
                set clash 1
                break
              }
            }
          }
          if {!$clash} {
            set best [list $x $y $orient]
            set best_distance [expr {abs($x - $target)}]
            break
          }
        }
      }
    }
    if {$best ne "" && $best_distance < 20000} {
      return $best
    }
  }
  error "no free site for a spare cell near ([spare_microns $target] [spare_microns [lindex $heights 0]])"
}

# Mark the intervals of each row that fixed cells, macros with their halo and keep-out boxes take
proc spare_used_sites {block rows halo keepouts used_name} {
  upvar $used_name used
  foreach box $keepouts {
    lassign [lmap value $box {spare_dbu $value}] x1 y1 x2 y2
    foreach row $rows {
      lassign $row y orient x_low x_high site y_high
      if {$y_high > $y1 && $y < $y2} {
        lappend used($y) [list $x1 $x2]
      }
    }
  }
  set halo [spare_dbu $halo]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    if {![$master isBlock] && $status ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set grow [expr {[$master isBlock] ? $halo : 0}]
    foreach row $rows {
      lassign $row y orient x_low x_high site y_high
      if {$y_high > [$box yMin] - $grow && $y < [$box yMax] + $grow} {
        lappend used($y) [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
      }
    }
  }
}

# Return the centre of the cells whose names match a regular expression, in microns
proc spare_centroid {block pattern} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sx [expr {$sx + [$box xCenter]}]
      set sy [expr {$sy + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [spare_microns [expr {$sx / $count}]] [spare_microns [expr {$sy / $count}]]]
}

# Return the centre of the cells that drive the ports whose names match a pattern, in microns
proc spare_port_drivers_centroid {block pattern} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set sx [expr {$sx + [$box xCenter]}]
    set sy [expr {$sy + [$box yCenter]}]
    incr count
  }
  if {$count == 0} {
    error "no cell drives a port that matches $pattern"
  }
  return [list [spare_microns [expr {$sx / $count}]] [spare_microns [expr {$sy / $count}]]]
}

# Return the clock net ahead of the gates of the first register whose name matches a pattern
proc spare_unit_clock {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      return [spare_clock_root [[$inst findITerm CLK] getNet]]
    }
  }
  error "no register matches $pattern"
}

# Return the group's cell list from a setting of master, kind and count triples, masters without the
# threshold suffix
proc spare_mix {setting} {
  set mix {}
  foreach {master kind count} $setting {
    lappend mix [list ${master}_ASAP7_75t_$::env(SPARE_THRESHOLD) $kind $count]
  }
  return $mix
}

# Write the spares, one line each: instance, master, group, centre and clock net
proc spare_write_list {block file} {
  set handle [open $file w]
  puts $handle "instance,master,group,x_um,y_um,clock_net"
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z][0-9]+)_} $name -> group]} continue
    set box [$inst getBBox]
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set clock [[$clock_pin getNet] getName]
    }
    puts $handle [format "%s,%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] $group \
      [spare_microns [$box xCenter]] [spare_microns [$box yCenter]] $clock]
    incr count
  }
  close $handle
  puts "Wrote $count spares to $file"
  return $count
}

# Keep the spares but their flip-flops from removal, sizing and moving by the repair and tree stages
#   The tree builder stops on a flip-flop that may not be touched, so flip-flops stay free and keep
#   their place by their locked status.
proc spare_protect {block} {
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}

# Return the registers whose names match the patterns, as {instance clock-root-net kind}
#   kind is scan for a scan flip-flop and plain for any other, synchronizer stages included.
proc spare_served_registers {block patterns} {
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[string match spare_* $name]} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    set kind [expr {[$inst findITerm SI] ne "NULL" ? "scan" : "plain"}]
    set root [spare_clock_root [[$inst findITerm CLK] getNet]]
    lappend registers [list $inst $root $kind]
  }
  return $registers
}

# Return the spare flip-flops, as {x y clock-root-net kind} in microns
proc spare_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set kind [expr {[$inst findITerm SI] ne "NULL" ? "scan" : "plain"}]
    set box [$inst getBBox]
    lappend flops [list [spare_microns [$box xCenter]] [spare_microns [$box yCenter]] \
      [spare_clock_root [$clock getNet]] $kind]
  }
  return $flops
}

# Return flip-flop group centres so that every served register of a clock and kind has a spare of its
# own clock and kind within the radius
#   Each centre is taken at the register that brings most uncovered registers of its class within reach.
proc spare_flop_centres {block registers radius} {
  set flops [spare_flops $block]
  set classes {}
  foreach register $registers {
    lassign $register inst root kind
    set box [$inst getBBox]
    set x [spare_microns [$box xCenter]]
    set y [spare_microns [$box yCenter]]
    set covered 0
    foreach flop $flops {
      lassign $flop fx fy froot fkind
      if {$froot eq $root && $fkind eq $kind && abs($fx - $x) + abs($fy - $y) <= $radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      dict lappend classes [list $root $kind] [list $x $y [$inst getName]]
    }
  }
  set centres {}
  dict for {class places} $classes {
    while {[llength $places]} {
      set best {}
      set best_reach {}
      foreach place $places {
        lassign $place x y
        set reach {}
        foreach other $places number [lsearch -all $places *] {
          if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $radius} {
            lappend reach $number
          }
        }
        if {[llength $reach] > [llength $best_reach]} {
          set best $place
          set best_reach $reach
        }
      }
      lappend centres [concat $best $class]
      foreach number [lsort -integer -decreasing $best_reach] {
        set places [lreplace $places $number $number]
      }
    }
  }
  return $centres
}

# Return group centres on a staggered lattice over a strip of free rows
#   Centres alternate between two columns, inset from the strip's edges. For a strip of width W and a
#   radius R, an inset of (W - R) / 3 and a step of (4R - W) / 3 along the strip reach both edges and
#   the middle between a centre and its neighbours of the other column. Each centre is moved to the
#   nearest free row position. The phase shifts the lattice along the strip by a share of its step.
proc spare_lattice {points radius phase} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {$x_high - $x_low}]
  set inset [expr {max(0.0, ($width - $radius) / 3.0)}]
  set step [expr {$radius - $inset}]
  puts [format "Spare lattice: strip %.1f um wide, inset %.2f um, step %.2f um, phase %.2f" $width $inset $step $phase]
  set centres {}
  set line 0
  for {set y [expr {$y_low - $step * (1.0 - $phase)}]} {$y <= $y_high + $step} {set y [expr {$y + $step}]} {
    set x [expr {$line % 2 ? $x_high - $inset : $x_low + $inset}]
    lappend centres [spare_snap $points [list $x $y]]
    incr line
  }
  return $centres
}

# Return the centres without those whose every point another centre reaches, the fixed ones kept
#   The centres that reach fewest points alone go first.
proc spare_prune {points radius fixed centres} {
  set all [concat $fixed $centres]
  set reach {}
  foreach centre $all {
    lassign $centre cx cy
    set indexes {}
    foreach point $points index [lsearch -all $points *] {
      if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $radius} {
        lappend indexes $index
      }
    }
    lappend reach $indexes
  }
  array set count {}
  foreach indexes $reach {
    foreach index $indexes {
      incr count($index)
    }
  }
  set kept [lrepeat [llength $all] 1]
  set order [lsort -integer -index 1 [lmap indexes [lrange $reach [llength $fixed] end] number [lsearch -all $centres *] {
    list [expr {$number + [llength $fixed]}] [llength $indexes]}]]
  foreach entry $order {
    set number [lindex $entry 0]
    set needed 0
    foreach index [lindex $reach $number] {
      if {$count($index) <= 1} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      lset kept $number 0
      foreach index [lindex $reach $number] {
        incr count($index) -1
      }
    }
  }
  set result {}
  foreach centre $centres number [lsearch -all $centres *] {
    if {[lindex $kept [expr {$number + [llength $fixed]}]]} {
      lappend result $centre
    }
  }
  return $result
}

# Report the spares' count and area, and their share of the core in points of utilization
proc spare_report_area {block} {
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    incr count
  }
  set core [$block getCoreArea]
  set core_area [expr {[spare_microns [$core dx]] * [spare_microns [$core dy]]}]
  puts [format "Spare cells: %d, %.2f um2, %.3f points of the core's utilization" $count $area [expr {100 * $area / $core_area}]]
}

# Return more centres for the fine sample points that the centres leave beyond the radius
#   The plan samples the rows coarsely, so a position between its samples can lie a little beyond the
#   radius. Each added centre is the uncovered point that brings most uncovered points within reach.
proc spare_fine_fill {points radius centres} {
  set added {}
  while {1} {
    set uncovered {}
    foreach point $points {
      lassign $point x y
      set reached 0
      foreach centre [concat $centres $added] {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $radius} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend uncovered $point
      }
    }
    if {[llength $uncovered] == 0} {
      return $added
    }
    set best {}
    set best_count 0
    foreach candidate $uncovered {
      set count 0
      foreach point $uncovered {
        if {abs([lindex $point 0] - [lindex $candidate 0]) + abs([lindex $point 1] - [lindex $candidate 1]) <= $radius} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    puts [format "  fine fill: %d positions beyond %.1f um, a group at (%.2f %.2f)" [llength $uncovered] $radius {*}$best]
    lappend added $best
  }
}

# Keep the identification's tie pairs from repair, and put each pair's open cell beside its partner
#   The open cell has no net, so global placement leaves it anywhere; beside its partner, a revision
#   change is a short wire on the bit's net.
proc spare_keep_ties {block pattern expected} {
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name] || ![string match TIE* [[$inst getMaster] getName]]} continue
    dict lappend pairs [join [lrange [split $name .] 0 end-1] .] $inst
  }
  if {[dict size $pairs] != $expected} {
    error "[dict size $pairs] tie pairs match $pattern, not $expected"
  }
  dict for {prefix cells} $pairs {
    if {[llength $cells] != 2} {
      error "tie pair $prefix has [llength $cells] cells"
    }
    set used {}
    set open {}
    foreach inst $cells {
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        lappend open $inst
      } else {
        lappend used $inst
      }
    }
    if {[llength $used] != 1} {
      error "tie pair $prefix drives [llength $used] nets, not one"
    }
    lassign [[lindex $used 0] getLocation] x y
    [lindex $open 0] setLocation [expr {$x + [[[lindex $used 0] getMaster] getWidth]}] $y
    [lindex $open 0] setPlacementStatus PLACED
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
  }
  puts "Kept [dict size $pairs] tie pairs of $pattern, each open cell beside its partner"
}

# Return the centroids of the logic groups (g and c), in microns
proc spare_group_centroids {block} {
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([gc][0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend sums $group [list [$box xCenter] [$box yCenter]]
  }
  set centroids {}
  dict for {group places} $sums {
    set sx 0.0
    set sy 0.0
    foreach place $places {
      set sx [expr {$sx + [lindex $place 0]}]
      set sy [expr {$sy + [lindex $place 1]}]
    }
    lappend centroids [list [spare_microns [expr {$sx / [llength $places]}]] [spare_microns [expr {$sy / [llength $places]}]]]
  }
  return $centroids
}

# Add logic groups until every fine sample point lies within the radius of a placed group's centroid
proc spare_fill_placed {block points radius mix clock_net enable_net rows used_name} {
  upvar $used_name used
  set number [llength [spare_group_centroids $block]]
  set added 0
  while {1} {
    set centres [spare_fine_fill $points $radius [spare_group_centroids $block]]
    if {[llength $centres] == 0} {
      return $added
    }
    set centre [lindex $centres 0]
    if {$added >= 20} {
      error "spare fill: 20 groups added and positions near ([join $centre { }]) still beyond $radius um"
    }
    while {[$block findInst spare_[format g%02d $number]_tielo_0] ne "NULL"} {
      incr number
    }
    set cells [spare_create_group $block [format g%02d $number] $mix $clock_net $enable_net]
    spare_place_group $block $cells $centre $rows used
    incr added
  }
}
