===================
022: static IR drop
===================

The sign-off command's ``power`` and ``ir`` checks ran on both levels of the base build of commit ``87e6d32``, whose
routed top has the same DEF, netlist and partition views as runs 017 and 018 (the input digests in the reports agree;
only the GDS files differ, by their time stamps). Every run used ``-j 4``:

.. code-block:: text

   signoff run signoff/dm_partition.toml --only power,ir,lvs --out .../so_partition -j 4
   signoff run signoff/vitoria_dm.toml --only power,ir --out .../so_top -j 4
   make ir-maps PARTITION_SIGNOFF_DIR=.../so_partition TOP_SIGNOFF_DIR=.../so_top

Both levels meet their shares of the drop, and the top's VDD figure of run 018 comes back exactly. ``make ir-maps``
draws the three maps below from these runs' voltage files.

Why run 017 read 0.44% and run 018 1.47%
----------------------------------------

The top counts each partition copy with the ``power_mw`` of the partition's own sign-off report, and only of a report
that lists the same partition GDS among its inputs. It looks for that report beside the top's output folder and in
``build/signoff``. The partition's timing views carry no power at all (no leakage and no internal power groups), so
when no such report is found, every partition counts as 0 mW and only a note says so. Run 017 judged the top before
the partition's run on that GDS had finished, which is also why its ``levels`` check failed. Run 018 ran the partition
first, and its note reads ``each dm_partition counts with the 31.46 mW of its own run``.

A first top run of this record, made before any partition report held this build's GDS, repeated run 017 to the
digit:

.. code-block:: text

   power  14.78 mW ... note: the power of dm_partition, dm_pll is only what Liberty and power.macro_mw state
   drop/VDD      0.43843 % (at most 2), 3.07 mV at output2680 (209.601, 0.27)
   drop/VSS      0.64886 % (at most 2), 4.54 mV at u_pll (209.696, 225.808)
   drop/VDD_PLL  1.4024 % (at most 2), 9.82 mV at u_pll (209.696, 221.308)

The partition run was then repeated with ``lvs``, which puts the GDS digest into its report, and the top run after it
picked up the partition's power:

==============================  =================  ===================
Figure                          First top run      Final top run
                                here (run 017)     here (run 018)
==============================  =================  ===================
power of each partition copy    0 mW               31.46 mW
top power                       14.78 mW           266.4 mW
VDD current                     13.1 mA            372.6 mA
VDD drop                        3.07 mV (0.44%)    10.25 mV (1.47%)
VSS drop                        4.54 mV (0.65%)    9.66 mV (1.38%)
VDD_PLL drop                    9.82 mV (1.40%)    9.82 mV (1.40%)
==============================  =================  ===================

Run 017 reported the same VDD and ``VDD_PLL`` drops as the first column, and run 018 the same power and drops as the
second. Run 018's figure is the right one. A top run with ``--only`` and its own ``--out`` must have the partition's
report beside it, so check for the note above before you quote a top figure.

Partition
---------

.. code-block:: text

   PASS  power  31.46 mW on the run test=workload, mode func, corner TT
   drop/VDD  0.65671 % (at most 1), 4.6 mV at clkbuf_0__03027_ (80.514, 21.87)
   drop/VSS  0.75 % (at most 1), 5.25 mV at clkbuf_0__03029_ (80.676, 29.7)
   note: static, with ideal supplies: VDD over its 16 pin shapes on M7; VSS over its 16 pin shapes on M7

The full-load power is 31.46 mW, of which the six SRAMs take 25.87 mW: 17.17 mW from their Liberty and the
specification's 8.7 mW, which the check adds on top. The average VDD drop is only 0.29 mV. The worst lies at one
root buffer of the clock tree (``BUFx16f``, 26 uW) with five more clock buffers around it. The drop there is 4.6 mV
against 1 to 2 mV at its neighbours, so it sits in that cell's own row rails. The SRAMs' pins see 0.9 to 1.6 mV.

Static drop scales with current, so the partition keeps its 1% (7 mV) up to 7 / 4.60 x 31.46 = 47.9 mW on VDD and
7 / 5.25 x 31.46 = 41.9 mW on VSS, 33% above its full-load power.

Top
---

.. code-block:: text

   each dm_partition counts with the 31.46 mW of its own run
   drop/VDD      1.465 % (at most 2), 10.3 mV at u_partition4 (84.124, 167.28)
   drop/VSS      1.3793 % (at most 2), 9.66 mV at u_partition3 (333.096, 280.32)
   drop/VDD_PLL  1.4024 % (at most 2), 9.82 mV at u_pll (209.696, 221.308)

