=====================================
vitoria-dm floorplan and clocking
=====================================

The die is close to square, 419.3 x 447.7 um. A vertical spine 80 um wide runs down its middle, and the eight
partitions sit on either side of it in four rows of mirrored pairs. The PLL sits at the centre of the spine. Every
partition pin faces the spine, so no signal crosses the channels between rows. This document derives the main sizes
and margins. The partition outline and the die were fixed at RTL freeze from the netlist of run 018, and the flow takes
them as settings, so a change to the netlist moves neither. The 1.25 GHz grade (release 1.2) keeps release 1.0's
outlines, pin sides and pin order, macro arrangement, layers and bump sites, and adds the planned clock offsets of
`Planned clock offsets`_. Release 1.2.1 keeps all of these, adds one partition pin (``res_early``) and builds the
top's tree with a tighter skew bound (`Skew bound of the top's tree`_). Release 1.3 keeps the floorplan of release
1.2.1 and adds spare-cell groups at both levels and the tie cells of ``ID`` (`Spare cells`_).


Partition
=========

Outline
-------

The partition holds six macros. The placer blocks each macro's LEF outline, which is slightly larger than its Liberty
area, so the outline uses the LEF figure.

===================  =====  =================  ===============  =================
Macro                Count  LEF outline (um)   LEF area (um2)   Liberty area (um2)
===================  =====  =================  ===============  =================
``fakeram_256x128``  4      16.72 x 84.00      1,404.5 each     1,375.9 each
``fakeram7_64x256``  1      33.25 x 46.80      1,556.1          1,517.4
``fakeram_256x64``   1      16.72 x 42.00      702.2            688.0
total                6                         7,876.3          7,709.3
===================  =====  =================  ===============  =================

Utilization counts standard cells, tap cells and macros over the core area, and the core fills the die. The
specification sets it at 53%, so the core area is::

    A_core = (A_macro + A_cells + A_taps) / 0.53

The height is fixed first. The front-end column stacks the class map over the class table, 46.8 + 42.0 = 88.8 um, and
the banks are 84 um tall. The partition is 400 rows of 0.27 um, which is 108 um. That leaves about 10 um above and below
the front-end stack for the cells and wires that serve the block pins at the north end and the result pins at the
south end.

The width follows from the area. The plan's first estimate took 26,000 cells at an average of 0.14 um2, which gave
about 201 um. The first synthesis (run 001) gave 10,751 cells with 1,399.9 um2 of standard cells, so the planned size
was corrected to about 11,000 cells per partition (about 13,500 after scan, the clock tree and hold repair).

The outline was fixed at RTL freeze from the synthesized netlist of run 018. Each register is counted at the size of
its scan flip-flop, because the scan stage swaps them after the floorplan, which gives 1,728.1 um2 of cells. The taps
are estimated at 9 a row (an endcap at each end and one every 25 um), 3,600 cells of 0.0292 um2 or 105.0 um2::

    A_core = (7,876.3 + 1,728.1 + 105.0) / 0.53 = 18,319.6 um2
    width  = 18,319.6 / 108                     = 169.626 um
           = 3,142 sites of 0.054 um, rounded up = 169.668 um

The outline is 169.668 x 108.000 um, or 18,324 um2, under the sign-off goal of 18,400 um2 for the partition's die area.
The rows cut round the macros hold fewer taps than estimated (3,344 cells, 97.5 um2), so the netlist of run 018 fills
52.95% of the outline at the floorplan and 53.41% once placed (run 020). The clock tree and hold repair then bring it
to 54.27% (run 018).

The utilization of the floorplan and of the placed design must stay between 52% and 55%. The routed partition is held
to 52% to 56% around the specification's 53%. The stages after placement only add cells, and the clock tree and hold
repair added 0.86 points in run 018, so a placed design at 55% still routes inside 56%. The macros take 43% of the
core, so one point is 183 um2, about a tenth of the standard-cell area. The band lets the placed cell area move by
about 14% down or 16% up from run 018 before the outline must be derived again.

=====================  ===================================================  =====================
Item                   Held by                                              Value
=====================  ===================================================  =====================
partition outline      ``PARTITION_WIDTH``, ``PARTITION_HEIGHT``            169.668 x 108.000 um
utilization band       ``PARTITION_UTILIZATION_LOW``, ``_HIGH``             52% to 55%
=====================  ===================================================  =====================

The floorplan stage places the netlist in this outline, prints the utilization that it gives, and stops when that leaves
the band. ``make partition-check``, which CI runs, compares the placed die and the flow's settings with the two rows
above and the placed utilization with the band. It reads the rows from this document, so if you change the outline,
derive it again here and change the settings and the table together.

Arrangement
-----------

In the ``R0`` orientation the partition holds, from west to east, the pin field on the west edge, the front end with
the class map and class table, bank 0 and bank 1 (``MY``), the column of engines and rotation, and bank 2 and bank 3
(``R0``). The inner banks face the column, and the outer banks reach it on M5 and M6 over the inner ones. Each
partition wraps 512 bits of rotation around its four banks, so the column is placed between the bank pairs to keep
every bank within one bank width of it. The macros take 33.25 + 4 x 16.72 = 100.1 um of the width, and the other
69.6 um hold the front end logic, the engine column and the pin field.

The east copies of each row are placed ``R0`` and the west copies ``MY``, so the pins of every copy face the spine.

Pins
----

The partition has 148 pins on its 108 um spine edge, 0.73 um per pin or 15 tracks of M4. ``blk_*``, ``tbl_*`` and
``rst_core_n`` take the north part of the edge, ``clk_core`` its middle and ``res_*`` its south part. The test and scan
pins can go anywhere on the edge.

Port budgets
------------

The partition budgets in *vitoria-dm interface* (section Partition ports) come from the spine relays, one set for all
eight copies. The dispatch and table relays for partition ``k`` sit in the spine beside its block pins. The budgets
were derived for 1.0 ns and again for the 0.8 ns of the 1.25 GHz grade, which leaves 770 ps after the setup
uncertainty to share between the spine and the partition on every path.

* Inputs get 0.40 ns at most: the relay's clock-to-output of about 0.05 ns, up to about 200 um of buffered wire to the
  partition's input register, and margin. The minimum of 0.05 ns is the clock-to-output alone.
* Outputs get 0.60 ns at most for the spine's wire and the setup of the queue register, and 0 ns at least. The queues
  sit at the south end, so the result wires of partitions 0 and 1 run about 370 um, and a placement of the top with
  a partition view written from a 0.40 ns budget missed by about 10 ps on that wire at 1.0 ns.

=====================================  ===================  ====================  ====================
Ports                                  Budget, max          Partition at 1.0 ns   Partition at 0.8 ns
=====================================  ===================  ====================  ====================
``blk_*``, ``tbl_*``, ``rst_core_n``   input 0.40 ns        570 ps                370 ps
``res_*``                              output 0.60 ns       370 ps                170 ps
=====================================  ===================  ====================  ====================

The partition registers every input at its pins, so 370 ps is ample on the input side. A registered output needs about
0.20 ns (clock-to-output and the output buffer) by release 1.0's estimate, so at 0.8 ns the output side of 170 ps is
short by about 30 ps, and the spine's 0.60 ns has room that the partition lacks. The budgets above are therefore
planned. The grade's first placement of the partition and of the top decides the output split, and flat timing must
show that each path fits. If the split moves, *vitoria-dm interface* and this table change with the partition's
constraints and sign-off configuration.


Top
===

Die and spine
-------------

=============  ==================================================================  =====================
Item           Derivation                                                          Value
=============  ==================================================================  =====================
spine width    PLL 40 + halo 2 x 10 + strips 2 x 10, at least                      80 um
die width      2 x 169.668 + 80 = 419.336, rounded up to 7,766 sites of 0.054      419.364 um
row pitch      108 + 5 = 113, rounded up to 2,355 M4 tracks of 0.048               113.04 um
channel        row pitch - 108                                                     5.04 um
die height     3 x 113.04 + 108 + 2 x 0.24 edge = 447.60, rounded up to 1,658      447.660 um
               rows of 0.27
top die        187,732 um2, under the sign-off goal of 188,000 um2                 419.364 x 447.660 um
=============  ==================================================================  =====================

The die was fixed with the partition outline at RTL freeze and is set by ``TOP_DIE_WIDTH`` and ``TOP_DIE_HEIGHT``. The
spine takes the 80.028 um that the partition columns leave. The top floorplan stage stops if the partition view that it
reads is not 169.668 x 108.000 um, if the spine comes out under 80 um, or if the four rows do not fit the die height.
The channel only separates the partition outlines for the top power grid and fill, so it stays at 5.04 um, half the
10 um limit. The top's floorplan target (``make target-top-floorplan``, part of ``make signoff``) compares the routed
die and every partition's outline with the rows of this document.

In the spine the FEC capture, dispatch, register port, table FIFO and loader sit at the north edge. The dispatch and
table relays of each partition sit beside its block pins. The clock mux, the eight root clock gates and the spine gates
sit just south of the PLL halo. The result queues, the packer and the output registers sit at the south edge.

The top has 189 pins on the north edge and 73 on the south edge. Partitions use M7 for their supply pins, so the top
cannot route signals over them on M7, and every top pin sits on the 80 um of spine edge. That is 0.42 um per pin at
the north edge, or 9 tracks of M5.

PLL and the strips past it
--------------------------

The PLL is 40 x 40 um at the die centre, with its pins on the south side. A 10 um halo around it holds no cells, and an
obstruction covers the PLL itself on M1 to M7. Wires may cross the halo. The halo leaves a 10 um strip of cells on each
side of the spine, for the relays and buffers of the signals that pass the PLL.

The PLL spans the channel between the second and third rows, so the dispatch and table buses of partitions 4 to 7 and
the result buses of partitions 0 to 3 all pass it.

=============================================  =====
Wires past the PLL                             Count
=============================================  =====
dispatch to partitions 4 to 7, 4 x 41          164
table writes to partitions 4 to 7, 4 x 47      188
results from partitions 0 to 3, 4 x 47         188
reset relays, test, scan and clock enables     about 40
total                                          about 580
=============================================  =====

The vertical layers of the spine give these tracks in the 40 um beside the PLL obstruction (halo and strips on both
sides):

=====  ==========  ========================  =====================
Layer  Pitch (um)  Tracks in 40 um           Tracks in the strips
=====  ==========  ========================  =====================
M3     0.036       1,111                     555
M5     0.048       833                       416
M7     0.064       625                       312
total              2,569                     1,283
=====  ==========  ========================  =====================

The 580 wires use 23% of the tracks beside the PLL, or 45% if they are kept out of the halo.

Layers
------

Partition signals route on M1 to M6, and the partition's supply pins are on M7. The spine routes signals on M1 to M7.
M8 and M9 carry power only.


Clocking
========

Tree
----

The core tree starts at ``u_pll/clk_out``, passes the test clock mux in ``dm_clock_reset`` and one root gate per
partition, and reaches the partition clock pins and the spine registers. The root gates sit just south of the PLL, so
the farthest partition clock pin (the north row) is about 245 um away and the farthest spine register, at the north
edge, about 250 um. The top balances each partition pin against the latency given in the partition's timing views.
``clk_fec`` and ``clk_dm`` leave through a buffer at their pins, fed from the same tree at the level that brings
their pin edge to the mean arrival at their port registers (*vitoria-dm interface*, section Forwarded clocks).

The insertion limit is 600 ps from the PLL output pin, and the clock tree estimate of 500 to 600 ps leaves little room,
so each tree is held to its share from the first clock tree run.

===================================================  ===========
Segment                                              Budget (ps)
===================================================  ===========
PLL output pin to the clock mux and root gates       50
top tree to the partition pins and spine registers   200
partition tree from its pin to its registers         250
reserve for OCV and flat balancing                   100
total                                                600
===================================================  ===========

Skew is at most 100 ps, measured flat across both levels. Both figures are measured by the project's flat timing
script once the top is routed.

Skew bound of the top's tree
----------------------------

The top's tree is built with a skew bound of 30 ps (``TOP_CTS_MAX_SKEW`` in ``flow/top/config.mk``), half of the
60 ps that release 1.2 used. The partitions' registers are the latest sinks of the core tree. The far rows' clock
pins lie 140 to 200 um from the root gates south of the PLL, and the partition's own tree adds 117 ps at FF behind
the pin. Within 60 ps the tree builder left the partitions' registers 40 to 60 ps at FF after the spine relay
registers that feed their pins (dispatch, table loader and partition reset relays). Each such hop is only a
clock-to-output and a short wire, so with that skew it kept -13 to +8 ps of hold against the repair's 14 to 15 ps
margin, and took one or two buffers per input. With 30 ps the builder holds the spine back for the partitions, and
the relay registers' clock arrival at FF before repair rises from between 208 and 216 ps to between 222 and 226 ps. A bound of 20 ps gave the same
tree.

The figures below come from release 1.2's placed top (run 038), rebuilt from the clock tree stage with the 30 ps
bound and the partition views of release 1.2. That rebuild is not a sign-off run, and release 1.2.1's own figures
are those of run 041.

===============================================  =============  =============
Figure                                           60 ps (038)    30 ps
===============================================  =============  =============
hold buffers at partition input pins             613            270
partition input endpoints with hold buffers      405            190
hold buffers at the top, all causes              1,137          844
top hold at FF, worst                            13.4 ps        12.9 ps
top setup at SS, worst                           27.1 ps        47.9 ps
flat hold at FF, mode func                       14.2 ps        13.6 ps
clock insertion and skew at SS, flat (ps)        426.7, 66.0    429.8, 56.5
clock skew at FF, flat                           50.0 ps        44.1 ps
===============================================  =============  =============

Every partition pin that needed a hold buffer is an input, and no partition output needed one. Of the 270 buffers,
166 stay at the north rows, whose pins are the latest (141 ps at FF), because the wire from the root gates bounds how
early those pins can come. Scan shift paths took 44 more buffers (138 against 94), since with the spine later more
hops between spine and partition chains fall under the margin. The cause of that rise has not been analysed further.
Two other fixes were tried and dropped: a tree built on views whose early and late clock latency are equal came out
the same, and moving each partition's root gate up its branch made the far partitions worse.

Planned clock offsets
---------------------

In the 1.25 GHz grade a few groups are clocked apart from the mean arrival on purpose, in place of the hold buffers
that release 1.1 needed. Each offset below is planned and stated apart from the register skew, which the 100 ps skew
limit covers. The buffer counts are those of release 1.1, read by cause in run 033.

===========================  ===============================================  =============================================
Group                        Planned clock arrival                            Reason
===========================  ===============================================  =============================================
SRAM clock pins              early by about the SRAM's hold requirement,      stops hold repair on the SRAM inputs (897 of
(partition)                  50 ps in its view plus the 10% derate            the partition's 1,393 hold buffers)
FEC capture registers        at or before the mean arrival, registers         the FEC inputs need a few delay cells at FF,
(top)                        placed at their pins                             not the 677 buffers of release 1.1
framer output registers      at or after the mean arrival, registers          a 0 ps minimum output delay leaves no room
(top)                        placed at their pins                             for an early clock on output hold
===========================  ===============================================  =============================================

The early SRAM clock is paid for in setup on the bank address into the count banks, which the grade's RTL moves one
cycle ahead for that reason. The FEC and framer registers stay within sign-off's port register window, which holds
the registers on port paths within 5% of the period or 30 ps of the mean arrival on ASAP7. Note that the framer
registers must not be clocked early. A framer register 30 ps early gives about -2 ps of data change time at FF
against the +8 ps that hold needs, which is about 20 ps of output hold violation on each of the 72 outputs.

Each root clock gate's enable is registered next to its gate, because the gate's clock is about 450 ps ahead of the
spine registers and leaves about 205 ps for the enable at 0.8 ns. The register delays the enable by one cycle, so it
must be formed one cycle ahead of the relayed block or table write that it opens the gate for.

Scan chains are ordered by placement once the cells are placed, so that each shift hop joins neighbours that the
clock tree drives from one leaf. Release 1.1 needed 468 hold buffers on the partition's scan hops and 307 on the top's.

As built (run 037), the offsets and orders stand as follows:

* The SRAM clock pins are moved after the tree is built (``flow/common/clock_offset.tcl``): each SRAM clock pin gets a
  leaf buffer beside it, and the six leaves hang on one trunk buffer at their centre. The trunk takes its input from
  the partition's clock root net, and its size is chosen to bring the SRAMs nearest 45 ps before the registers' mean
  arrival at FF. The pins come 24 to 39 ps before the mean at FF. The trunk first stood beside the root buffer, which
  made a hot spot of 1.7% static drop on VSS.
* The FEC capture registers stay where the tree puts them. Moving them to leaves of their own, hung on the branch
  that brought them 10 ps before the mean at FF, put them 76 ps before the reference at SS and 32 ps after it at FF
  once routed, because the new leaves hung on long wires from mid-tree buffers, and the FEC inputs' setup fell to
  -18.8 ps at SS. Their hold at FF is met by delay cells. In mode shift the tester's functional inputs, the FEC inputs
  among them, are held 100 ps past the scan clock, since no register captures them while the chains shift.
* The framer output registers stay where the tree puts them, and ``clk_dm`` is tapped level with them.
* The test clock muxes are single AND-OR cells, one arc a clock: the synthesized consensus OA222 had two arcs from
  ``scan_clk`` that differed by 114 ps at FF, which a port path timed from the mean arrival gets no credit for.
* The partition's chains follow a snake over bands of rows, and each ends on a flip-flop with a reset, so that the
  scan outputs are known after reset. The top's spine flip-flops are ordered by clock gate and then by the snake, so
  that a shift hop stays under one gate's tree.

Clock gates
-----------

Each partition's root gate is enabled by dispatch while the partition has blocks in flight, and for 15 cycles after
its last block, table write or result, so the partition clears its result valid and finishes a table commit. The spine gates its own
capture, relay, table and merge stages. Inside the partition the block buffer, the front end and each engine have
their own gates. Every gate is forced on while the core reset is asserted and while ``test_mode`` or ``scan_en`` is
high. With the FEC input idle, the standard-cell power must fall to at most 15% of its full-load value.

Synchronizers
-------------

Every signal that enters ``clk_core`` from another domain passes a ``dm_sync`` or, for the PLL's hold, lock and bypass,
a ``dm_sync_held``, which also gives its second stage. A source that can change in every cycle of its clock gets three
stages, and the core reset pin keeps two. The stages are left out of the scan swap, so in the final netlist each stage
into ``clk_core`` is a ``DFFHQNx1_ASAP7_75t_R``. Repair sizes a few stages into ``clk_reg`` up to ``DFFHQNx2`` (7 in
run 042). Four synchronizers take eight bits into ``clk_core``:

=============================================  ==============================  =========  ======  ===========  ============  ============
Synchronizer                                   From                            Rate       Stages  t_r, 0.8 ns  MTBF, 0.8 ns  MTBF, 1.0 ns
                                                                               (MHz)              (ps)         (years)       (years)
=============================================  ==============================  =========  ======  ===========  ============  ============
``u_clock_reset.u_sync_core_reset``            ``rst_core_n`` (pin)            1          2       634.1        100           1.9e6
``u_clock_reset.u_sync_core_pll`` bit 0        ``u_pll_control.pll_bypass``    156.25     3       1,307.9      7.7e13        2.2e22
``u_clock_reset.u_sync_core_pll`` bit 1        ``u_pll/lock``                  1          3       1,307.6      1.2e16        3.3e24
``u_clock_reset.u_sync_core_pll`` bit 2        ``u_pll_control.core_hold``     156.25     3       1,306.4      7.2e13        2.0e22
``u_realign_sender.u_sync_acknowledge``        ``u_reg_port.realign_ack``      200        3       1,299.3      4.0e13        1.1e22
``u_table_fifo.u_sync_write_pointer``, 3 bits  ``u_table_fifo.write_gray``     200        3       1,309.4 to   6.5e13 to     1.8e22 to
                                                                                                  1,311.2      7.0e13        2.0e22
all                                                                                                            100           1.9e6
=============================================  ==============================  =========  ======  ===========  ============  ============

These figures come from ``make mtbf`` on the final layout of release 1.2.1 (run 041). The two-stage ``rst_core_n``
synchronizer sets the figure for all of them together.

Each MTBF is exp(t_r / tau) / (T0 x f_clk x f_data). The stage cell was simulated at SS, 0.63 V and 100 C with the
kit's extracted cell netlist and its SS transistor models, driving a second stage and 0.5 fF. The data edge was moved
to the capture limit by bisection, and the clock-to-output delay was fitted against the logarithm of the data's
distance from that limit. Rising data gives tau = 20.8 ps and T0 = 4.2 ps, and falling data 19.0 ps and 4.8 ps. The
fit covers the capturing side only, so T0 is taken as twice that side's window. Each row uses the direction that
fails more often at its resolution time, which is rising data in every row. The nominal clock-to-output delay is
about 80 ps in the simulation and 75 to 79 ps in the timing report.

The resolution time t_r is the sum of the setup slacks of the synchronizer's stage-to-stage paths at SS on the final
layout, with 5% OCV and the 30 ps uncertainty, so a three-stage synchronizer has two such paths. Each slack is the
period less the next stage's setup (about 17 ps), the stage's clock-to-output (75 to 79 ps) and the inverter and wire
between the stages (17 to 19 ps). At 1.0 ns each path has 200 ps more.

A clocked source is counted at its clock's frequency, as if it changed in every cycle, and the reset pin and lock
at 1 MHz. Every real rate is far lower. The write pointer moves only while tables load, at most once per two
``clk_reg`` cycles, and the other sources change a few times per reset, PLL setting or realignment. Because tau is
about a fortieth of the period at SS, two stages gave only 1.2 to 2.1 years each at the counted rates for the four
sources that change at their clock's rate, and 0.28 years for all eight first stages, on release 1.2's final layout
(commit ``50e1228``). The third stage adds about 650 ps to t_r at 0.8 ns, which multiplies the MTBF by about e^31
(3e13).

``u_sync_core_pll`` asserts the core reset from its second stage (*vitoria-dm specification*, section Core reset), so
the assertion of a PLL hold resolves through one stage pair and the path from the second stage into the core reset
register. ``make mtbf`` does not count that path. Its slack at placement of the same build was 305 to 340 ps, which gives about 950 ps
of resolution time and, if the stage cell's tau applies, about 3e6 years at 156.25 MHz. This is an estimate, because
the core reset register is a scan flip-flop of another cell that was not simulated. The release of the reset passes
all three stages.

``make mtbf`` writes the table to ``build/mtbf/mtbf.rst`` and keeps the simulation decks in ``build/mtbf``. It stops on
a simulation without a result, a fit with too few points, a path that its report lacks, a stage of another cell than
the one simulated, a synchronizer without a rate or a stage count, and a stage count that differs from the layout's.
tau and T0 were simulated at SS only, with 20 ps input ramps, and not at TT or FF.

The crossings into ``clk_ref`` and ``clk_reg``, among them the core-ready flag and the realignment request, keep two
stages.

Scan
----

Each partition has 4 scan chains, ordered by placement in the 1.25 GHz grade. Top chain ``k`` starts with a segment of spine registers and then runs through two
chains of partition ``k / 2`` (integer division), with a lockup latch at each change of clock branch. Synchronizer
stages and the PLL control registers are not scanned.


Spare cells
===========

Release 1.3 places groups of spare cells in both levels, so that a later fix or revision change can be made in metal
and vias alone. A group is a fixed set of RVT cells of the kinds that the netlists already use. The inputs of its
gates are tied to the group's own ``TIELOx1`` and their outputs are open. Each spare is named
``spare_<group>_<cell>_<n>``, where the group is ``gNN`` for a logic group over the rows, ``cNN`` for a logic group at
a control unit of the spine and ``fNN`` for a flip-flop group.

Group mix
---------

The mix is fixed from the cell counts of release 1.2.1's final netlists (run 041). The counts below are RVT instances,
since every spare is RVT.

=============  ===============  ===========  =============================  =========================
Cell           Partition group  Spine group  Partition netlist (run 041)    Spine netlist (run 041)
=============  ===============  ===========  =============================  =========================
``SDFHx1``     1                2            2,050                          2,887
``NAND2x1``    3                2            103                            38
``NOR2x1``     3                3            445                            107
``INVx1``      2                3            2,297                          3,383
``AOI22x1``    1                1            1                              0
``OAI22x1``    1                2            366                            123
``XOR2x2``     1                1            39                             18
``XNOR2x1``                     1            30                             2
``BUFx2``      1                1            635                            2,336
``TIEHIx1``    1                1            0                              0
``TIELOx1``    1                1            32                             13
total          15               18
=============  ===============  ===========  =============================  =========================

``BUFx2`` is the cell that hold repair uses, so a spare buffer can mend hold on a changed path. The netlists hold
almost no AOI22, so each group keeps a single one for a multiplexer or an AND-OR term. The partition netlist uses
about 150 XOR2 and XNOR2 cells of all sizes, and the group's ``XOR2x2`` with an inverter serves either.

The plan gave the spine group 22 cells. The top places 27 logic groups and 8 flip-flop groups of 3 cells, and the
spares must stay within 3% of its cells. With 22 cells a group the top would hold 618 spares, 3.2% of the final top's
19,136 cells. With 20 it would hold 564, which is 2.9% of the final top but 3.3% of the 17,043 cells placed. The
spine group therefore has 18 cells, and the top holds 510 spares.

Partition groups
----------------

The partition's free rows lie in narrow areas: the front-end column, the two channels between the bank pairs, the
engine column and the strips above and below the banks. The group count is derived from these areas rather than from
a grid over the outline, which would put groups over the macros.

The placement samples the free rows every 2 um, leaving out the macros and their halo. Candidate centres stand on a
staggered grid of 3 um pitch, each second line shifted by half a pitch, and the candidate that brings most uncovered
samples within 27 um (Manhattan) is taken until every sample is covered. The 27 um leaves room for positions between
the samples and for the offset of a placed group's centroid from its planned centre. Once the groups are placed, a
last fill samples the rows every 0.5 um and adds a group wherever a sample lies more than 29.9 um from the centroid
of every placed group. In run 042 the cover gave 22 groups and the fill added none.

Spine groups
------------

The spine's rows form one strip over the full height of the die, cut by the PLL's halo. Sampled from 0.5 um inside
the ends of its 76 um rows, the strip is W = 75.0 um wide. The logic groups stand on a staggered lattice of two
columns, each inset by ``i`` from its edge of the strip, with consecutive centres in alternate columns a step ``s``
apart along the strip. A position at the edge of the strip, level with a centre of the far column, lies halfway
between two centres of the near column, ``i`` across and ``s`` along from each, so the lattice needs i + s <= R for a
coverage radius R. A position between a centre and the next one in
the other column is at most half their Manhattan distance from the nearer of them, so it also needs
(W - 2i + s) / 2 <= R. Both hold with equality at::

    i = (W - R) / 3
    s = (4R - W) / 3

With W = 75.0 um and R = 39.8 um the inset is 11.73 um and the step 28.07 um (lines ``Spare lattice`` of the top's
``5_place.log``, run 042). R stays under the specification's 40 um by the offset of a placed group's centroid.

The top's placement builds the groups in this order, on row samples 1 um apart:

#. A group at each control unit, at the centroid of its cells after the first global placement: the register port,
   the table loader, the input capture, the packer, the result queues of each pair of partitions, and the output
   registers (the cells that drive ``dm_*``). Units within 25 um of a group share it. In run 042 the nine units gave
   five groups, ``c00`` to ``c04``.
#. The lattice, tried at five phases along the strip (0, 0.2, 0.4, 0.6 and 0.8 of the step), 18 centres each.
#. The positions beside the PLL halo that the unit and lattice groups miss, covered from a candidate grid of 4 um
   pitch as in the partition.
#. A lattice or fill group is dropped where other groups reach all its positions, those that reach fewest going
   first. The phase that keeps fewest groups is taken. In run 042 phase 0 kept 20 of its 18 lattice and 5 fill
   groups.
#. A last fill on 0.5 um samples adds a group wherever a sample lies more than 39.9 um from the centroid of every
   placed group. It added two in run 042.

The top thus has 27 logic groups. The spare check finds 24 of them each needed for 40 um, and the other three reach
only positions that other groups also reach.

Spare flip-flops
----------------

A metal-only change cannot move a register to another clock tree, so a spare flip-flop serves only registers of its
own clock and kind. Each logic group carries scan flip-flops of ``clk_core``. At the top, flip-flop groups serve the
registers of the register port, the PLL control, the realignment handshake and every synchronizer, 223 registers in
run 042. The plan takes each register that no spare of its clock and kind reaches within 24 um, and puts two
flip-flops at the register that brings most such registers within reach. The 24 um leaves room under the
specification's 30 um for the registers' moves at legalization and for the two rows of the group.

=====  ============  ==============  ======================================================  =================
Group  Clock         Cell            Beside                                                  Centre (um)
=====  ============  ==============  ======================================================  =================
f00    ``clk_core``  ``DFFHQNx1``    realignment acknowledge synchronizer                    229.0, 396.6
f01    ``clk_core``  ``DFFHQNx1``    PLL hold, lock and bypass synchronizer                  230.0, 193.3
f02    ``clk_reg``   ``DFFHQNx1``    realignment request synchronizer                        228.0, 398.7
f03    ``clk_reg``   ``DFFHQNx1``    register reset synchronizer                             230.0, 192.2
f04    ``clk_ref``   ``DFFHQNx1``    PLL control                                             227.0, 193.3
f05    ``clk_reg``   ``SDFHx1``      register port                                           232.0, 414.9
f06    ``clk_reg``   ``SDFHx1``      register port                                           234.0, 445.2
f07    ``clk_reg``   ``SDFHx1``      register port                                           238.0, 395.5
=====  ============  ==============  ======================================================  =================

The groups and their places are those of run 042 (lines ``spare flip-flops`` of the top's ``5_place.log``). Groups
f01, f03 and f04 stand in the clock band just south of the PLL halo, and the others at the north edge. The plain
spares are the synchronizers' own cell, which ``make mtbf`` characterizes. The core side of the realignment
handshake (``request`` and ``pending``) is served by the scan flip-flops of a nearby logic group, and its register
side by f07. A synchronizer stage that repair has resized is still served by a ``DFFHQNx1`` spare of its receiving
clock.

Clocks and scan
---------------

Every spare flip-flop hangs on its clock's net ahead of the functional clock gates, so the clock tree is built with
it and a change needs no new branch. That net is the output of the test clock mux for ``clk_core`` and for
``clk_reg``, and the port for ``clk_ref`` and for the partition's ``clk_core``. The flow finds it by walking up from a
served register's clock pin through clock gates and buffers.

A spare scan flip-flop has its data input tied, its scan enable on ``scan_en``, and its scan input and ``QN`` output
in a chain. The chains are stitched in placement order after the spares are placed, so a metal-only change
reconnects only the data input, and the chains and the scan checks stay whole. The plain spares of groups f00 to f04
stay out of the chains, like the registers they serve.

Protection
----------

The groups are placed after the first global placement and locked. Every spare but the flip-flops is marked
``dont_touch``, which keeps it from removal, sizing and moving in repair, in the clock tree stage, in the post-route
ECO and in leakage recovery, and each group's tie net is marked the same way. The flip-flops are left free for the
tree builder, which stops on a protected flip-flop, and keep their places by their locked status.

Results
-------

The spare check (``scripts/spares/check.py``) reads a level's DEF. It counts the spares against the level's cells
without fill and taps, samples every row along its centre line at most 1 um apart, and measures the Manhattan distance
from each sample to the centroid of the nearest logic group. At the top it also traces the clock of every listed
register and every spare flip-flop to its root, and measures each register's distance to the nearest spare of its
clock and kind. It fails on a spare behind a clock gate.

=========  ===========  =====================  ====================  ===================  =========================
Level      Spare cells  Groups                 Share of the cells    Worst row position   Worst listed register
=========  ===========  =====================  ====================  ===================  =========================
partition  330          22 of 15 cells         2.46% of 13,418       28.94 um             none listed
top        510          27 of 18 cells,        2.67% of 19,136       39.96 um             21.28 um (223 registers)
                        8 of 3 cells
limit                                          1.5% to 3%            30 um, 40 um         30 um
=========  ===========  =====================  ====================  ===================  =========================

These figures come from the final DEFs of run 042. Note that the placed top has fewer cells, so its 510 spares are
3.002% of 16,989 cells there, and the check fails the share of the placed top. Repair, the clock tree and hold repair
bring the share under 3% before the final layout. The placed partition reads 2.64%.

``make spares-partition`` and ``make spares-top`` run the check on each level's final layout and write its spare list
to ``build/spares/``. ``SPARES_STAGE=5_place`` judges the placement instead. ``make spares-fault`` runs the check on a
copy of a DEF without one group, which must fail. Two cases are kept:

* ``make spares-fault`` removes the partition's logic group whose loss is worst and must fail the coverage. In run
  044 that is ``g09``, and a row position is then 57.90 um from a group.
* ``make spares-fault SPARES_FAULT_LEVEL=top SPARES_FAULT_GROUP=f04 SPARES_FAULT_CHECK=registers`` removes the only
  ``clk_ref`` group and must fail the register check, since the PLL control is left without a spare.

Both cases fail as they must on run 042's final DEFs. CI runs the partition's check and the first case on the placed
partition.

Utilization with spares
-----------------------

The partition's floorplan reads 53.41% (run 042). The spares add 34.96 um2, or 0.19 points of the core, so the
partition stands at 53.60% with its spares counted, within a point of the specification's 53%. The top's spares add
65.68 um2, 0.035 points of its core.

Metal-programmable ID
---------------------

Each bit of ``ID`` comes from its own pair of a ``TIEHIx1`` and a ``TIELOx1`` in ``dm_id_tie``, instance
``u_reg_port.gen_id[n].u_id_tie``. The read mux input of bit ``n`` is on the cell of its value, and the other cell's
output is open. The module keeps its hierarchy through synthesis, so the value is not folded into the mux. The
placement puts each open cell beside its partner and marks both ``dont_touch``, so that repair removes neither. In
run 042 the 32 pairs sit at the register port, each pair's cells within 2.9 um of each other. *vitoria-dm
integration notes*, section Metal-only revisions, tells how a revision moves a bit.


Power grid and IR drop
======================

The partition grid uses M1 and M2 rails, M5 straps over the SRAMs' M4 pins, and M6 and M7 straps, with its supply pins
on M7. The top adds M8 and M9 over the whole die, fed from a bump array at a 60 um pitch whose sites are the voltage
sources.

The drops of the two levels add, so the limit is shared out. Percentages are of the nominal 0.70 V.

===========  =====  =======  =========================================================
Net          Share  Drop     Level
===========  =====  =======  =========================================================
VDD          1%     7 mV     partition, from its M7 pins to its cells and macros
VDD          2%     14 mV    top, from the bumps to the partition pins and spine cells
VDD          3%     21 mV    total
VDD_PLL      2%     14 mV    top, from its bumps to the PLL pins
===========  =====  =======  =========================================================

The SRAMs draw 1.6 mW per 256x128 bank, 1.4 mW for the class map and 0.9 mW for the class table, which is 8.7 mW per
partition and 69.6 mW for the eight.

No two sites of a 60 um array can both lie over a 40 x 40 um PLL. ``VDD_PLL`` therefore takes the two array sites
nearest the PLL, which the VDD net then loses, and runs to the PLL's M8 pins on M9 and M8 straps. The feed is drawn
into the finished grid. Under each of its pads it takes the VSS slots of M9, and the VDD slots that lie over the
halo, from the bump to the farthest row of PLL pins, and an M8 row carries each pin row out to these straps. The
VDD straps over the spine cells beside the halo stay whole on M9, and only the M8 straps that the pin rows meet are
cut back. The PLL draws 4 mA (2.8 mW at 0.70 V), so the 14 mV limit allows 3.5 ohm from the bumps to the pins. The
straps are sized for about 3 ohm, which gives 12 mV, or 1.7%, and keeps 2 mV of margin.

Both levels meet their shares at full load. Run 022 traced the figures, and run 027 gave these on the final layouts:

===========  ============  ========  ==================  ====================================
Net          Level         Power     Worst drop          Where
===========  ============  ========  ==================  ====================================
VDD          partition     31.5 mW   4.61 mV (0.66%)     a root clock buffer, (80.7, 30.0)
VSS          partition     31.5 mW   5.07 mV (0.72%)     a root clock buffer, (80.7, 29.7)
VDD          top           261 mW    10.3 mV (1.46%)     pins of ``u_partition4``
VSS          top           266 mW    9.65 mV (1.38%)     pins of ``u_partition3``
VDD_PLL      top           5.6 mW    9.82 mV (1.40%)     pins of ``u_pll``
===========  ============  ========  ==================  ====================================

Drop scales with current, so the partition holds 1% up to about 42 mW and the top holds 2% up to about 43 mW per
partition. The check counts the SRAMs and the PLL at their Liberty power plus the figures above, which makes the
partition's 31.5 mW and the PLL's 5.6 mW (8 mA) conservative. At the specification's 4 mA, ``VDD_PLL`` drops 4.9 mV,
which puts the feed at 1.2 ohm.

The top counts each partition at the ``power_mw`` of the partition's own sign-off report on the same GDS, because
the partition's timing views carry no power. Run the partition first, and keep its report in ``build/signoff`` or
beside the top's output folder. Without it the partitions count as 0 mW and VDD reads 0.44%. The power check then
says so only in a note, so look for ``each dm_partition counts with the 31.46 mW of its own run`` before you quote
a top figure.

At the top, the solver draws each partition's current at the middle of its 16 M7 pins, so the drop gathers along
that line. The partition rows stand 113.04 um apart, so the line falls at a different place in the 6 um pattern of
M8 in each row. It lies on a VDD strap in the two northern rows, 0.28 um beside one in the third and on a VSS strap
in the southern row. In the two southern rows the VDD pins' current therefore ran up to 3 um along the 0.544 um
pin (0.74 ohm per um) before it reached M8. The grid adds a 2 um M8 VDD tab at the middle of each of those pins,
from the nearest VDD strap to 0.5 um past the line, with V7 cuts at the grid's 80 nm pitch along the pin. The tab
runs away from the neighbouring VSS pin, 2.144 um off, and the VSS strap is cut back 1 um around it, so that pin
keeps its own via. The cut VSS pieces get V8 arrays again where they still cross a VSS strap on M9. The VSS pins of
the three northern rows lie in the same kind of gap, but VSS tabs there would cut the VDD straps that the VDD pins
land on, and in a trial that raised the VDD drop of those rows by 2.2 mV. Note that the tabs shorten a path that
the solver's lumped current makes, and in silicon the partition draws its current over its whole height, so the
gain there is smaller.
The top's margin is limited by the bump array, which gives VDD 22 sites at 10 to 23 mA each, and by
M8 and M9, which have M7's 0.401 ohm per square and give each net one third of the layer. Their straps cannot be
widened, because 2 um is the widest that the layers allow and straps that wide need 1 um of spacing, so a net gains
metal there only by taking slots from another. The rows beside the PLL halo end at its edges, up to 5 um beyond
their last M5 straps, so the grid adds an M5 VDD strap at the halo's west edge and a VDD and VSS pair at its east
edge, over the halo's height. The clock buffers at those row ends had the spine's highest drop.
``make ir-maps`` draws the maps below from the sign-off folders.

In the 1.25 GHz grade both the sign-off figures and the project's own estimate with the scaled macro power and 5 mA
for the PLL must meet the shares above (*vitoria-dm specification*, section The 1.25 GHz grade). Scaled from run
034, the top's VDD drop is planned at about 1.8% and the ``VDD_PLL`` drop at about 1.75%. The ``VDD_PLL`` figure
scales the 1.40% of release 1.1.1 by 5/4, although that figure counts the PLL at about 8 mA, so it is an upper
estimate. At 1.2 ohm the 5 mA alone would drop about 6 mV. The first drop run of the grade checks ``VDD_PLL`` at 5 mA
beside VDD, and the VDD and ``VDD_PLL`` straps are widened while the drop is still under 1.8%, not once the limit is
reached.

.. figure:: images/dm_partition_ir_vdd.png

   Partition VDD drop in run 027, in tenths of its 7 mV limit. SRAMs are filled at their pins' drop.

.. figure:: images/vitoria_dm_ir_vdd.png

   Top VDD drop in run 027, in tenths of its 14 mV limit. Each partition is filled at the drop of its pins, and
   the small squares are the VDD bump points.

.. figure:: images/vitoria_dm_ir_vdd_pll.png

   ``VDD_PLL`` feed from its two bumps to the PLL in run 027. The PLL is filled at the drop of its pins.
