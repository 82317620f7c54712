# Top clock tree

source $::env(TOP_FLOW)/corners.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(TOP_FLOW)/constraints.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(TOP_FLOW)/scan_chains.tcl
open_stage_input
read_constraints

set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# Return the first cell that a net reaches through buffers, following its loads
proc first_load_cell {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $loads} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "clock net [$net getName] has [llength $loads] loads before its first gate"
    }
    set inst [lindex $loads 0]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
  error "no gate within 16 cells of [$net getName]"
}

# Return the cell that drives a net, through buffers
proc driving_cell {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no gate within 16 cells of [$net getName]"
}

# Return 1 when a net comes from an input port through buffers
proc from_port {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq $port} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Find the clock cells: the test clock mux under the PLL, a root gate for each partition, and the
# spine's own gates, which are the other gates behind the mux
set pll [$block findInst u_pll]
set core_mux [first_load_cell [[$pll findITerm clk_out] getNet]]
set register_mux [first_load_cell [[$block findBTerm clk_reg] getNet]]
set root_gates {}
for {set index 0} {$index < 8} {incr index} {
  set gate [driving_cell [[[$block findInst u_partition$index] findITerm clk_core] getNet]]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "u_partition$index/clk_core is driven by [$gate getName], not by a clock gate"
  }
  lappend root_gates $gate
}
set spine_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $root_gates} {
    lappend spine_gates $inst
  }
}
puts "core clock mux [$core_mux getName], [llength $root_gates] root gates, [llength $spine_gates] spine gates"

# Place the clock cells in the band just south of the PLL halo
#   The mux sits under the PLL's clock pin. The root gates of the west partitions take the west end of
#   the band and those of the east partitions the east end, nearest their partitions' clock pins, and
#   the spine gates stand beside the mux. They are placed before the tree, which starts from them.
set halo $::env(PLL_HALO)
set pll_box [$pll getBBox]
set clock_pin_x [microns [lindex [[$pll findITerm clk_out] getAvgXY] 1]]
set band_top [expr {[microns [$pll_box yMin]] - $halo - 0.54}]
set band_west [expr {[microns [$pll_box xMin]] - $halo + 1.0}]
set band_east [expr {[microns [$pll_box xMax]] + $halo - 3.0}]
place_inst -name [$core_mux getName] -location [list $clock_pin_x $band_top]
set step 2.0
foreach gate $root_gates index {0 1 2 3 4 5 6 7} {
  set slot [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$band_west + $slot * $step}]
  } else {
    set x [expr {$band_east - $slot * $step}]
  }
  place_inst -name [$gate getName] -location [list $x [expr {$band_top - 0.54}]]
}
set index 0
foreach gate $spine_gates {
  set side [expr {$index % 2 ? 1 : -1}]
  set x [expr {$clock_pin_x + $side * (2.0 + ($index / 2) * $step)}]
  place_inst -name [$gate getName] -location [list $x [expr {$band_top - 0.54}]]
  incr index
}
detailed_placement
foreach inst [concat [list $core_mux] $root_gates $spine_gates] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "  %-50s at (%.3f %.3f)" [$inst getName] [microns $x] [microns $y]]
}

# Drive each forwarded clock port from a buffer of its own, so that the tree reaches the port like a
# register and no port wire hangs on the mux
foreach port {clk_fec clk_dm} {
  set net [[$block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] > 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_ports $port] -buffer_name ${port}_buffer -net_name ${port}_root
    puts "Buffered the forwarded clock $port"
  }
}

# Remove the buffers in front of each forwarded clock's port buffer
#   Synthesis splits clk_core for the two ports with a BUFx2, which then drove 60 um of wire to the
#   clk_dm port buffer at the south edge and put that pin about 90 ps after its registers at SS.
foreach port {clk_fec clk_dm} {
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set input [$port_buffer findITerm A]
  while {1} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] != 2 || [$net getBTerms] ne ""} break
    $input disconnect
    $input connect $upstream
    puts "Removed [$buffer getName] ([[$buffer getMaster] getName]) in front of the $port port buffer"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Estimate clock wires on M5, where the tree is routed, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Build the trees from the PLL output and the register and reference clock pins
#   The core tree passes the test clock mux and the root gates south of the PLL, and is balanced to
#   the partitions' registers through the clock latency of their views. The muxes and gates are not
#   copied, so that each partition keeps one root gate and each domain one mux. The wires from the
#   root gates to the partitions' clock pins, over 200 um, are cut by the buffer distance: unbroken,
#   sign-off's extraction read one of them 12 ps slower than the flow's and hold into that partition
#   failed.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -no_inverters \
  -no_gate_clones \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_sink_slew $::env(CTS_MAX_SLEW)

# Read the constraints again with the tree built, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
check_constraints $::env(RESULTS_DIR)/6_cts_constraints.rpt

source $::env(FLOW_COMMON)/clock_offset.tcl

# Return the mean rising arrival of a clock at a list of pins in a scene, in ps
proc mean_arrival {clock pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "$clock reaches none of [llength $pins] pins in scene $scene"
  }
  return [expr {$total / $count}]
}

