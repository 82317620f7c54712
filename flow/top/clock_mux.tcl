# Test clock muxes as one AND-OR cell
#   Synthesis maps each test clock mux to a consensus OA222, (~s | b) & (s | a) & (a | b), with the
#   select s and its inverse on two inputs and each clock on two. Its two arcs from one clock differ
#   by up to 115 ps at the fast corner, and a port path timed from the mean clock arrival gets no
#   pessimism removal for them, so hold at the chip ports took ten delay cells. Where the two select
#   inputs are a net and its inverter, AO22 (a & ~s) | (b & s) is the same function with one arc a clock.
proc replace_consensus_clock_muxes {block} {
  set replaced 0
  foreach inst [$block getInsts] {
    if {![string match OA222x* [[$inst getMaster] getName]]} continue
    set net {}
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
      dict set net $pin [[$inst findITerm $pin] getNet]
    }
    # The clock pair: one net on A2 and C1, the other on B2 and C2
    if {[dict get $net A2] ne [dict get $net C1] || [dict get $net B2] ne [dict get $net C2]} continue
    set driver [[dict get $net A1] getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
    if {[[[$driver getInst] findITerm A] getNet] ne [dict get $net B1]} continue
    set clocks [list [dict get $net A2] [dict get $net B2]]
    if {[lsearch -exact [lmap clock $clocks {$clock getSigType}] CLOCK] < 0 && \
        ![string match -nocase *clk* [join [lmap clock $clocks {$clock getName}]]]} continue
    set name [$inst getName]
    set master [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
    odb::dbInst_destroy $inst
    set mux [odb::dbInst_create $block $master $name]
    [$mux findITerm A1] connect [dict get $net B2]
    [$mux findITerm A2] connect [dict get $net A1]
    [$mux findITerm B1] connect [dict get $net A2]
    [$mux findITerm B2] connect [dict get $net B1]
    [$mux findITerm Y] connect [dict get $net Y]
    puts "Clock mux $name: OA222 replaced by AO22, [[dict get $net B2] getName] when [[dict get $net B1] getName] is low, [[dict get $net A2] getName] when high"
    incr replaced
  }
  return $replaced
}
