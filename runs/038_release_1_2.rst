=================================
038: release 1.2 (1.25 GHz grade)
=================================

Run
---

Commit ``0b62ad1`` on a fresh clone with an empty build folder (a link to a new folder under ``/var/cache``) and an
empty home. ``make signoff`` ran 01:07:13 to 01:53:48 UTC with status 0 and ``make release`` 01:54:03 to 02:22:49
with status 0. Job counts: 9 for each sign-off run and 3 own checks of 2 threads beside them in ``make signoff``,
5 + 10 in ``make release``. Peak memory in use on the whole machine, sampled every 10 s: 25.6 GB during ``make
signoff`` and 29.6 GB during ``make release``, with ``make figures`` (2 threads), the PLL grade tests and the MTBF
characterization running beside it. The hand-off manifest reads ``built from commit 0b62ad1``, read at the start of
``make signoff``; the run rewrites ``runs/signoff.csv``, the drop maps and the layout pictures, which are committed
after it. An earlier ``make signoff`` on commit ``48b0759`` ended with status 1: the top's goal ``period_ns`` read
the reference (5.12 ns), and sign-off read the top's hold at 9.98 ps on a scan input path, both mended in ``0b62ad1``.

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

=======================  ==========================  ==========================
figure                   dm_partition                vitoria_dm
=======================  ==========================  ==========================
period                   0.8 ns                      0.8 ns (``core_period_ns``)
setup slack, SS          +43.3 ps                    +29.3 ps
hold slack, FF           +15.0 ps (shift), +15.4     +14.0 ps (both modes)
clock latency, skew      211.2 ps, 34.2 ps           495.1 ps, 96.5 ps
static drop              VDD 0.72%, VSS 0.76%        VDD 1.88%, VSS 1.65%, VDD_PLL 1.45%
cells (placed)           12,627                      18,114
coverage                 lines 100%, branches 100%   lines 99.0%, branches 96.9%
mutants                  96.7% all, 90% control      100% all, 95% control
DRC                      0 violations                0 violations
=======================  ==========================  ==========================

Own targets (``build/checks_targets.log``): flat timing of both levels, every endpoint checked, setup +6.9 ps at SS
in mode func (``fec_valid`` into ``u_input_capture``), hold +14.2 ps at FF in both modes; forwarded clocks pass at
SS, TT and FF; clock insertion 426.7 ps at SS over 22,113 flip-flops, skew 66.0 ps (SS), 52.2 (TT), 50.0 (FF), the
48 SRAM clock pins 64.4 to 81.1 ps before their partition's mean at SS and 31.1 to 46.4 ps at FF; idle power 2.24%
(1.636 of 72.873 mW at TT); scan shift through all 16 top and 4 partition chains on the final netlists; the
four-state reset checks pass (RTL, all ones, all zeros, request held high); utilization 53.44% at the floorplan,
54.36% routed. ``make grade-pll`` and ``make grade-pll-gates`` pass on this build. ``make figures``: hold buffers
568 in the partition (567 on scan hops) and 1,137 at the top (613 at partition pins, 379 at chip ports, 94 on scan
hops, 26 register to register, 25 other); no SLVT cell; RVT 94.2% of the partition's cells and 94.7% of the top's.
DRC: the default draw of each run, 38 distinct windows of the partition and 378 of the top, no violation.
``make mtbf``: tau 20.8 ps and T0 4.2 ps at SS; the eight synchronizers into ``clk_core`` at 0.8 ns from 1.1 to 310
years each at the bounding data rates. ``make ir-estimate`` with the grade's SRAM and PLL figures: partition VDD
0.76%, VSS 0.81%; top VDD 1.99%, VSS 1.73%, VDD_PLL 1.62%.
