# Top views for the chip

source $::env(FLOW_COMMON)/setup.tcl
open_stage_input

# Read the constraints without their driving cells, which the view would count into every arc
#   Each corner writes its own copy, so that the three sessions can run side by side.
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set view_sdc $results/${design}_views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle

# Time the clocks through the built tree with the routed layout's extracted wires
set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_clock_latency -include_internal_latency -digits 1

# Write the timing view of this corner
set library $results/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library

# Measure the FEC and client ports and the forwarded clocks against the PLL output
#   The model writer gives no arc against a clock that starts inside the block, as clk_core does at
#   the PLL. The model gets an internal clock pin clk_core in its place, with scalar arcs at the
#   budget's 10 fF load: setup and hold of the FEC inputs, delays of the client outputs, and the
#   delays of the forwarded clocks clk_fec and clk_dm.
source $::env(TOP_FLOW)/port_arcs.tcl
set arcs [dict create]
foreach port [get_ports {fec_* dm_*}] {
  set name [get_full_name $port]
  set rows [port_arcs $name clk_core clk_core]
  if {[llength $rows] != 2} {
    error "$name has [llength $rows] of its two arcs against clk_core"
  }
  dict set arcs $name $rows
}
foreach name {clk_fec clk_dm} {
  lassign [clock_pin_arrival $name] early late
  dict set arcs $name [list [list $name delay_max clk_core $late] [list $name delay_min clk_core $early]]
}

# Return a timing group of scalar tables
proc scalar_group {reference type tables {early 0}} {
  set text "      timing() {\n        related_pin : \"$reference\";\n        timing_type : $type;\n"
  if {$type eq "combinational"} {
    append text "        timing_sense : positive_unate;\n"
  }
  if {$early} {
    append text "        sdf_cond : \"1'b1\";\n"
  }
  foreach {table value} $tables {
    append text [format "        %s(scalar) {\n          values(\"%.2f\");\n        }\n" $table $value]
  }
  return "$text      }"
}

# Write the groups into the model's pins
#   Early times go in the group with an sdf_cond, as the model writer does.
set groups [dict create]
set values [dict create]
dict for {name rows} $arcs {
  set port [get_ports $name]
  foreach row $rows {
    lassign $row - check reference value
    dict set values $check $value
  }
  if {[dict exists $values setup]} {
    set setup [dict get $values setup]
    set hold [dict get $values hold]
    dict set groups $name [join [list \
      [scalar_group $reference setup_rising [list rise_constraint $setup fall_constraint $setup]] \
      [scalar_group $reference hold_rising [list rise_constraint $hold fall_constraint $hold]]] \n]
  } else {
    set late [dict get $values delay_max]
    set early [dict get $values delay_min]
    set type [expr {$name in {clk_fec clk_dm} ? "combinational" : "rising_edge"}]
    dict set groups $name [join [list \
      [scalar_group $reference $type [list cell_rise $late cell_fall $late \
        rise_transition [get_property $port slew_max_rise] fall_transition [get_property $port slew_max_fall]]] \
      [scalar_group $reference $type [list cell_rise $early cell_fall $early \
        rise_transition [get_property $port slew_min_rise] fall_transition [get_property $port slew_min_fall]] 1]] \n]
  }
  set values [dict create]
}
# Take the arcs off the asynchronous reset pins
#   The constraints bound them by set_max_delay without clock latency, which the model writer turns
#   into a setup arc against the synchronizer's clock less that clock's latency. The block checks no
#   such relation, and the chip treats both pins as asynchronous.
set asynchronous {rst_core_n rst_reg_n}
# Read the design-wide derates of the constraints
#   The model writer leaves the derates out of its delay arcs, though its setup and hold arcs hold
#   them, so a clock-to-output arc came out 5% short of the block's own timing. Cells and wires carry
#   the same derate on every path to an output, which therefore scales whole delays exactly.
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set found [lsearch -all -inline -regexp $lines "^set_timing_derate -$side \\S+ -$kind\$"]
    if {[llength $found] != 1} {
      error "[llength $found] design-wide -$side -$kind derates in $view_sdc"
    }
    dict set derates $side $kind [lindex $found 0 2]
  }
  if {[dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
    error "the $side cell and net derates differ, so whole delays can't be scaled"
  }
}
set early_derate [dict get $derates early cell_delay]
set late_derate [dict get $derates late cell_delay]

