# Partition floorplan and scan check

set failures 0
set checks 0

# Print a check and count a miss
proc check {name passed detail} {
  incr ::checks
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read a setting of the flow, failing where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
  return $::env($name)
}

# Read the placed design
foreach name {TECH_LEF SC_LEF MACRO_LEFS DEF_FILE} {
  foreach file [setting $name] {
    if {![file readable $file]} {
      puts "FAIL input $file is missing"
      exit 1
    }
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL design: no block in $::env(DEF_FILE)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [$block getName] from $::env(DEF_FILE)"

# Sort the instances into macros, taps and cells
set macros {}
set cells {}
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
check placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Read the documented outline and utilization band
#   Each is the one row of a table in the floorplan document that starts with its name and ends
#   with its value. A row that is missing, doubled or not in that form stops the check.
set doc_file [setting FLOORPLAN_DOC]
if {![file readable $doc_file]} {
  puts "FAIL input $doc_file is missing"
  exit 1
}
set handle [open $doc_file]
set doc_text [read $handle]
close $handle
proc documented {name pattern} {
  set rows [regexp -all -inline -line "^$name\\s.*$" $::doc_text]
  if {[llength $rows] != 1 || ![regexp "^$name\\s{2,}.*\\s$pattern\\s*$" [lindex $rows 0] -> first second]} {
    puts "FAIL document: [llength $rows] rows '$name' in $::doc_file, expected one ending with its value"
    exit 1
  }
  return [list $first $second]
}
lassign [documented "partition outline" {([0-9.]+) x ([0-9.]+) um}] doc_width doc_height
lassign [documented "utilization band" {([0-9.]+)% to ([0-9.]+)%}] doc_low doc_high
puts "Documented outline $doc_width x $doc_height um, utilization band $doc_low% to $doc_high%"

# Outline of the placed design and of the flow's setting against the document
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set same [expr {[$die xMin] == 0 && [$die yMin] == 0 && \
  [$die dx] == round($doc_width * $dbu) && [$die dy] == round($doc_height * $dbu)}]
check outline $same [format "die %.3f x %.3f um from (%.3f %.3f), documented %s x %s um" \
  $width $height [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] $doc_width $doc_height]
set die_setting [setting DIE_AREA]
set same [expr {[llength $die_setting] == 4}]
foreach value $die_setting expected [list 0 0 $doc_width $doc_height] {
  if {![string is double -strict $value] || ![string is double -strict $expected] || abs($value - $expected) > 0.0005} {
    set same 0
  }
}
check outline_setting $same "flow setting DIE_AREA '$die_setting'"
set core_same [expr {[$core xMin] == [$die xMin] && [$core yMin] == [$die yMin] && \
  [$core xMax] == [$die xMax] && [$core yMax] == [$die yMax]}]
check core $core_same [format "core %.3f x %.3f um fills the die" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# Utilization of cells, taps and macros over the core against the documented band
#   The band must hold the specification's 53%, and the floorplan stage stops outside the same band.
set low [setting UTILIZATION_LOW]
set high [setting UTILIZATION_HIGH]
check utilization_band [expr {$low == $doc_low && $high == $doc_high && $doc_low <= 53.0 && $doc_high >= 53.0}] \
  "flow setting $low% to $high%, documented $doc_low% to $doc_high%, target 53%"
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "FIGURE placed_utilization_pct %.2f" $utilization]
check utilization [expr {$utilization >= $doc_low && $utilization <= $doc_high}] \
  [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f over a core of %.1f um2), band %s%% to %s%%" \
    $utilization $cell_area $tap_area $macro_area $core_area $doc_low $doc_high]

# Macros: count, orientation, grid, die and overlap
set banks {}
set class_map {}
set class_table {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks [list [$inst getName] $inst] }
    fakeram7_64x256 { lappend class_map $inst }
    fakeram_256x64 { lappend class_table $inst }
  }
}
check macro_count [expr {[llength $banks] == 4 && [llength $class_map] == 1 && [llength $class_table] == 1 && [llength $macros] == 6}] \
  "[llength $banks] count banks, [llength $class_map] class map, [llength $class_table] class table, [llength $macros] macros"
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
set expected [concat [lmap inst [lrange $banks 0 1] {list $inst MY}] [lmap inst [lrange $banks 2 3] {list $inst R0}] \
  [lmap inst $class_map {list $inst R0}] [lmap inst $class_table {list $inst R0}]]
