=====================================================
040: release 1.2.1, the two grade stages taken back
=====================================================

Run
---

Release 1.2's sources (commit ``cf7e0ca``) with the RTL changes of design review I-1, I-2 and I-5, built from RTL to
the placed layout of each level after every change and judged there at SS with scan flip-flops, clock gates, 5% OCV
and 30 ps of uncertainty (``make partition-timing``, ``make top-place``); then both levels from RTL to GDS, the
sign-off command on copies of the build and the project's own checks and targets. The hold buffers at the top's
partition pins were traced on release 1.2's placed top (run 038's database) rebuilt from the clock tree stage.

Index add (I-2)
---------------

The one-hot finishing engine, the result's length and the 40-bit length mask are registered a cycle ahead of the
index add, from a flag that each engine raises a cycle before its result. The engine gives its rank as propagate
and generate terms, formed outside its accumulate loop, so only an AND-OR of four engines, the prefix carries and the
mask stand before ``res_index``, which loads through its own clock gate opened by ``res_early``. The result hold stage
is gone.

Placed at 0.8 ns, SS (``build/partition/timing.rpt``):

======================================  ==============================  ===========================
path                                    release 1.2                     release 1.2.1
======================================  ==============================  ===========================
engine result to ``res_index``          -52.9 ps without the hold       +9.2 ps (15 cells, RVT and
                                        stage; +72.8 and +75.2 ps with  LVT); +34.1 ps with SLVT
                                        it
type count to the engines' count        +3.3 ps                         -130.1 ps (RVT and LVT);
                                                                        +14.7 ps with SLVT
partition WNS, TNS                      +3.3 ps, 0                      +13.2 ps, 0 (with SLVT)
======================================  ==============================  ===========================

Without the hold register the index path runs about 100 um from the engines' rank registers to the result pins, and
three placements of the same RTL read +9.2, +34.1 and -75.4 ps. The type count's full-adder chain, unchanged, was split
across the partition's height by the new placement and failed by 130 ps. Both close with SLVT cells allowed beside RVT
and LVT: synthesis chose 384 of them. The last ECO pass then returns each SLVT cell with 80 ps of setup slack to LVT
(551 of 589 in the partition, 1,041 of 1,046 at the top) before LVT to RVT. The final SLVT share is 2.10% of the
partition's cells and 1.87% of the design's.

Queue count (I-1)
-----------------

Each partition raises ``res_early`` a cycle ahead of ``res_valid``, with the result's length on ``res_length``. The
spine's result queue pops the mark store, writes the entry's length and mark and counts the result at ``res_early``,
and writes the index into that entry at ``res_valid``. The packer's earliest take is in the cycle after ``res_valid``,
so the index is in its register then, with no cycle to spare, and an assertion in the queue checks it. The packer's
feed-forward inputs still start at registers (design review G-1), and the take loop has no register in it.

Placed at 0.8 ns, SS, the spine's ``clk_core`` register paths:

=================================================  ===========  ==============
path                                               release 1.2  release 1.2.1
=================================================  ===========  ==============
worst spine register path                          +21.8 ps     +49.4 ps
packer take loop (``last_take`` to ``held_age``)   +70.0 ps     +97.7 ps
queue registers to the packer's candidates         +21.8 ps     +63.3 ps
partition result pins to the queue                 +174.5 ps    +98.0 ps
=================================================  ===========  ==============

No logic was added to the take loop or its inputs, so their slack moved with the placement. The latency figures of
the locked bench fall by two cycles at 0.8 ns: 39, 38 and 41 (workload, sustained, 2-bit indices) against 41, 40
and 43. The directed worst-case test (``make latency-worst``) reads 43 cycles on the RTL at 0.8 and 1.0 ns, and 45 on
release 1.2's RTL, which it fails.

Synchronizers (I-5)
-------------------

The PLL hold, bypass and lock synchronizer, the realignment acknowledge and the table write pointer into ``clk_core``
have a third stage. The core reset is asserted from the PLL synchronizer's second stage and released from its third,
so bring-up keeps the locked bench's reset depth. ``make mtbf`` on a development build of these sources at SS and
0.8 ns reads 4e13 to 1.2e16 years for each three-stage synchronizer, against 1.1 to 2.1 years in release 1.2, and the
two-stage ``rst_core_n`` synchronizer about 100 years at its counted 1 MHz rate. The release run's figures are in
run 041.

Hold buffers at the top's partition pins
----------------------------------------

Every one of the 405 endpoints that release 1.2 buffered at partition pins (613 buffers) is a partition input, one hop
from a spine relay register: the table loader's copies of ``tbl_addr`` and ``tbl_data``, the dispatch relay of
``blk_amp`` and the partition reset. No partition output had a hold buffer.