VDD carries 260.8 mW: 251.7 mW for the eight partitions (96.5%) and 9.2 mW for the spine's cells. The 22 VDD bumps
deliver 372.6 mA, from 10.0 to 22.8 mA each (16.9 mA on average), counted from the solver's segment currents around
each source point. The drop at each partition's pins is:

=========  ========  =========  ========
Partition  Drop      Partition  Drop
=========  ========  =========  ========
0          8.03 mV   1          8.33 mV
2          8.78 mV   3          9.37 mV
4          10.25 mV  5          9.88 mV
6          10.23 mV  7          10.18 mV
=========  ========  =========  ========

The spine's cells see up to 9.2 mV, at a clock buffer beside the PLL's south-west corner (179.2, 203.3). At 10.25 mV
the top keeps 3.75 mV of its 14 mV, so it holds 2% up to 14 / 10.25 x 372.6 = 509 mA, or 43.4 mW per partition with
the spine unchanged. Both levels therefore hold with about a third to spare, and the two worst figures add to 4.60 +
10.25 = 14.85 mV (2.12%) against the 21 mV (3%) of the total.

What limits the top
-------------------

- The solver models a partition as one node per M7 supply pin, at the pin's middle, joined to the instance. Each
  partition's 45 mA is therefore drawn along a single line at its mid-height, instead of over its area through its
  own M6 to M7 vias. Between 46% and 50% of the M7 to M8 via current of each partition flows within 9 um of that
  line (summed from ``ir/VDD.current.csv`` by a one-off script, not kept). The figure is pessimistic for that
  reason, and depends on where the line falls against the M8 straps. In partitions 6 and 7 it lies 1.2 um off the
  nearest VDD strap. On the outermost pin of partition 6, 0.77 mA then runs 1.6 um along the 0.544 um pin to the
  node, which costs about 0.9 mV.
- Each bump feeds the grid through the three VDD M9 straps under its 16 um pad, and the array gives VDD one site per
  7,200 um2. The kit's M8 and M9 have the same 0.401 ohm per square as M7, and each net has one third of each layer
  (2 um straps at a 6 um pitch), which makes 1.2 ohm per square in each direction. A sheet of that resistance,
  fed at 5 um around each site and loaded evenly out to 48 um with 17 mA, drops I x R / 2 pi x (ln(48 / 5) - 1/2),
  about 6 mV, which is most of the figure. The straps already take the layers' widest 2 um with the 1 um gap, so
  only a finer bump pitch would lower it.
- The two sites given to ``VDD_PLL`` lie beside partitions 4 and 3. Partition 4, west of the PLL, has the worst drop.
  Around the PLL and its feed, VDD loses the M8 straps from y = 208 to 238 um between x = 167 and 249 um, and the M9
  straps at x = 172 to 184 and 232 to 244 um over 52 um of their length. The spine's worst cells sit at that hole.

VDD_PLL
-------

The PLL counts with 5.60 mW, 8.0 mA: 2.80 mW from its Liberty (2.10 mW leakage and 0.70 mW internal power) and the
specification's 2.8 mW, which the check adds on top, so the PLL is counted twice. The two bump sites deliver 4.10
and 3.90 mA. The drop of 9.82 mV at 8.0 mA means 1.23 ohm from the bumps to the PLL's pins, well below the 3 ohm that
the feed was sized for. At the specification's 4 mA the drop would be 4.9 mV (0.70%). The feed is limited by the two
sites, five 2 um M9 straps under each, and M8 rows only as tall as the PLL's 1.6 um pins.

Maps
----

``make ir-maps`` (``scripts/ir_maps.mk``) reads ``ir/NET.voltage.csv`` of each level's sign-off folder. It colours
every cell's terminal drop in bins of 1.08 um (partition) or 2.16 um (top), in tenths of the level's limit, and fills
each block that has one terminal of the net (SRAMs, partitions, PLL) at that terminal's drop. For ``VDD_PLL``, which
has no cell terminals, it draws the feed's wires from ``ir/VDD_PLL.current.csv`` instead. It also prints each
block's drop and each bump's current, the sum over the segments that leave the bump's source boxes. The map stops with
``IR MAP FAIL`` on a report without a finished IR section and when its own worst terminal differs from the report's
worst drop. Both were seen to fail, on a truncated log and on a voltage file with one value changed.

What was not checked
--------------------

- Only static drop was analysed, with ideal bumps. Dynamic drop, package and bump resistance were not.
- Current density is written by the check but not judged, and was not checked here.
- No flat analysis joins the partition grid to the top's, so the top's figure keeps the lumped partition model above.
- SRAM and PLL power rest on typical-only Liberty plus the specification's figures, each counted on top of the other.
