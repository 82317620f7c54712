Top constraint check
====================

Run 006 takes the top through ``make top`` with the functional constraints as committed, on the routed
partition views (LEF ``916ab1e1804c``, slow Liberty ``3b06cbf1a734``, written from the partition's
``8_finish`` database). It is the first top placement that passes the constraint check without a copy of
the constraints.

Cause
-----

The placement stage failed on every finding of ``check_setup``, and three kinds of finding there are not
gaps:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.      rst_core_n rst_reg_n
   Warning: There are 2 output ports missing set_output_delay.    clk_dm clk_fec
   Warning: There are 9 unconstrained endpoints.                  clk_dm clk_fec and seven first
                                                                  synchronizer stages

The reset pins and ``u_pll/lock`` have no clock, so the timer counts the synchronizer stages that they feed
as unconstrained although a ``set_max_delay -ignore_clock_latency`` bounds each of them, and the two
forwarded clock ports carry generated clocks, which take no output delay.

Fix
---

The stage now judges each finding (``flow/top/constraints.tcl``) and writes the judgement to
``build/top/5_place_constraints.rpt``:

* an endpoint passes when every path to it ends in a ``set_max_delay`` check, which the report shows as
  ``max_delay/setup group path delay``,
* an input passes when every path from it ends in such a check,
* an output or endpoint passes when it is the source of a generated clock.

Every other finding fails the stage, and so does a line of ``check_setup`` that the stage does not
understand or a count that differs from the names listed. The constraints are unchanged.

.. code-block:: text

   u_clock_reset.u_sync_core_reset.stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  960.08  247.77  712.31 (MET)
   ok  unconstrained endpoints: u_clock_reset.u_sync_core_reset.stage1$_DFF_P_/D is bounded by set_max_delay
   ok  output ports missing set_output_delay: clk_fec is the source of a generated clock
   Constraint check passed: every endpoint and port is constrained

The check was run on three broken copies of the constraints under ``build/top_backend/bad_sdc``, and
failed on each:

=============================================================  ============================================
Copy                                                           Result
=============================================================  ============================================
``fec_*`` input delays removed, whole placement stage          stage stops: 66 inputs and 64 endpoints
``clk_fec`` generated clock removed, check on run 006          2 findings: ``clk_fec`` output and endpoint
lock bound and synchronizer bound removed, check on run 006    3 findings: the stages fed by ``u_pll/lock``
=============================================================  ============================================

Removing only the bound from the reset pins leaves no gap, because the bound to every synchronizer input
still covers their paths.

Results
-------

===========================  ====================
Figure                       Run 006
===========================  ====================
Standard cells               15,109 (2,341.1 um2)
Utilization                  80.27 %
Setup WNS                    +58.3 ps
Setup TNS                    0 ps
Largest legalizing move      22.6 um
Cells in the PLL halo        0
===========================  ====================

The partition's own check needs no change: its constraints bound no path by ``set_max_delay`` and
generate no clock, and its placement lists no finding.
