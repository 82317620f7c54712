=======================================
018: make signoff from a clean checkout
=======================================

``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran on a fresh clone of commit ``0eee481`` with an empty build folder, an
empty home and only the tools' variables set. It rebuilt both levels from RTL to GDS (partition, its three timing
views, top, pictures, PLL views), ran ``signoff run --record`` on each level and then ``make -k checks targets``.
It took 2 h 58 min on this machine and ended with exit status 2, from the one failure below.

Both levels reached SIGNOFF PASS. Every own check and target passed but the top's scan shift, which failed before it
simulated anything: the rule passed the partition's chain count ``4`` as its chain list (``SCAN SHIFT FAIL: cannot
read 4``), because ``scripts/checks.mk`` set the list with ``?=`` under a name that the partition flow's settings
already give the count. Commit ``5dfb74b`` renames the list. On the same build, ``make scan-shift-top`` at that commit
then flushed all 16 chains of the placed top netlist, and ``TOP_SCAN_SHIFT_STAGE=8_finish`` all 16 of the routed one:

.. code-block:: text

   Wrote .../scan_top_8_finish/scan_shift_tb.sv: 16 chains, longest 1305 stages, 2626 shift cycles
   chain 15 (scan_in[15] to scan_out[15]): 1305 stages, inverting, 1322 bits compared, 0 mismatches (0 unknown), 0 stage errors: PASS
   SCAN SHIFT PASS: 16 chains of vitoria_dm

The partition's 4 chains of 548 passed on its routed netlist within the run, and the four-state reset check found
all 519 control signals known after reset. Run 019 repeats the whole ``make signoff`` on ``5dfb74b``.

The rebuilt layouts match the committed figures: the partition's rows of ``runs/signoff.csv`` came out unchanged, and
the top's rows, written for the first time, carry the figures of run 017.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vitoria_dm: 30 passed; not applicable: frozen, antenna, faults, record

   dm_partition  setup_slack_func_SS_ns 0.10443   hold_slack_func_FF_ns 0.009601
                 lines 99.73%, branches 99.44%, mutants 100% (all) and 95% (control)
                 ir_drop_pct 0.75, drc_violations 0, router_violations 0, clock_skew_ns 0.021
   vitoria_dm    setup_slack_ns 0.049112   hold_slack_ns 0.002513   power_mw 266.4
                 drop/VDD 1.465 % (at most 2), drop/VSS 1.3793 %, drop/VDD_PLL 1.4024 %
                 clock_latency_ns 0.515, clock_skew_ns 0.063, lines 98.7%, branches 96.4%
                 mutants 100% (all) and 100% (control)
                 PASS  drc  3 of 3 items passed, 5114 s
                 note: the deck ran on 378 of the die's 1890 windows; --seed draws others

The top's run took 85 minutes, most of them in DRC. The top's VDD drop reads 1.47% here against
0.44% in run 017 on the same layout. Run 017 judged the top before the partition's run had finished (its levels check
failed for that reason), while this run counts each partition copy with the 31.46 mW of the partition's own run, as its
notes say; that is the likely cause, and it was not traced further.

Own checks and targets
----------------------

==================================  ==============================  ==========
Target                              Figure                          Limit
==================================  ==============================  ==========
flat setup, func SS / FF            +23.7 ps / +284.3 ps            0
flat hold, func SS / FF             +35.2 ps / +10.6 ps             0
flat setup, shift SS / FF           +577.6 ps / +797.8 ps           0
flat hold, shift SS / FF            +35.2 ps / +10.6 ps             0
endpoints checked                   all; 7 (func) and 3 (shift)     all
                                    by set_max_delay alone
clock insertion from u_pll/clk_out  454.1 ps SS, 332.2 ps TT        600 ps
clock skew                          55.0 ps SS, 45.4 ps TT          100 ps
partition utilization               54.27%                          53%
channels between partitions         5.04 um                         10 um
SLVT share, whole design            0.00%                           32%
PLL keep-out and obstruction        0 cells, 0 shapes below M8      none
scan chains                         4 x 548, 16 x 1,305             balanced
==================================  ==============================  ==========

The endpoints that only a ``set_max_delay`` bounds are the first stages of the synchronizers fed by ``rst_core_n``,
``rst_reg_n`` and ``u_pll/lock``; their bounds hold with 742 to 991 ps to spare.

Mutants
-------

The bench of commit ``0eee481`` catches two of the three partition mutants that survived run 015: the clock gate's test
enable inverted on the front end (a core reset then leaves the class table's staging set, which a lone highest-part
write after the reset now shows) and ``stage_busy`` dropped from the front end's enable (a count word committed in
the middle of a block now shows). One survives:

.. code-block:: text

   survivor 91 (control): rtl/partition/dm_front_end.sv:199: reset_n_q stuck at 1 in 'if (reset) begin',
   in the logic of u_front_end.map_read

``map_read`` follows ``|lookup_request`` one cycle later, and the engines clear ``lookup_request`` on the first
cycle of reset, so without its own reset ``map_read`` is cleared on the second. The mutant shows only for a partition
core reset of a single cycle, and the spine holds every partition in reset for at least ``CORE_RESET_CYCLES`` (16)
cycles (specification, "Core reset"). No bench through the top can reach it, and the partition has no bench of
its own; it stays a listed weakness.

What was not checked
--------------------

- DRC ran on 378 of the top's 1890 windows (the default draw). A second run with ``--only drc --seed 2`` on the
  same layout is recorded in run 019.
- SRAM timing, power and IR drop rest on the typical-only views of the SRAMs.
- The top keeps 2.5 ps of hold at FF on the table relay into ``u_partition0``. A flow trial with the top's hold margin
  at 30 ps (not committed) lifted the router's own hold to 16.3 ps for about 2,000 more hold buffers; sign-off did not
  judge it, and the committed margin of 15 ps stays.
