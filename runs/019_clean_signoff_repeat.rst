====================================================
019: make signoff repeated, and DRC on a second draw
====================================================

make signoff on commit 5dfb74b
------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran again on a fresh clone of commit ``5dfb74b`` (the top scan shift's rule
fixed), with an empty build folder, an empty home and only the tools' variables set. It took 2 h 50 min and ended
with exit status 0.

.. code-block:: text

   SIGNOFF PASS dm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vitoria_dm: 30 passed; not applicable: frozen, antenna, faults, record

``runs/signoff.csv`` came out byte for byte as run 018 wrote it, for both levels.

Every own check and target passed, with the figures of run 018:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains of dm_partition
   SCAN SHIFT PASS: 16 chains of vitoria_dm
   RESET XCHECK PASS: 519 signals known after reset
   PASS setup/func/ss: worst slack 23.7 ps, total negative 0.0 ps
   PASS hold/func/ff: worst slack 10.6 ps, total negative 0.0 ps
   PASS setup/shift/ff: worst slack 797.8 ps, total negative 0.0 ps
   PASS insertion/ss: 454.1 ps, at most 600 ps
   PASS skew/ss: 55.0 ps over every register, at most 100 ps
   PASS idle_power: idle 1.499 mW is 2.36% of full load 63.425 mW, at most 15%
   make signoff rc=0

The top's scan shift ran on the placed netlist, the make default; run 018 has it on the routed one too.

DRC on a second draw of windows
-------------------------------

``signoff run signoff/vitoria_dm.toml --only drc --seed 2 -j 6`` ran on the routed top of run 018 (commit ``0eee481``,
whose layout inputs ``5dfb74b`` leaves unchanged), so that the deck reads windows other than the default draw:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6743 s
        note: the deck ran on 378 of the die's 1890 windows; --seed draws others
        note: 313830 markers lie in 15 rules that stock blocks break too, and are not judged

``gds/wires`` and ``gds/cells`` found nothing missing or different, and the deck's 258 rules gave no judged marker.
The two draws were not compared window by window, so how much of the die they cover together is not known; at most
756 of the 1890 windows have been read.
