Top clock tree, routing and GDS
===============================

Run 008 takes the top from placement to GDS with ``make top-finish top-gds`` on the routed partition
views of the partition's run 014 (LEF ``e4a0b4f8e48b``, slow Liberty ``bc8fa9cf2cec``, fast Liberty
``35317efef7c7``, GDS ``a23aa241e7b2``, all from its ``8_finish`` database ``032e78efd117``). Timing is
read in one session with modes ``func`` and ``shift`` at the slow and fast corners, on extracted
parasitics, with the partitions and the PLL by their views. The partition views carry the partition's
own clock latency, so the insertion and skew figures below reach the partitions' registers. The
decisions below were made on the partition's earlier views (slow Liberty ``c1146b3b902d``), on which the
same flow gave +75.5 ps of setup and +10.4 ps of hold.

Results
-------

==================================  =========================================================
Figure                              Run 008
==================================  =========================================================
Standard cells                      20,078 and 5,732 taps (2,962.8 um2), of which 3,435 hold
                                    buffers, 333 clock buffers, 22 lockup latches and 32 scan
                                    input gates
Setup WNS, func, SS                 +41.6 ps, TNS 0
Hold WNS, func, FF / SS             +10.2 ps / +36.3 ps
Setup WNS, shift, SS / FF           +577.6 ps / +797.8 ps
Hold WNS, shift, FF / SS            +10.1 ps / +36.3 ps
Insertion from ``u_pll/clk_out``    370.8 to 457.2 ps at SS, 210.4 to 266.7 ps at FF
Skew                                86.4 ps at SS, 56.3 ps at FF
Global route overflow               0
Router violations                   0 after detailed routing, 0 markers in the final check
Signal wire length                  294,315 um
==================================  =========================================================

Insertion and skew are read on the rising edge without the derates. With the 5 % derates the spread
at SS is 352.3 to 470.8 ps. The clock tree of ``clk_core`` has 15 levels from the PLL pin, and the
partitions' clock pins are reached at 225 to 250 ps at SS, to which their views add their own
tree.

Clock cells
-----------

The first tree reached 708 ps of insertion at SS with the derates. Two causes showed in the clock path:

.. code-block:: text

     2   48.96  318.91  134.33  178.21 ^ _13433_/Y (OA222x2_ASAP7_75t_L)
   ...
   u_clock_reset.gen_root_gate[0].u_root_gate.u_icg  ICGx1_ASAP7_75t_R  at 171.774 366.12

The forwarded clock port ``clk_fec`` hung on the test clock mux's output with its whole wire to the
north edge, and the root gates had drifted out of the band south of the PLL once the placement regions
were dropped. The clock stage now places the mux under the PLL's clock pin, the root gates of the west
and east partitions at the ends of that band and the spine gates beside the mux, and gives each
forwarded clock port a buffer of its own. The tree is built without copies of the muxes and gates.

===========================  ===================  ===================
Tree                         Before               After
===========================  ===================  ===================
Insertion at SS, derated     578.7 to 708.3 ps    377.5 to 495.8 ps
Skew at SS, derated          129.6 ps             118.3 ps
===========================  ===================  ===================

Mode shift
----------

The first layout was repaired in mode ``func`` alone, with ``scan_en`` freed so that the scan paths
were repaired too. The sign-off run on it failed hold in mode ``shift`` at every corner:

.. code-block:: text

   fail hold/shift/FF: -0.09634 ns (at least 0), u_table_fifo.write_gray[0]$_DFFE_PP_/QN to
        u_table_fifo.u_sync_write_pointer.stage1[0]$_DFF_P_/D; 42 of 7531 endpoints miss
   fail output_hold/shift/FF: -0.010137 ns (at least 0), u_reg_port.reg_rdata[27]$_DFF_P_/QN to reg_rdata[27]

