========================================================
041: release 1.2.1 (the grade within its latency budget)
========================================================

Run
---

Commit ``7e14e99`` on a fresh clone with an empty build folder (a link to a new folder under ``/var/cache``) and an
empty home. ``make signoff`` ran 06:50:50 to 07:42:12 UTC with status 0 and ``make release`` 07:42:12 to 08:11:05 with status 0.
Job counts: 9 for each sign-off run and 3 own checks of 2 threads beside them in ``make signoff``, 5 + 10 in ``make
release``. Peak memory in use on the whole machine, sampled every 10 s: 33.8 GB of 47 during ``make signoff``, with
the DRC draws of seeds 2 and 3 beside it from 07:00, and 36.6 GB during ``make release``, with ``make figures``
(2 threads), ``make mtbf``, ``make mutant-tests``, ``make latency-worst``, ``make grade-pll`` and the DRC draws
beside it. The hand-off manifest reads ``built from commit 7e14e99``, read at the start of ``make signoff``; the run
rewrites ``runs/signoff.csv`` and the drop maps, which are committed after it. The layout pictures came out the same
as those committed.

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS dm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff:  SIGNOFF PASS vitoria_dm: 30 passed; not applicable: frozen, antenna, faults, record
   make release:  SIGNOFF PASS dm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make release:  SIGNOFF PASS vitoria_dm: 31 passed; not applicable: frozen, antenna, faults

Figures
-------

Sign-off (``report.json`` of ``make signoff``), each level alone:

=======================  ==========================  ====================================================
figure                   dm_partition                vitoria_dm
=======================  ==========================  ====================================================
period                   0.8 ns                      0.8 ns (``core_period_ns``)
setup slack, SS          +23.5 ps                    +26.8 ps
hold slack, FF           +15.5 ps (both modes)       +12.7 ps (func), +13.4 ps (shift)
clock latency, skew      216.4 ps, 21.2 ps           527.4 ps, 144.8 ps (``scan_clk`` in mode shift)
static drop              VDD 0.66%, VSS 0.78%        VDD 1.61%, VSS 1.64%, VDD_PLL 1.44%
cells (placed)           12,822                      17,926
coverage                 lines 100%, branches 100%   lines 99.0%, branches 96.9%
mutants                  96.7% all, 85% control      96.7% all, 85% control
bench latency            39, 38 sustained, 41 short  39, 38 sustained, 41 short
DRC                      0 violations                0 violations
=======================  ==========================  ====================================================

Sign-off's clock figures of the top are those of ``scan_clk`` in mode shift, whose sinks span the ``clk_core`` and
``clk_reg`` trees (504.4 to 649.2 ps at SS, joined by lockup latches). In mode func ``clk_core`` spans 381.8 to
406.4 ps at the top's sinks (24.5 ps).

Own checks and targets (``build/checks_targets.log``):

* flat timing of both levels, every endpoint: setup +18.4 ps at SS in mode func (``fec_valid`` into
  ``u_input_capture``; the worst register path +23.6 ps, the partition's type count), hold +12.7 ps at FF in mode
  func (``reg_wdata[28]``) and +14.0 ps in mode shift;
* forwarded clocks at SS, TT and FF: ``clk_fec`` setup +62.0 ps (SS), hold +48.2 ps (FF); ``clk_dm`` setup +126.4
  ps, hold +31.8 ps;
* clock tree: insertion 437.0 ps at SS over 21,800 registers of ``clk_core``, skew 54.2 ps (SS) and 42.2 ps (FF);
  the 48 SRAM clock pins 71.2 to 85.8 ps before their partition's mean at SS and 34.3 to 48.0 ps at FF;
* idle power 2.38% (1.703 of 71.480 mW of standard cells at TT);
* SLVT 2.10% of the partition's cells, 0.57% of the spine's, 1.87% of the design's;
* utilization 53.41% at the floorplan (54.20% routed);
* scan shift through all 16 top and 4 partition chains on the final netlists; the four-state reset checks on the
  final netlist (unknown start, all ones, all zeros, realignment request held high) and the reset length;
* ``make latency-worst-gates``: 43 cycles on the final netlists at 0.8 ns; ``make grade-pll-gates`` passes.

Beside ``make release``, on the same build and sources:

* ``make latency-take-delay`` and ``make latency-worst``: the take-delay search passes and the directed test reads
  43 cycles on the RTL at 0.8 ns and 1.0 ns; ``make grade-pll`` passes; ``make mutant-tests`` passes, with all of
  its faults caught;
* ``tb/run.sh all +period_ns=1.0`` in the main checkout, whose RTL, bench and design files equal those of
  ``7e14e99``: 12 of 12 runs pass;
* ``make mtbf`` (tau 20.8 ps, T0 4.2 ps at SS): each three-stage synchronizer into ``clk_core`` 4.0e13 to 1.2e16
  years at 0.8 ns and the bounding rates, the two-stage ``rst_core_n`` synchronizer 100 years at its counted 1 MHz,
  100 years together;
* ``make ir-estimate`` with the grade's SRAM and PLL figures, on this run's sign-off drop: partition VDD 0.70%, VSS
  0.83%; top VDD 1.70%, VSS 1.73%, VDD_PLL 1.62%;
* ``make figures``: hold buffers 486 in the partition (485 on scan hops) and 733 at the top (256 at partition pins,
  314 at chip ports, 111 on scan hops, 27 register to register, 25 other); Vt mix R 92.3%, L 5.6%, SL 2.1% of the
  partition's cells and R 93.2%, L 6.2%, SL 0.6% of the top's.

DRC
---

Sign-off's deck reads a fifth of each die's windows of 10 um, drawn by seed. Beside the release runs, on copies of the
same final layouts (the GDS files' sums checked equal), ``signoff run ... --only drc --seed 2`` and ``--seed 3`` ran
at both levels, niced, the partition's from 07:00 to 07:14 (2 jobs each) and the top's from 07:14 to 08:40 (3 jobs
each). Distinct windows read (``scripts/drc_windows.py``):

=========  ============  ======================  ======================  ========================
die        default draw  seed 2 (new windows)    seed 3 (new windows)    distinct windows read
=========  ============  ======================  ======================  ========================
partition  38            38 (18)                 38 (14)                 70 of 187
top        378           378 (235)               378 (195)               808 of 1,890
=========  ============  ======================  ======================  ========================

No draw found a violation.

Not run or open
---------------

* The specification's skew limit is read for ``clk_core`` from the PLL output pin. Sign-off's top skew figure is the
  scan clock's across two trees in mode shift (144.8 ps, 96.5 ps in release 1.2), which no limit bounds.
* Part of the top's VDD drop gain rests on sign-off drawing each partition's current at the middle of its pins
  (run 040).
* DRC reads three draws of windows at each level, not the whole die.
