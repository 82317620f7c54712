================================================
034: release 1.1.1 in one clean sign-off sequence
================================================

Run
---

Commit ``5d2f954`` was cloned into an empty folder, with an empty build folder and an empty home, and ``make signoff``
and then ``make release`` ran in one script, at nice -5. No other command wrote to the clone or its build folder while
they ran. The DRC draws below read its layouts and wrote elsewhere, and ``make figures`` (run 033) ran in it after
``make release`` had ended. A sampler wrote the memory in use on the machine and the resident memory of the sequence's
processes every 15 s.

=================  ====================  ====================  ========  ======  ====================================
step               start (UTC)           end (UTC)             duration  status  jobs
=================  ====================  ====================  ========  ======  ====================================
``make signoff``   2026-12-22 14:38:07   2026-12-22 15:22:48   44:41     0       sign-off 9, own checks 3 x 2 threads
``make release``   2026-12-22 15:22:48   2026-12-22 16:00:17   37:29     0       partition 5 beside changed top 10
=================  ====================  ====================  ========  ======  ====================================

Peak memory in use on the whole machine was 32.8 GB during ``make signoff`` (14:54:56, the partition's sign-off run
beside the own checks) and 31.7 GB during ``make release`` (15:31:44), of 48 GB. A mutant draw (2 jobs) and a formal
proof (1 core) ran beside the first, and DRC draws at nice 19 beside the second (below). No swap was set up.

``make signoff`` rebuilt both 1.0 layouts in about six minutes and found them equal to release 1.0:

.. code-block:: text

   DEF checksums of the rebuilt 1.0 layouts against release 1.0:
   764929b291f8496712edae19d80f30e2524f99c4f114cd193a7ea10166c0694f  build/partition/8_finish.def
   4a05532c6e5414da81956888410f4d806a6e9a20d70eead89a06d7753b22ad1a  build/top/8_finish.def
   build/partition/8_finish.def: OK
   build/top/8_finish.def: OK

The ECO's final DEF is ``7f09d1051f9c...`` (``build/eco/top/8_finish.def``), the same as runs 028 and 029, so release
1.1.1's layouts are release 1.1's: the partition (``764929b2...``) and the changed top (``7f09d105...``).

.. code-block:: text

   SIGNOFF PASS dm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vitoria_dm_realign: 31 passed; not applicable: antenna, faults, record
   PASS idle_power: idle 1.456 mW is 2.73% of full load 53.307 mW, at most 15%
   PASS liberty against flat: largest difference -2.01 ps at ss, reg_rdata[21] delay_min against clk_reg (limit 5.0 ps)
   PASS liberty against flat: largest difference 2.83 ps at ss, scan_out[0] delay_max against scan_clk (limit 5.0 ps)
   Wrote build/handoff with 48 files and MANIFEST.tsv (commit 5d2f954-dirty)

The manifest names the commit ``-dirty`` because the ``--record`` runs rewrite ``runs/signoff.csv`` in the clone
before the hand-off is written. That file, committed after this run, is the only change. Every own check and target
of the sequence passed (``build/checks_targets.log``): scan chains and shift of both levels, four-state reset of the
patched RTL, the reset check of the final netlist from all ones, from all zeros and with the realignment request held
high, flat timing in both modes at SS and FF, the forwarded-clock ports, the clock tree with the new registers listed,
utilization, SLVT share, the top floorplan and the idle power.

``make release`` read the status file, then checked every input against what ``make signoff`` had judged:

.. code-block:: text

   release: make signoff ended with status 0 on 5d2f9543ffffa8752250dba1eba0da234ccfa7fb
   PASS dm_partition: 40 inputs as make signoff judged them (verdict PASS)
   PASS vitoria_dm_realign: 51 inputs as make signoff judged them (verdict PASS)
   PASS  drc          3 of 3 items passed, 2243 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS dm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vitoria_dm_realign: 32 passed; not applicable: antenna, faults

Figures of the changed top
--------------------------

From the sign-off run of ``vitoria_dm_realign`` and the own targets of this run:

