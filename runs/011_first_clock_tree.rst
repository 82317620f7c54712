First partition clock tree
==========================

Run 011 builds the clock tree of ``dm_partition`` on the placement of run 002 with ``make partition-cts``. The
first attempt followed the usual advice for SRAMs: their clock pins were taken off the clock root before the
tree was built, and each was hung afterwards on the nearest leaf net of the ungated tree. The tree used RVT
buffers and was estimated on M5 wires.

What failed
-----------

The registers came out at 279 to 289 ps of insertion at the slow corner, above the 250 ps that the partition
may spend. The SRAMs were far worse. A leaf buffer that already drove up to 64 registers took the 25 fF clock
pin of an SRAM and up to 53 um of extra wire, so the SRAM clocks arrived late and hold failed at every SRAM
input:

.. code-block:: text

   network latency u_banks.u_bank3.u_ram/clk                484.8 ps (slow corner)
   [INFO RSZ-0046] Found 959 endpoints with hold violations.
   final |  7 | 2740 | 0 | +2.7% | -84.831 | -9137.894 | u_front_end.u_class_map.u_ram/wd_in[217]
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2740 buffers

Fix
---

The tree builder of the layout tool balances macro clock pins with the registers when they stay on the clock
net, so the SRAMs now stay on the tree. LVT tree buffers (``BUFx4`` to ``BUFx16f``) replace the RVT ones. This
run also bounded skew to 30 ps and register clock slew to 60 ps, and allowed no inverters. Run 013 dropped
those three options, which only one layout tool knows, and the tree still met its targets. Both variants of
this table were built on the same placement before the choice was made.

=======================================  ======================  ======================
Figure (slow corner unless noted)        SRAMs hung, RVT         SRAMs on the tree, LVT
=======================================  ======================  ======================
Register insertion                       279 to 289 ps           215 to 228 ps
SRAM clock arrival                       up to 485 ps            227 to 235 ps
Hold WNS before repair (fast corner)     -99.1 ps                -15.1 ps
Hold buffers                             2,740, still failing    1,015, all met
Setup WNS after repair                   +77.8 ps                +96.4 ps
=======================================  ======================  ======================

The clock gates sit one level below the root, about 190 ps ahead of their registers, so the enable paths of
the gates lose that time. They still met setup with room to spare.
