==============================================
028: realignment flag as an ECO on the 1.0 top
==============================================

Cause
-----

Release 1.1 adds ``ERROR[3]`` (frame realigned) and ``ID`` 0x444D_0101 as a functional change on the final routed
database of the 1.0 top (run 027). The patched RTL (``eco/rtl.patch``) adds eight registers: ``request`` and
``pending`` of ``u_realign_sender`` with its two acknowledge synchronizer stages in ``clk_core``, and
``realign_ack``, ``error[3]`` and the two request synchronizer stages of ``u_reg_port`` in ``clk_reg``. No tool
computes the patch between two netlists, so the ECO finds it itself.

Fix
---

The ECO runs as make stages under ``build/eco/`` (``eco/eco.mk``):

1. ``eco-synth`` synthesizes the patched copy of the RTL with the 1.0 script.
2. ``eco/cone_patch.py`` simulates the new netlist and the final 1.0 netlist from the same random values on their common
   leaves (register outputs, ports, macro outputs), so that every net carries a signature of its function. It then
   copies the input cone of each new register, and of each register whose next state changed, gate by gate until it
   meets a net whose function the 1.0 netlist already has. The solver (z3) proves every such reuse. Where a proof
   fails, the gate is copied instead.
3. ``eco/7_patch.tcl`` adds the cells and nets, reconnects the changed registers and removes the gates that only fed
   their old inputs. It then places each new cell at the middle of the cells it connects to, with every 1.0 cell
   locked. Each new register's clock pin joins the leaf net of the nearest register of its own clock, never the root.
   Each new scan register is inserted behind the nearest scan register of its clock and leaf, which it follows in that
   chain. Finally the stage routes the touched nets.
4. ``eco/7_repair.tcl`` repairs in two passes with the 1.0 ECO margins on OpenROAD's extraction (setup 20 ps, hold
   12 ps, slew and load 5%), again with every 1.0 cell locked.
5. ``eco/8_finish.tcl`` puts back every 1.0 filler that no new cell covers, under its own name, fills the rest and
   checks the wiring. ``eco-gds`` merges the unchanged partition GDS.

Attempts
--------

The first cone patch compared signatures alone, over 2,048 random patterns. It found no changed register. The ID bit
and the ``ERROR[3]`` read path only show in a read of address 0x2 or 0x3, which needs 14 address bits at 0, and random
leaves never give that. Every register whose signature matched is now proved by the solver.

The second attempt proved all 3,432 common registers in one solver run, with every cone in the solver's base context.
It took 16 minutes, and the reuse loop did not settle. After a refuted match it tried the next net of the same
signature, and many rare-condition nets share an all-zero signature. The third attempt puts each query in its own
context with only its own cones. A refuted net is copied and never matched again. Proofs cover the registers of the
two changed modules (``u_reg_port``, ``u_input_capture``: 320 registers). Registers elsewhere keep the signature
comparison, and sign-off's ``equiv`` then proves the whole netlist. The cone patch now takes 38 s:

.. code-block:: text

   cone patch: 3432 registers in both, 8 new, 0 only in the final netlist
   cone patch: 2 registers with a new next state (320 matching u_reg_port\.|u_input_capture\. proved or refuted by the solver)
   cone patch: attempt 1, 14 reused nets proved, 3 refuted
   cone patch: attempt 2, 12 reused nets proved, 4 refuted
   cone patch: attempt 3, 4 reused nets proved, 0 refuted
   changed registers: 2  (u_reg_port.reg_rdata[0], u_reg_port.reg_rdata[3])
   cells to add: 32      (8 registers, 24 gates)

The first layout patch stopped because the new ``request`` register's nearest register sat on a leaf with no
stitchable scan register (``no scan register on clknet_leaf_32_net2518 to follow``). A new scan register now takes
its reference from the nearest scan register of its clock that drives another's scan input, and that register's leaf
clocks it.

Result
------

The ECO ran on the final 1.0 database, rebuilt in this build with the DEF checksums of release 1.0
(``make release-1.0-checksums``). The whole ECO took 8 minutes at 4 threads.

.. code-block:: text

   ECO patch: removed _17263_ (AO32x2_ASAP7_75t_R), _17275_ (AND2x2), _17262_ (AO32x1), _17260_ (INVx1)
   ECO clock: u_realign_sender.pending  on clknet_leaf_33_net2518  beside u_dispatch.in_flight\[17\] (49.7 um away)
   ECO clock: u_realign_sender.request  on clknet_leaf_29_net2518  beside u_clock_reset.release_count\[0\] (46.9 um away)
   ECO clock: u_reg_port.error\[3\]     on clknet_leaf_8__07057_   beside u_reg_port.request_toggle (19.4 um away)
   ECO clock: u_reg_port.realign_ack    on clknet_leaf_10__07057_  beside u_reg_port.request_value\[11\] (63.5 um away)
   ECO patch: 32 cells added, 4 removed, 78 nets routed again
   ECO found: scene shift_ff hold  worst    -1.6 ps, 1 endpoints under 12 ps
   ECO found:   u_reg_port.u_sync_realign.stage1$_DFF_P_/D                      -1.6 ps
   ECO repair: added load_slew6302 (BUFx2_ASAP7_75t_R)
   ECO repair: added buf6303 (BUFx2_ASAP7_75t_R)
   ECO finish: 918497 start fillers put back, 179 covered by new cells
   Router markers: 0

The one hold miss was the request's synchronizer stage in mode shift, where both clocks come from ``scan_clk`` and the
crossing is a timed path. One buffer mended it. The second repair pass found nothing.

Sign-off's ``frozen`` check against the 1.0 final DEF, with the four removed gates listed under ``except``, read:

========================================  =========  ==================================
figure                                    ECO        target
========================================  =========  ==================================
cells added                               34         at most 100
1.0 cells moved                           0          0
1.0 cells removed or resized              4 + 0      at most 30
nets rerouted                             83         at most 195 (1% of 19,508)
========================================  =========  ==================================

The 19,508 signal nets are the 19,833 nets of the 1.0 top's final DEF less its 325 clock nets. Sign-off counted the
covered fillers neither as removed nor as added.

Timing of the ECO's own final report (each corner on OpenROAD's extraction), against run 027:

============================  ==========  ==========
scene                         1.0 (027)   ECO
============================  ==========  ==========
func SS setup                 +55.3 ps    +56.3 ps
func FF hold                  +12.3 ps    +12.3 ps
shift SS setup                --          +656.4 ps
shift FF hold                 --          +12.3 ps
============================  ==========  ==========

A partial sign-off of the changed top (``--only`` every check but the bench's and ``drc``) passed ``lock``, ``size``,
``structure``, ``design``, ``equiv``, ``rtl``, ``crossings`` (8 items, the two new synchronizers included),
``placement``, ``frozen``, ``parasitics``, ``electrical``, ``corners``, ``slack`` (36 items), ``grid``, ``macros``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``routing`` and ``lvs``. Its ``drc`` was stopped after a few
windows to give the machine to the release run (run 029), which signs off the whole change.

Open
----

* The solver proves only the registers of the two changed modules. Elsewhere a change that hides under a rare
  condition would escape the signature comparison, and only sign-off's ``equiv`` would catch it.
* The new registers stand 18 to 64 um from the register whose leaf clocks them. Their arrivals are in run 029's clock
  target.