=====================================================  ===========================  ===========================
item                                                   release 1.1 (run 029)        release 1.1.1 (this run)
=====================================================  ===========================  ===========================
top setup, worst of SS and FF, both modes              +55.3 ps                     +55.3 ps
top hold at FF                                         +12.3 ps                     +12.3 ps
flat setup / hold (func)                               +37.5 / +12.7 ps             +37.5 / +12.7 ps
flat shift setup / hold                                +656.3 / +12.7 ps            +656.3 / +12.7 ps
ports against clk_fec and clk_dm, setup / hold         +110.3 / +60.9 ps            +110.3 / +60.9 ps
clk_core insertion, SS, and skew                       460.6 ps, 65.8 ps            460.6 ps, 65.8 ps
clk_reg skew, SS                                       11.7 ps                      11.7 ps
static IR, VDD / VSS / VDD_PLL                         1.46 / 1.38 / 1.40%          1.46 / 1.38 / 1.40%
idle standard-cell power                               not measured                 2.73% (1.456 of 53.307 mW)
top cells, registers                                   19,256, 3,440                19,256, 3,440
coverage, lines / branches                             98.9 / 96.7%                 98.9 / 96.7%
mutants of sign-off's draw, all / control              100 / 100%                   100 / 100%
realignments judged by the bench                       193                          199
earliest ERROR[3] read of 1, 1 GHz / bypass            16.4 / 21.5 ns               16.4 / 23.0 ns
=====================================================  ===========================  ===========================

The bench's realignment figures changed with the bench patch of run 030 (the window before a core reset), not with
the design. The limits are 21.0 ns and 27.4 ns.

DRC draws
---------

Beside the sequence, further DRC draws ran on the final layouts (``signoff run ... --only drc --seed N``, each with its
own ``--out``), at nice 19 or 10. Every draw passed with no violation. ``scripts/drc_windows.py`` counted the distinct
windows over the draws.

=========  ==========  =======================  ============  ==========================
die        seed        run                      time          windows not read before
=========  ==========  =======================  ============  ==========================
top        default     ``make signoff``         1,751 s       378
top        default     ``make release``         2,243 s       0 (the same draw)
top        2           draw, -j 3, nice 19      4,548 s       229
top        3           draw, -j 3, nice 19      4,366 s       193
top        4           draw, -j 4, nice 10      3,755 s       167
top        5           draw, -j 4, nice 10      3,724 s       140
partition  default     ``make signoff``         289 s         38
partition  default     ``make release``         584 s         0 (the same draw)
partition  2 to 7      draws, -j 2, nice 19     497 to 610 s  18, 13, 5, 7, 5, 5
partition  8 to 13     draws, -j 2, nice 19     493 to 826 s  3, 5, 4, 2, 4, 6
=========  ==========  =======================  ============  ==========================

.. code-block:: text

   DRC WINDOWS: 1107 distinct windows over 6 runs      (changed top, of 1,890)
   DRC WINDOWS: 115 distinct windows over 14 runs      (partition, of 187)

The draws favour some windows, so each further partition draw adds fewer new ones. 783 of the top's windows and 72 of
the partition's were read by no draw.

Reading the top's default draw first showed a fault of the count script: it placed window 373 (beside the PLL's
black box, with a few small shapes outside its square) on its neighbour's place and stopped with "gives 377 places for
378 windows". A strap cut to the window's size now places such a window before the small shapes (commit ``a2399d7``).
The change moved only that window, and the script still stops on a folder holding the same window twice ("gives 1
places for 2 windows") and on a folder without windows.

Mutants
-------

Beside ``make signoff``, a mutant draw with seed 3 ran on the patched design of the release commit
(``signoff run signoff/vitoria_dm_realign.toml --only mutants --seed 3 -j 2``, 605 s). It passed its bars but left four
survivors:

.. code-block:: text

   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   survivors 5 (count bank write), 18 (core clock mux, test clock inverted), 92 (scan_en in an engine gate's test
   enable), 93 (partition 4's engine reset into its clock gate)

Run 035 adds tests that catch 5 and 18 and argues 92 and 93 in *vitoria-dm design review*. Those tests change the bench
patch after the release commit, so release 1.1.1's sign-off ran on the bench of ``5d2f954``. The new bench's gate-level
runs passed in ``signoff run ... --only gatesim -j 8`` (24 of 24 items, 105 s) on commit ``459059f``, with copies of
this run's netlists. The default draw of sign-off caught every mutant at both levels, and the partition's ``map_read``
mutant is proved equal under the spine's reset in run 032.

Open
----

* DRC read 1,107 of the top's 1,890 windows and 115 of the partition's 187, not the whole die.
* Mutants 92 and 104 (seed 2) and 92 and 93 (seed 3) stand on arguments, without a proof.
* The 1.0 top was not signed off again (``make signoff-1.0``). Its layout equals release 1.0's by checksum, and run
  027 signed that off.
* The hand-off manifest names ``5d2f954-dirty``, since the ``--record`` runs rewrite ``runs/signoff.csv`` in the clone.
  That file is committed after this run (``runs/signoff.csv``), with three changed figures of the bench's realignment
  run.
* The job counts keep the sequence's own runs within 15 cores, but the draws and the proof that ran beside it at nice
  10 and 19 took cores too. The measured peaks are of the whole machine.
