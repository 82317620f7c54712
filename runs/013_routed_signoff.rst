Routed partition sign-off
=========================

Runs 013 and 014 take the routed ``dm_partition`` through the sign-off command. The flow from the placed
database to GDS and the timing views is ``make partition-finish partition-gds partition-abstract``, which
takes about two minutes on four threads, and a full sign-off run takes 32 minutes on four cores. The sign-off
configuration names the finished DEF, the merged GDS, the three SRAMs with their own models, the modes
``func`` and ``shift``, the partition port budgets and the scan ports as inserted in the layout.

Hold on the scan inputs in shift mode
-------------------------------------

Run 013 timed the first routed layout with ``--only slack,electrical,clocks``. Setup met by 99 ps and the
functional hold by 12 ps, but one scan input failed hold in mode ``shift`` at every corner:

.. code-block:: text

   fail hold/shift/FF: -0.007283 ns (at least 0), scan_in[2] to engine[2].u_engine.amplitudes[12]$_DFF_P_/SI;
   2 of 5248 endpoints miss, by 0.007806 ns in all

The flow repairs hold in mode ``func``, where the scan inputs keep the relay budget of 50 ps of minimum input
delay. Mode ``shift`` gives them none. The clock tree and routing stages now hold ``scan_in`` to the shift
budget before hold repair, and the scan enable stays free there, so that every scan path is repaired. The
clock tree options that only one layout tool knows (a skew bound, a sink slew and no inverters) were dropped
at the same time, since the tree met its targets without them.

Results
-------

Run 014 is a full sign-off run of the final layout with the partition's design file, whose bench is the
top-level testbench with the partition as ``dut.u_partition0`` (all eight copies are tested). 26 checks
passed. ``gatesim`` failed on the synthesized and the final netlist alike, at 0 ns of every run and from every
start state, because the bench judges ``dm_valid`` and ``dm_bits`` before the reset has acted:

.. code-block:: text

   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload: dm_bits 111 in a
   valid word (at 0.000 us)

``record`` failed because ``runs/signoff.csv`` holds no row for the partition yet.

=======================================  ==============  ==============
Figure                                   Run 013         Run 014
=======================================  ==============  ==============
Setup WNS, func, SS                      +98.6 ps        +104.4 ps
Hold WNS, func, FF                       +11.9 ps        +9.6 ps
Hold WNS, shift, FF                      -7.3 ps         +9.6 ps
Clock latency, SS, mean                  201 ps          190 ps
Clock skew                               16 ps           21 ps
Port register skew                       7.5 ps          10.8 ps
Clock slew at registers, TT              26 ps           34 ps
Placed cells (no fill or taps)           not read        13,469
Hold buffers                             not read        1,614
Utilization                              not read        54.27 %
Signal wire length                       not read        122,883 um
Router violations, DRC markers           not read        0, 0
Power at full load, TT                   not run         31.5 mW (25.9 mW in the SRAMs)
Static drop, VDD                         not run         0.75 % (5.25 mV)
Mutants caught, all and control          not run         96.7 %, 90.0 %
=======================================  ==============  ==============

Power and drop are taken over the full-load window of the workload run (59.6 to 61.1 us), with the SRAM power
of the specification added to what their views state, so both are estimates. The drop is fed ideally at the
16 M7 pin shapes of each supply and leaves out the top's share.

The DRC deck ran on 38 of the 187 windows of the die, as the command chooses. It found 15,119 markers in 13
rules that stock blocks break too, which it does not judge. LVS traced the GDS metal to every cell pin and
treated the SRAMs as black boxes, since the kit has no layout for them. The ``rtl`` check rests 126 of its
7,519 compare points on 20,000 random cycles rather than a proof (counters of the engines).

Paths through the SRAMs rest on their typical-only views and are estimates.
