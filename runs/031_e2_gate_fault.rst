=================================================
031: E-2 at gate level, a netlist with the fault
=================================================

Design review row E-2 requires that ``ERROR`` reads 0 in the first access after ``rst_reg_n`` while the core is still
in reset, although the core's realignment registers hold power-up values with ``clk_core`` stopped. At gate level
``make reset-ones-realign`` checks this on the changed top's final netlist. This run gave that check a netlist that
carries the fault, to see it fail.

Faulty netlist
--------------

The fault is the register port without its core-in-reset mask. It is made from ``eco/rtl.patch`` in a scratch folder
of the build, with both ``core_in_reset`` terms of the realignment path removed:

.. code-block:: text

   sed -e 's/^+    end else if (!core_in_reset) begin$/+    end else begin/' \
       -e 's/^\(+  assign error_set\[3\] = realign_request_sync && !realign_ack\) && !core_in_reset;$/\1;/' \
       eco/rtl.patch > build/e2/rtl_fault.patch

.. code-block:: text

   +  always_ff @(posedge clk) begin
   +    if (reset) begin
   +      realign_ack <= 1'b0;
   +    end else if (!realign_request_sync) begin
   +      realign_ack <= 1'b0;
   +    end else begin
   +      realign_ack <= 1'b1;
   +    end
   +  end
   ...
   +  assign error_set[3] = realign_request_sync && !realign_ack;

The ECO's own synthesis target built it, with its folder and patch list pointed elsewhere, and the check then ran on
it through the new ``REALIGN_ONES_NETLIST``:

.. code-block:: text

   make THREADS=4 eco-synth ECO_BUILD=build/e2 \
     ECO_PATCHES="build/e2/rtl_fault.patch eco/bench.patch eco/model.patch"
   make THREADS=2 reset-ones-realign ECO_BUILD=build/e2 \
     ECO_PATCHES="build/e2/rtl_fault.patch eco/bench.patch eco/model.patch" \
     REALIGN_ONES_NETLIST=build/e2/synth/vitoria_dm.v REALIGN_CHECKS_BUILD=build/e2/checks_fault

Synthesis gave 12,934 cells and 3,440 registers (the patched RTL of the release gives 12,903 and 3,440).

The check passed on the fault
-----------------------------

The check as it stood, one run from all ones, passed on the faulty netlist with the same lines as on the release:

.. code-block:: text

   ERROR 0x00000000 with PLL_STATUS 0x00000012 after the register reset at 245.0 ns
   RESET XCHECK PASS: 7 signals known after reset

Every flip-flop of the kit stores the complement of its output and drives ``QN``, so a start with every cell state at
1 starts every register low. The request therefore started at 0, as a probe of the request's ``QN`` showed, and there
was nothing to mask. Design review row E-2 says that the first plan read ``ERROR[3]`` as 1 in gate simulation from all
ones, but the kit's cell models do not give that.

A start from all zeros, which starts every register high, does not show the fault either. The PLL control then starts
with bypass high and passes ``clk_ref`` to the core for two edges (9.6 and 16.0 ns) before its reset clears bypass.
The core reset, also high, clears the request at the first of them, so the register port never sees it. No uniform
start can hold the request high with the core clock stopped, because the request and the PLL control's registers are
the same kind of cell.

Fix
---

``reset-ones-realign`` now makes three runs of the same bench on the same netlists:

* from all ones, the command as before,
* from all zeros, so that every register has also started high,
* with ``u_realign_sender.request`` and ``u_realign_sender.pending`` high and the rest of the design unknown, in four
  states. The PLL model keeps ``clk_core`` stopped while bypass is unknown, so this is the power-up of E-2.

``scripts/reset_xcheck.tcl`` takes the registers by name (``-high``), finds each as one flip-flop in the netlists
whatever suffix synthesis gave it, fails when a register is missing or its cell has no ``QN``, and starts those cells
from a zero state. The simulation hook in ``tools/`` starts listed instances in two states and the rest unknown. The
first run's command is unchanged, and without ``REALIGN_ONES_NETLIST`` the check reads the final netlist as before.

Results
-------

==============================================  ==============  ==============  ==================
netlist                                         all ones        all zeros       request held high
==============================================  ==============  ==============  ==================
faulty patch, synthesized                       PASS            PASS            FAIL
release patch, synthesized (``eco-synth``)      PASS            PASS            PASS
final netlist, ``build/eco/top/8_finish``       PASS            PASS            PASS
==============================================  ==============  ==============  ==================

Faulty netlist, third run:

.. code-block:: text

   Register u_realign_sender.request starts high: DFFHQNx1_ASAP7_75t_R u_realign_sender.request$_DFFE_PP_
   Register u_realign_sender.pending starts high: DFFHQNx1_ASAP7_75t_R u_realign_sender.pending$_DFFE_PP_
   Start state: unknown, 2 registers high
   ERROR 0x00000008 with PLL_STATUS 0x00000012 after the register reset at 245.0 ns
   ERROR: tests/reset/dm_reset_xcheck_tb.sv:205: ERROR reads 0x00000008 after the register reset with the core in reset, not 0
   RESET XCHECK FAIL: 1 of 7 signals
   make: *** [scripts/checks.mk:98: reset-ones-realign] Error 1

Final netlist, third run:

.. code-block:: text

   Register u_realign_sender.request starts high: SDFHx1_ASAP7_75t_R u_realign_sender.request$_DFFE_PP_
   Register u_realign_sender.pending starts high: SDFHx1_ASAP7_75t_R u_realign_sender.pending$_DFFE_PP_
   ERROR 0x00000000 with PLL_STATUS 0x00000012 after the register reset at 245.0 ns
   ERROR 0x00000000 with PLL_STATUS 0x00000011 after the register reset at 1780.0 ns
   RESET XCHECK PASS: 7 signals known after reset

On the final netlist a probe showed the request high until the core clock started, between 360 and 380 ns, and
``realign_ack`` low all that time. ``make reset-ones-realign`` now takes 5 min 42 s on the final netlist at two threads, against 1 min
45 s for the one run before. The four-state RTL check (``reset-xcheck-realign``) also fails on the faulty patch, with
``ERROR`` reading ``0x0000000X`` at 245.0 ns.

What the check covers
---------------------

The third run covers the first access after ``rst_reg_n`` with the core held, the accesses until the core runs, and
the later register reset alone, on the final netlist without delays. The other registers start unknown, so that run
also shows at gate level that every output that the bench watches is known after reset. It does not cover these:

* Only ``request`` and ``pending`` start high. The core-side acknowledge synchronizer starts unknown, and no run
  starts the request high with the core clock running.
* The bench drives no FEC input, so no realignment comes from traffic. Realignments near a reset are covered by the
  patched bench's ``realign`` run in RTL and in sign-off's gate simulation, not here.
* Bypass unknown at power-up counts as low in the PLL model. The start with bypass high is the all-zeros run.
* Timing is not simulated (``-nospecify``), and the crossing is judged by the clock-domain check of sign-off.