In mode ``shift`` the scan clock reaches both trees through the test clock muxes. It enters at the north
edge beside the register mux, and the register tree is shorter than the core tree, so the register port's
flip-flops were clocked 104 ps (FF) and 204 ps (SS) before the core's. The clock stage now adds buffers
on the scan input of the register mux alone, which moves that tree in mode ``shift`` only, and repair
then runs on both modes at both corners.

=============================  ===================  ===================
Register tree in mode shift    Before               After 4 buffers
=============================  ===================  ===================
Early against the core, FF     103.7 ps             25.7 ps
Early against the core, SS     203.6 ps             5.6 ps
=============================  ===================  ===================

Routing
-------

Global routing first overflowed by 108 tracks on the horizontal layers at the east and west edges of the
south region (x = 239 um, y = 39 to 50 um). The congested nets were the queue registers of partition 1
and their logic. Synthesis leaves the logic without its unit's name, so the regions, which keep out every
cell that is not their member, held only the registers and pushed their logic out round them. Widening
the south region alone made it worse (9,841 tracks, the logic piled up above the region). Each cell now
joins the one region whose members it connects to, which put 8,750 cells into their regions, and the
overflow went to 0 with the layers' adjustments unchanged. Lowering the adjustment of M4 and M6 to a
tenth had left 19 tracks and was not kept.

Detailed routing first left 22 violations, all where I/O pins on M5 stood beside the M5 supply straps at
the north and south edges (``Lef58EolKeepOut``, ``Metal Spacing``, ``Short``). The pins are now placed in
the power grid stage, with every strap end at those edges closed to pins, and routing closes with none.

GDS
---

The merge read the PLL and partition LEF views by relative paths, which the layout reader takes from the
DEF's folder, so it made the partitions zero-sized and placed the mirrored west copies left of the die.
The sign-off run's LVS found it (``u_partition0 (dm_partition) is not at its place in the GDS``). The
paths are now absolute. The PLL has no layout and stays an empty black box, and the SRAMs inside the
partition are black boxes of the partition's GDS.

Hold repair
-----------

On the partition's views of run 014 the worst setup paths were the FEC inputs, whose capture
flip-flops took ten hold buffers each:

.. code-block:: text

   10.5 fec_amp[31] -> u_input_capture.input_amp[31]   (hold slack 65 ps in shift at FF, 109 ps in func at FF)

The buffers are placed at the clock tree stage on placement parasitics, where the path missed hold by
198 ps in mode shift at SS, and the routed tree needs fewer. Repairing hold on the global routes alone
gave more setup slack and less hold slack, and 1,400 more buffers, so it was not kept:

=================================  ====================  ====================
Hold repair                        Tree and routes       Routes alone
=================================  ====================  ====================
Setup WNS, func, SS                +10.5 ps              +52.6 ps
Hold WNS, FF                       +11.0 ps              +2.6 ps
Hold buffers                       2,764                 4,146
=================================  ====================  ====================

After the scan chain changes of run 007 (scan input gates and the new order of the register port's
flip-flops) the same flow gave +27.7 ps of setup and +5.6 ps of hold, and the sign-off run read that
hold 6 ps lower, 0.3 ps short on one relay into partition 0 (run 009). A hold margin of 15 ps instead
of 10 left the same path 0.4 ps short at sign-off, where the flow read +9.4 ps: sign-off's extraction
made the unbroken 230 um clock wire from the root gate to the partition's clock pin 12 ps slower than
the flow's. The tree now has a buffer at least every 100 um, which cuts that wire in three, and with the
margin of 15 ps gives the results table above. Sign-off's timing check passed on it, with +49.1 ps of
setup and +2.5 ps of hold.

Not run or not checked
----------------------

Most hold buffers sit on short scan and register paths, where the 5 % derates at the slow corner set
the need. Flat timing with the partitions' netlists and parasitics was not run, so paths
inside the partitions are judged by their views alone. Insertion and skew rest on the partitions' views
and their typical-only SRAM views, so they are estimates.