# Tap each forwarded clock where its pin edge meets its port registers
#   The tree takes each port buffer as a sink, so the pin edge follows the registers on its ports
#   by the port buffer and its load. The buffer's input moves up the tree one level at a time while
#   that brings the pin nearer the registers' mean arrival at both corners.
proc pin_offsets {port_buffer registers} {
  set offsets {}
  foreach scene {ss ff} {
    set pin [get_pins [$port_buffer getName]/Y]
    lappend offsets [expr {[mean_arrival clk_core $pin $scene] - [mean_arrival clk_core $registers $scene]}]
  }
  return $offsets
}
proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}
foreach port {clk_fec clk_dm} direction {-from -to} ports {{fec_amp[*] fec_valid fec_block_start} {dm_data[*] dm_valid dm_bits[*]}} {
  set registers {}
  foreach end [find_timing_paths $direction [get_ports $ports] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [expr {$direction eq "-from" ? [$end pin] : [[[$end path] start_path] pin]}]
    lappend registers [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "no register on the ports of $port"
  }
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set input [$port_buffer findITerm A]
  set offsets [pin_offsets $port_buffer $registers]
  puts [format "%s: pin after its %d registers by %.1f ps at SS and %.1f at FF, tapped at %s" $port \
    [llength $registers] {*}$offsets [[$input getNet] getName]]
  for {set level 0} {$level < 8} {incr level} {
    set tap [$input getNet]
    set driver [[$tap getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]] && ![string match *_leaf_* [$driver getName]]} break
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set moved [pin_offsets $port_buffer $registers]
    puts [format "%s: %.1f ps at SS and %.1f at FF, tapped at %s" $port {*}$moved [$parent getName]]
    if {[worst_offset $moved] >= [worst_offset $offsets]} {
      $input disconnect
      $input connect $tap
      estimate_parasitics -placement
      break
    }
    set offsets $moved
  }
  remove_dead_clock_buffers $block
  estimate_parasitics -placement
  puts [format "%s tapped at %s: pin after its registers by %.1f ps at SS and %.1f at FF" $port \
    [[$input getNet] getName] {*}$offsets]
}

# Time mode shift beside mode func from here on
read_shift_mode
estimate_parasitics -placement

# Delay the scan clock into the register clock mux to the core tree's mean arrival
#   In mode shift the scan clock enters the north edge beside the register port, and the register
#   tree is shorter than the core tree, so it reached the register port's flip-flops about 100 ps
#   (fast corner) and 200 ps (slow) before the core's, which broke hold on every path from the
#   register domain into the core and at the register port's outputs. Buffers on the scan input of
#   the register mux alone move that tree in mode shift only. They are added while the register tree
#   is still early by the step at both corners, so that no path from the core into the register
#   domain loses hold instead. Every eighth core flip-flop serves for the core's mean.
set scan_pins {}
foreach iterm [$register_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port [$iterm getNet] scan_clk]} {
    lappend scan_pins [get_pins [$register_mux getName]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $scan_pins] == 0} {
  error "no input of the register clock mux [$register_mux getName] comes from scan_clk"
}
set core_pins {}
set register_pins {}
set count 0
foreach inst [scan_flops $block] {
  set branch [clock_branch [[$inst findITerm CLK] getNet]]
  if {$branch eq [$register_mux getName]} {
    lappend register_pins [get_pins [$inst getName]/CLK]
  } elseif {$branch eq [$core_mux getName] && [incr count] % 8 == 0} {
    lappend core_pins [get_pins [$inst getName]/CLK]
  }
}
for {set added 0} {$added <= 40} {incr added} {
  set gaps {}
  foreach scene {shift_ff shift_ss} {
    lappend gaps [expr {[mean_arrival scan_clk $core_pins $scene] - [mean_arrival scan_clk $register_pins $scene]}]
  }
  puts [format "register tree %d buffers late: %.1f ps before the core tree at the fast corner, %.1f at the slow" $added {*}$gaps]
  if {[tcl::mathfunc::min {*}$gaps] < $::env(SCAN_BALANCE_STEP)} break
  insert_buffer -buffer_cell $::env(SCAN_BALANCE_CELL) -load_pins $scan_pins \
    -buffer_name scan_clock_delay -net_name scan_clock_delay
  estimate_parasitics -placement
}

# Report the tree before repair
report_clock_latency -include_internal_latency -scene ss -digits 1
report_clock_latency -include_internal_latency -scene ff -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and load, then setup and hold in both modes and at both corners
#   Hold takes the project's own delay buffers, path by path, in place of the stock repair, which put
#   up to eight buffers on a register port output that kept 150 ps of hold slack once routed.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
eco_hold_buffers {ss ff shift_ss shift_ff} $::env(HOLD_MARGIN) $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_ROUNDS)

# Legalize the new cells and join their supplies
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree and slack
estimate_parasitics -placement
report_clock_latency -include_internal_latency -scene ss -digits 1
report_clock_latency -include_internal_latency -scene ff -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 6_cts