==============  =========  =======  =========  ==================  ======================
pin group       endpoints  buffers  launch ps  capture at pin ps   slack before buffers
==============  =========  =======  =========  ==================  ======================
``blk_amp``     75         75       205.0      140.8               +8.0 ps mean, +1.4 worst
``rst_core_n``  2          4        205.8      140.8               -3.2, -5.5
``tbl_addr``    96         172      200.0      129.0               -2.7, -13.0
``tbl_data``    232        362      199.7      128.3               +0.9, -9.2
==============  =========  =======  =========  ==================  ======================

Figures at FF on run 038's final layout. The partitions' registers sit 117 ps behind their clock pin (the view's
register latency), so 40 to 60 ps after the relay registers that launch into them, and the hop of clock-to-output and
wire (about 48 ps) keeps -13 to +8 ps of hold against the 14 ps margin. The tree builder, bound at 60 ps of skew, left
the partitions, the farthest sinks from the root gates, at the late edge of that window and the relay registers at its
early edge. With the bound at 30 ps it delays the spine registers to meet the partitions. On run 038's placement:

========================================  ===========  ===========
figure                                    60 ps bound  30 ps bound
========================================  ===========  ===========
hold buffers at partition pins            613          270
hold buffers at the top                   1,137        844
top setup at SS (sign-off)                +29.3 ps     +47.9 ps
top hold at FF (sign-off)                 +14.0 ps     +13.6 ps
skew at SS                                66.0 ps      56.5 ps
========================================  ===========  ===========

Three other changes were tried and dropped: views whose shortest clock path is the registers' latency (the tree came
out identical), each partition's root gate moved up its branch (the gate on the test mux's output slowed the whole
tree, and limited to buffer-driven nets it added hold buffers), and later clocks on the relay registers (their own
input hold is about 15 ps, so the buffers would move one hop upstream). 166 of the 270 remaining buffers are at
partitions 0 and 1, whose pins are latest on their wire from the root gates.

Static drop
-----------

The partition's sign-off VSS drop rose to 1.13% (7.94 mV at ``clkbuf_0__03166_``, limit 1%) on the first build of the
new RTL. The engines' clock gates and clock buffers stood at the row ends in the channel beside bank 1's west edge,
which has no pins, 3 to 4 um from the last M5 strap on the thin M1 and M2 rails. An M5 strap pair beside bank 1's west
edge and bank 2's east edge brought it to 0.78% (VDD 0.66%).

The top's VDD drop peaked at the PLL halo's west edge in release 1.2 (sign-off 1.864%, own estimate 1.99%, against
the 1.8% at which design review G-4 asks for more metal). The M8 and M9 straps are at their widest (2 um), so a net
gains metal only by taking another net's slots. Three causes were found and fixed in the top's grid:

* the VDD_PLL feed filled its bump pad with five M9 straps, and the grid then cut every VDD strap on M9 and M8 across
  the spine strip beside the halo, which got VDD through M7 alone. The feed is now drawn into the finished grid, on
  the VSS slots under its pads and on the VDD slots over the halo only;
* the rows end at the halo's edges 5 um beyond their last M5 strap, where the clock buffers stand. M5 straps were
  added at both edges, over the halo's height only;
* sign-off draws each partition's current at the middle of its 16 M7 pins, and in the southern rows that line falls
  on an M8 VSS strap, so the current ran up to 2.8 um along the 0.544 um M7 pin. M8 VDD tabs from the nearest VDD
  strap to each VDD pin's middle, with the VSS strap cut back 1 um around them, give it a short path. Part of this
  gain rests on where sign-off puts the current, so the gain in silicon is smaller. VSS tabs were tried as well and
  raised VDD to 1.870%, since they cut the VDD straps that the northern rows' pins land on.

====================================  ===============  ===============  ===============
sign-off drop, top (own estimate)     release 1.2      feed and halo    with VDD tabs
====================================  ===============  ===============  ===============
VDD                                   1.864% (1.99%)   1.744% (1.84%)   1.611% (1.70%)
VSS                                   1.649% (1.73%)   1.635% (1.73%)   1.637% (1.73%)
VDD_PLL                               1.446% (1.62%)   1.438% (1.62%)   1.438% (1.62%)
====================================  ===============  ===============  ===============

The first column is run 038's layout, the others the release 1.2.1 design with each partition at 37.45 mW. Global
routing kept its overflow of 8 tracks on 4 gcell edges, and sign-off's slack check read the same figures before and
after the tabs. The release run's drop is in run 041.

What was not judged
-------------------

The builds of this record are development builds. Every figure of the release is that of run 041, on a fresh clone.
The two-gap latency sweep and the take-delay search are exhaustive over their cases, not proofs on the RTL.
