First top placement
===================

Run 004 takes the netlist of run 003 through floorplan, power grid, scan swap and placement with
``make top``, on the placed partition views whose LEF and slow Liberty hash to ``916ab1e1804c`` and
``3b06cbf1a734``. Timing is read at the slow corner in mode ``func`` on placement parasitics and ideal
clocks, with the partitions and the PLL by their slow views (the partition views have no clock latency yet).
Run 005 is the same flow with the partition's timing view replaced by one written from the partition port
budgets alone (inputs need their data 0.60 ns before the next edge, outputs are valid 0.60 ns after the
edge), so it shows whether the spine keeps its side of the budgets whatever the partition does inside.
That view lives under ``build/`` only.

Constraint check
----------------

With the functional constraints as committed (SHA-256 ``c2f7a2d413c7``) the placement stage stops at its
constraint check:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.      rst_core_n rst_reg_n
   Warning: There are 2 output ports missing set_output_delay.    clk_dm clk_fec
   Warning: There are 9 unconstrained endpoints.                  clk_dm clk_fec and the first stage of
                                                                  seven synchronizers, fed by the reset
                                                                  pins and by u_pll/lock

The bounds of the reset pins and of the lock pin are written as ``set_max_delay`` from startpoints that
have no clock, which the timer does not time. The figures below come from the same flow with a copy of
the constraints under ``build/`` that adds, for the check alone, input delays on the two reset pins and
the lock pin and output delays on the two forwarded clock ports. These gaps stay open in the constraints.

Floorplan
---------

==========================  ======================================================================
Item                        Run 004
==========================  ======================================================================
Partition                   169.614 x 108.000 um, from its LEF
Die and core                419.256 x 447.660 um
Spine                       80.028 um
Channels                    5.040, 5.040 and 5.040 um
PLL                         at (189.648, 203.808) ``R0``, halo (179.648, 193.808) to (239.648, 253.808)
Rows                        1,811, in the spine only, 2 um clear of the partitions' pin edges
Taps and end caps           5,732
==========================  ======================================================================

The regions guide global placement:

==========  =========  =============================================  =====================================
Region      Members    Box (um)                                       Content
==========  =========  =============================================  =====================================
relay0..7   98 each    8.034 um strips beside each partition's        block, table and reset relays, the
                       block and table pins                           partition's in-flight and drain counters
north       539        (179.648, 387.660) to (239.608, 447.660)       capture, dispatch, register port, FIFO
loader      47         (179.648, 253.808) to (239.648, 265.808)       table loader, just north of the halo
clock       81         (179.648, 181.808) to (239.648, 193.808)       clock mux, root and spine gates, PLL control
south       1,995      (179.648, 0.000) to (239.608, 60.000)          result queues, packer, output register
==========  =========  =============================================  =====================================

Power grid
----------

The spine has M1 and M2 rails and M5, M6 and M7 straps. M8 and M9 carry 2 um straps at a 6 um pitch over the
whole die, which join the partitions' M7 pins and the PLL's M8 ground pins. The bump array (6 x 8 at 60 um)
is anchored on the PLL, so the two VDD_PLL sites, (179.648, 193.808) and (239.648, 253.808), are both 42.4
um from its centre. Each feeds five 2 um M9 straps that meet M8 extensions of the PLL's four VDD_PLL pin
rows. The grid check passed on VDD, VSS and VDD_PLL. The bumps give 66 VDD, 72 VSS and 10 VDD_PLL source
points on M9 (``build/top/power_sources.toml``). A static analysis outside the flow, of the same grid placed
on the earlier partition LEF (``eb70a7966ed5``), at TT with 35 mW for each partition drawn at one point of
its pins (an assumption, not a measured power), read 1.61 % on VDD, 1.44 % on VSS and 0.40 % on VDD_PLL. It
is an estimate, not the sign-off figure.

Results
-------