# Return a line of table values scaled by a factor
proc scale_values {line factor} {
  if {![regexp {^(.*")([-0-9.,e]+)(".*)$} $line -> head values tail]} {
    return $line
  }
  set scaled [lmap value [split $values ,] {format %.2f [expr {$value * $factor}]}]
  return "$head[join $scaled ,]$tail"
}

# Rewrite the model: the internal clock pin, the derated delay arcs and the new arcs
set handle [open $library]
set lines [split [read $handle] \n]
close $handle
set output {}
set open ""
set added 0
set dropped 0
set skipping 0
set scaled 0
set arc_type ""
set arc_early 0
set factor ""
foreach line $lines {
  if {$line eq "      timing() \{"} {
    set arc_type ""
    set arc_early 0
  }
  regexp {^        timing_type : (\S+);$} $line -> arc_type
  if {[regexp {^        sdf_cond : } $line]} {
    set arc_early 1
  }
  if {[regexp {^        (cell_rise|cell_fall)\(} $line] && $arc_type in {rising_edge combinational}} {
    set factor [expr {$arc_early ? $early_derate : $late_derate}]
    incr scaled
  } elseif {$factor ne "" && $line eq "        \}"} {
    set factor ""
  } elseif {$factor ne ""} {
    set line [scale_values $line $factor]
  }
  if {[regexp {^    (pin|bus)\(} $line] && ![info exists internal]} {
    set internal "    pin(\"clk_core\") {\n      direction : internal;\n      clock : true;\n    }"
    lappend output $internal
  }
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> name]} {
    set open $name
  } elseif {$open ne "" && $line eq "    \}"} {
    if {[dict exists $groups $open]} {
      lappend output [dict get $groups $open]
      incr added
    }
    set open ""
  }
  if {$open in $asynchronous && $line eq "      timing() \{"} {
    set skipping 1
    incr dropped
  }
  if {!$skipping} {
    lappend output $line
  } elseif {$line eq "      \}"} {
    set skipping 0
  }
}
puts "Took $dropped arcs off the pins $asynchronous"
puts "Scaled $scaled delay tables by the derates $early_derate and $late_derate"
if {$added != [dict size $groups]} {
  error "added arcs to $added of [dict size $groups] pins in $library"
}
set handle [open $library w]
puts -nonewline $handle [join $output \n]
close $handle
if {![info exists internal]} {
  error "no pin group in $library"
}
puts "Wrote $library with arcs against the internal pin clk_core on $added pins"

# Write the LEF abstract from the slow corner's session, with a supply pin at every bump
#   The chip's bumps land on the M9 straps, so each bump of a supply net becomes a pin of that net,
#   made of the net's M9 straps under the bump's pad. VDD_PLL has no terminal of its own until then.
if {$corner ne "ss"} {
  exit
}

# Read the bump sites
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {$::env(BUMP_SIZE) / 2.0}]
set handle [open $::env(SOURCES_FILE)]
set bumps [regexp -all -inline -line {^#\s+(VDD|VSS|VDD_PLL)\s+\(([-0-9.]+), ([-0-9.]+)\)$} [read $handle]]
close $handle
set pads [dict create]
foreach {line net x y} $bumps {
  dict lappend pads $net [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
    ord::microns_to_dbu $value
  }]
}

# Make each bump a pin port of the straps under its pad
foreach net {VDD VSS VDD_PLL} {
  if {![dict exists $pads $net]} {
    error "no $net bump in $::env(SOURCES_FILE)"
  }
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setIoType INOUT
    $bterm setSigType [$supply getSigType]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set shapes 0
  foreach pad [dict get $pads $net] {
    lassign $pad pad_x1 pad_y1 pad_x2 pad_y2
    set before $shapes
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach swire [$supply getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
        set x1 [expr {max([$sbox xMin], $pad_x1)}]
        set y1 [expr {max([$sbox yMin], $pad_y1)}]
        set x2 [expr {min([$sbox xMax], $pad_x2)}]
        set y2 [expr {min([$sbox yMax], $pad_y2)}]
        if {$x1 >= $x2 || $y1 >= $y2} continue
        odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
        incr shapes
      }
    }
    if {$shapes == $before} {
      error "no M9 strap of $net under the bump pad $pad"
    }
  }
  puts [format "%-8s %2d bumps, %3d pin shapes on M9" $net [llength [dict get $pads $net]] $shapes]
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $results/$design.lef
puts "Wrote $results/$design.lef"