set grid [expr {int(round(0.001 * $dbu))}]
foreach pair $expected {
  lassign $pair inst orientation
  set name [$inst getName]
  check orientation/$name [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], expected $orientation"
  lassign [$inst getLocation] x y
  check grid/$name [expr {$x % $grid == 0 && $y % $grid == 0}] [format "origin %.3f %.3f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set box [$inst getBBox]
  check inside/$name [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] "within the die"
}

# Order west to east: class map, bank 0, bank 1, bank 2, bank 3, with the banks' pins on the engine column's side
set order [concat $class_map $banks]
set west_to_east 1
for {set index 1} {$index < [llength $order]} {incr index} {
  if {[[[lindex $order [expr {$index - 1}]] getBBox] xMax] > [[[lindex $order $index] getBBox] xMin]} {
    set west_to_east 0
  }
}
check macro_order $west_to_east "class map, banks 0 to 3 from west to east"

# Keep-out: no cell within the halo of a macro, and no two macros overlap
set halo [expr {int(round([setting MACRO_HALO] * $dbu))}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
check keep_out [expr {$intruders == 0}] "$intruders cells within [setting MACRO_HALO] um of a macro"
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      incr overlaps
    }
  }
}
check macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

# Pins: signals on the west edge by group, supplies on M7 only
set west [$die xMin]
set off_edge {}
set groups [dict create north {} middle {} south {}]
set signal_layers [setting SIGNAL_LAYERS]
regexp {M([0-9]+)$} $signal_layers -> top_signal_level
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend off_edge "$name (no pin shape)"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M7"} {
          lappend high_pins "$name on $layer"
        }
        continue
      }
      if {$level > $top_signal_level} {
        lappend high_pins "$name on $layer"
      }
      if {[$box xMin] != $west} {
        lappend off_edge $name
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match blk_* $name] || [string match tbl_* $name]} {
        dict lappend groups north $y
      } elseif {$name eq "clk_core"} {
        dict lappend groups middle $y
      } elseif {[string match res_* $name]} {
        dict lappend groups south $y
      }
    }
  }
}
check pin_side [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the west edge [lrange $off_edge 0 4]"
check pin_layers [expr {[llength $high_pins] == 0}] "signal pins up to M$top_signal_level and supply pins on M7 [lrange $high_pins 0 4]"
set north [dict get $groups north]
set middle [dict get $groups middle]
set south [dict get $groups south]
set grouped [expr {[llength $north] && [llength $middle] == 1 && [llength $south] && \
  [tcl::mathfunc::min {*}$north] > $middle && [tcl::mathfunc::max {*}$south] < $middle}]
check pin_groups $grouped "blk_ and tbl_ north of clk_core, res_ south of it"

# Signal layers of the flow
check signal_layers [expr {$top_signal_level == 6}] "flow routes signals on $signal_layers, the partition's limit is M6"
set wires_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
      incr wires_high
    }
  }
}
check signal_wires [expr {$wires_high == 0}] "$wires_high signal wire shapes above M$top_signal_level"

# Scan: every register but synchronizer stages is a scan flip-flop
set registers 0
set scan 0
set plain {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} continue
  incr registers
  if {[string match SDF* $master_name]} {
    incr scan
  } elseif {![string match *u_sync* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
check scan_share [expr {$registers > 0 && [llength $plain] == 0}] \
  [format "%d of %d registers are scan flip-flops, %d plain outside synchronizers" $scan $registers [llength $plain]]

# Scan chains: trace each from its scan_in port to its scan_out port
#   A chain passes from QN to the next SI, through the buffers and inverters that repair put on
#   the way, and reaches its output port directly or through such cells.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [chain_loads $output]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}
set chains [setting SCAN_CHAINS]
set traced 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_term eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    check chain/$chain 0 "scan_in\[$chain\] or $out_name is missing"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set reached 0
  set broken ""
  while {$length <= $registers} {
    set loads [chain_loads $net]
    if {[list port $out_name] in $loads} {
      set reached 1
      break
    }
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops] != 1} {
      set broken " (after $length flip-flops the chain reaches [llength $flops] SI pins)"
      break
    }
    set net [[[lindex $flops 0 1] findITerm QN] getNet]
    incr length
  }
  check chain/$chain $reached "scan_in\[$chain\] to $out_name through $length flip-flops$broken"
  incr traced $length
  lappend lengths $length
}
check chain_cover [expr {$traced == $scan}] "chains hold $traced of $scan scan flip-flops"
if {[llength $lengths]} {
  check chain_balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths $lengths"
}

puts "$checks checks, $failures failed"
if {$failures} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
