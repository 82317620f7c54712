=================================
vitoria-dm integration notes
=================================

``vitoria_dm`` is a hard macro of 419.3 x 447.7 um that sits between an FEC decoder on its north side and a client
framer on its south side. The DSP places twelve of them, each independent of the others, with its own register port,
resets and PLL. This document tells you how to place, power, clock and bring up one instance.


Views
=====

=========  ======================================================================================
View       Content
=========  ======================================================================================
GDS        ``vitoria_dm`` with the eight partitions merged in, the PLL left for its own layout
LEF        outline and pins of ``vitoria_dm``, for the chip floorplan
Liberty    timing views of ``vitoria_dm`` at the slow, typical and fast corners
netlist    Verilog netlists of the top and of ``dm_partition``
SPEF       extracted parasitics of the top and of ``dm_partition``
SDC        ``vitoria_dm_func.sdc`` and ``vitoria_dm_shift.sdc``
PLL        ``dm_pll.lef``, ``dm_pll_ss.lib``, ``dm_pll_tt.lib``, ``dm_pll_ff.lib`` and ``dm_pll_model.sv``
=========  ======================================================================================

The SRAM macros are typical-only views, so every timing figure of the SRAM paths is an estimate. The README states
which targets are measured and whether the block is signed off.


Placement and power
===================

The block is placed unrotated, so that its north edge faces the FEC decoder. All signal pins lie on the 80 um of spine
edge at the north and south sides. The block uses M1 to M9, with power on M8 and M9, so no chip-level signal may route
over it.

The block has three supply nets. ``VDD`` and ``VSS`` are fed from the bump array at a 60 um pitch over the die.
``VDD_PLL`` is at core voltage and is fed from the two bump sites nearest the PLL, which carry nothing else. The block
draws 4 mA from ``VDD_PLL``. Its static drop budgets are given in *vitoria-dm floorplan and clocking*, section Power grid
and IR drop, and they take the bumps as ideal sources.


Clocks and timing
=================

You supply ``clk_ref`` (156.25 MHz), ``clk_reg`` (200 MHz, the host's clock) and, in test, ``scan_clk`` (100 MHz). The
three are asynchronous to each other and to ``clk_core``, which the block makes in its PLL.

The FEC decoder must launch ``fec_*`` from ``clk_fec``, and the client framer must capture ``dm_*`` on ``clk_dm``. The
budgets at the pins are listed in *vitoria-dm interface*, section Port timing. The register port is timed against
``clk_reg`` at the pins with 2.2 ns on each side. The SDC files of the hand-off give the same budgets in the form the
chip's timing run reads.


Resets and test
===============

``rst_core_n`` and ``rst_reg_n`` can be asserted at any time and need no clock to be asserted. Keep ``rst_reg_n`` low
for at least 12.8 ns and ``rst_core_n`` for at least 10 ns, so the PLL control and the register port both see the
pulse. The block synchronizes both releases itself.

Tie ``test_mode`` to a pad that pulls it low, and keep ``scan_en`` low in functional mode. The block has 16 scan chains
on ``scan_in`` and ``scan_out``. Enter and leave test mode in the order given in *vitoria-dm specification*, section
Test mode, with ``clk_ref`` running.


Bring-up
========

The host brings the block up through the register port:

#. Power up with ``rst_core_n`` and ``rst_reg_n`` low, then release both.
#. Read ``ID`` and check for ``0x444D_0100``.
#. Write ``PLL_CTRL`` with ``0x0005_2000`` (reset 0, bypass 0, fb_div 32, ref_div 5).
#. Poll ``PLL_STATUS`` until bit 0 (lock) and bit 3 (core ready) are 1 and bit 4 (busy) is 0.
#. Load the count banks, the class map and the class table, each word lowest part first.
#. Read ``ERROR`` and check that it is 0, then clear it.
#. Start the FEC traffic. The first frame must carry ``fec_block_start``.

After any core reset, and after any ``PLL_CTRL`` write (which resets the core), poll ``PLL_STATUS[3]`` before you
write the tables again. If ``ERROR[2]`` is set, reload all three tables. A register reset alone also leaves the PLL in
reset, so repeat the steps from step 3.

The tables survive every reset, so you need not reload them after a core reset unless ``ERROR[2]`` is set.


Limits
======

* The subsystem has no backpressure. The FEC decoder may send 32 amplitudes in every cycle, and the framer must take
  a word in every cycle.
* A change of a class length while blocks of that class are in flight can leave those blocks with either length, so
  the stream can lose its alignment. Change lengths only with the traffic stopped or with the class unused.
* A table rewrite during traffic is exact only for blocks that start after the write is acknowledged. A count bank
  write can also spoil the index of one block per partition in flight.
* With ``ENGINES = 3`` the block does not take full-rate input and misses the latency target. The hand-off is built
  with 4.