===========================  ====================  ====================
Figure                       Run 004               Run 005 (budget view)
===========================  ====================  ====================
Standard cells               15,125 (2,343.2 um2)  15,309 (2,366.5 um2)
Utilization                  80.27 %               80.28 %
Setup WNS                    +63.8 ps              -9.8 ps
Setup TNS                    0 ps                  -35.9 ps
Hold WNS, ideal clocks       -7.0 ps               not read
Largest legalizing move      21.0 um               22.1 um
Cells in the PLL halo        0                     0
===========================  ====================  ====================

Utilization counts cells, taps and macros over the core, and the table of runs counts cells with the taps
and the nine macros (20,866 and 21,050). The spine itself holds 2,510 um2 of cells and taps in about 32,000
um2. The worst setup paths of run 004 run from a queue's read pointer through the packer's selection, 20
cells deep, all inside the south region:

.. code-block:: text

   63.8 gen_queue[5].u_result_queue.read_pointer[0] -> gen_queue[3].u_result_queue.count[2]
   65.3 gen_queue[5].u_result_queue.read_pointer[0] -> u_merge_packer.pack_mode[1]

In run 005 the tightest paths run from the result pins of partition 0 to its queue count at the south
end, about 330 um, which is longer than the 200 um that the budgets assume:

.. code-block:: text

   -9.8 u_partition0/res_valid -> gen_queue[0].u_result_queue.count[*]
   -9.3 u_partition0/res_valid -> u_dispatch.drain[*]

On the partition views of the hour before (LEF ``eb70a7966ed5``, same outline) the same flow gave +6.1 ps
there, so the spine meets these budgets to within about 10 ps, and the sign of the figure follows the
partition's pin order. The hold miss is the capture of ``fec_amp`` with a minimum input delay of 0, before
any hold repair.

Decisions
---------

Each row below is this flow with one change, on the budget view, since the budget view shows the spine's own
wires. These runs were made on the earlier partition LEF (``eb70a7966ed5``), on which run 005 itself gave
+6.1 ps. The in-flight and drain counters count each partition's blocks and results and enable its root
gate. Left with dispatch at the north edge, they read ``res_valid`` of the south partitions over 350 um, so
the floorplan puts them with the relays beside their partition. The table loader drives the relays of all
eight partitions, and a band just north of the PLL halo shortens its longest wire from about 340 um to about
200 um. Repair buffers join the region of the cell that they were split from, and the legalizer takes each
region as a fence for all other cells. Kept through legalization, the regions pulled repeaters of long wires
back into their unit and pushed unit logic out, so they now guide global placement only and are dropped
before legalizing. Setup repair after ``repair_design`` is needed for the spine's long wires.

=====================================  ==========  ===========  ============  ============================
Change from run 005                    WNS         TNS          Largest move  Worst path
=====================================  ==========  ===========  ============  ============================
none (run 005, earlier LEF)            +6.1 ps     0 ps         17.8 um       result pin to queue count
counters with dispatch at the north    -62.0 ps    -2,715 ps    16.0 um       partition 6 ``res_valid`` to
                                                                              ``u_dispatch.in_flight``
table loader at the north              -28.4 ps    -747 ps      25.3 um       result pin to queue count
regions kept through legalizing        -279.3 ps   -1,007 ps    210.5 um      ``block_amp`` to dispatch relay
no setup repair                        -407.0 ps   -48,574 ps   20.6 um       dispatch pointer to relay
=====================================  ==========  ===========  ============  ============================

The loader's row is within the placement's noise: on the current LEF the same change gave +5.8 ps against
-9.8 ps for run 005. Its own broadcast to the relays is what the band improves, from 176 ps of slack with
the loader at the north to 283 ps, both on the current LEF.
With the partitions' own views on that LEF, keeping the regions through legalizing gave +36.3 ps and a
largest move of 35.1 um, against +66.6 ps and 16.7 um without them.

Not run or not checked
----------------------

No clock tree, hold repair, routing or congestion map was run. The scan flip-flops are swapped but not
stitched: their scan inputs stay on a tie cell until the chains run through the partitions with lockup
latches. The constraint gaps above are open, and ``signoff run --early`` was not run on this placement.
