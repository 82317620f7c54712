==========================================
025: post-route ECO and hold at both levels
==========================================

Cause
-----

Up to run 019 both levels repaired timing only before detailed routing. Run 018 left the top with 2.5 ps of hold at
FF, on the table relay into ``u_partition0``, while the router's own report after routing read 10.1 ps there. The
partition kept 9.6 ps alone, and the same paths read 4 to 6 ps worse inside the flat design.

Two causes lie behind the gap between the router's figure and sign-off's:

* The router's extraction reads about 7% more wire capacitance than OpenROAD's extraction with the kit's via
  resistances, which is what sign-off reads. On the routed partition the totals were 19.37 pF against 18.02 pF. More
  capacitance slows the data paths, so hold at FF looked better in the flow than at sign-off.
* The stock hold repair after global routing strings many buffers on a few endpoints. On the partition of this run it
  put 475 buffers and 308 resizes on the 10 endpoints under its 10 ps margin, and on the top 2,981 buffers on 341
  endpoints. Its figures are then read on global-route estimates, which detailed routing moves by several
  picoseconds.

Fix
---

A stage ``7_eco`` now stands between routing and finishing at each level (``flow/partition/7_eco.tcl``,
``flow/top/7_eco.tcl``, procedures in ``flow/common/eco.tcl``):

1. OpenROAD extracts the routed DEF with the kit's via resistances (``flow/common/extract.tcl``), as sign-off does.
2. The router reads those parasitics at every scene (``ss`` and ``ff``, and the top's ``shift_ss`` and ``shift_ff``),
   prints the worst slack of each and lists every endpoint inside the margins.
3. It repairs slew and load with 5% margins, setup at 20 ps if any endpoint lies under it, and hold: one ``BUFx2``
   before each endpoint under the hold margin (16 ps in the partition, 12 ps at the top), round by round.
4. It legalizes the new cells, removes the wires of every net whose pins changed or moved, and routes them again
   incrementally.
5. The stage runs twice, each pass on a fresh extraction, since a buffer that splits a net speeds up the net's other
   loads (one pass left a partition SRAM input at 11.2 ps).
6. Each corner is then timed alone on the final extraction (``flow/common/eco_judge.tcl``), and finishing, the
   partition views and flat timing read that extraction.

The stage prints what it found and changed, and runs in every build even when it finds nothing. Hold repair after
global routing now uses the same one-buffer-per-endpoint procedure.

Runs
----

First, the ECO alone on the routed databases of run 018 (the same layouts):

.. code-block:: text

   ECO before: scene ff       hold  worst     2.5 ps, 75 endpoints under 12 ps      (top)
   ECO hold: 75 buffers, 0 endpoints still under 12 ps
   ECO after ff: hold  worst    12.0 ps
   ECO before: scene ff       hold  worst    10.5 ps, 56 endpoints under 16 ps      (partition)
   ECO after ff: hold  worst    15.6 ps

The 2.5 ps that sign-off read on run 018 came back exactly from the new extraction. Of the top's 75 endpoints, 46 were
table inputs of ``u_partition0``, 24 of ``u_partition7`` and 5 the PLL's divider inputs. Of the partition's 56, 33
were scan inputs of engine registers, 7 SRAM inputs and the rest front-end registers. The stock repair put 782 buffers
and 214 resizes on the same 56 endpoints; the ECO put 58.

Then the whole flow with the new hold repair after global routing and the two-pass ECO, rebuilt from the floorplan:

==================================  =====================  =====================
Figure                              dm_partition           vitoria_dm
==================================  =====================  =====================
hold buffers after global routing   10 (stock: 475)        136 (stock: 2,981)
hold at FF before the ECO           2.3 ps (234 under 16)  4.6 ps (68 under 12)
ECO buffers, both passes            244                    68
hold at FF after the ECO            16.0 ps                12.3 ps
setup at SS after the ECO           104.3 ps               58.4 ps
==================================  =====================  =====================

Sign-off read the same layouts in run 027 (the DEFs of this rebuild and of run 027 have the same checksums):

.. code-block:: text

   dm_partition  setup_slack_func_SS_ns 0.104304   hold_slack_func_FF_ns 0.016014   hold_slack_func_SS_ns 0.015928
   vitoria_dm    setup_slack_func_SS_ns 0.055285   hold_slack_func_FF_ns 0.012304
   flat          PASS setup/func/ss: worst slack 37.6 ps   PASS hold/func/ff: worst slack 12.7 ps

==============================  ====================  ====================
Sign-off figure                 run 018               run 027
==============================  ====================  ====================
partition hold at FF            +9.6 ps               +16.0 ps
partition setup at SS           +104.4 ps             +104.3 ps
partition placed cells          13,469                13,248
top hold at FF                  +2.5 ps               +12.3 ps
top setup at SS                 +49.1 ps              +55.3 ps
top placed cells                20,078                19,226
flat hold at FF                 +10.6 ps              +12.7 ps
flat setup at SS                +23.7 ps              +37.6 ps
==============================  ====================  ====================

The ECO's own timing of each corner matched sign-off's at FF to the tenth of a picosecond (16.0 ps in the partition,
12.3 ps at the top). The partition's worst hold is now at SS, where sign-off reads 15.9 ps and the ECO's own timing 16.5 ps,
and hold inside the flat design came out 3.3 ps below the partition's own figure at FF.

Open
----

* The hold repair after the clock tree is still the stock one; it added 1,128 buffers on 596 partition endpoints,
  about two an endpoint, which was not worked back.
* The ECO's own session reads stale parasitics on a net that a buffer split, so a second pass is needed; a third was
  not.
