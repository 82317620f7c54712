=========================================
027: release 1.0, make signoff and release
=========================================

make signoff
------------

Commit ``3e3241f`` was cloned afresh with an empty build folder, and ``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran
with an empty home and only the tools' variables set. The first call passed ``SIGNOFF_FLAGS=--release`` as well, and
both sign-off runs stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv``, so it cannot write them. By then the build had reached
both GDS files from the empty folder, in 11 minutes (20:24 to 20:36 UTC). ``make signoff`` was called again without the flag on the
same build at 20:44; make found every stage up to date and ran the sign-off command on both levels, the project's own
checks and targets beside them, the drop maps and the hand-off folder. It ended with exit status 0 at
22:43 UTC, 2 h 18 min after the clone. ``runs/signoff.csv`` took the new figures of both levels, and the drop maps
and layout pictures were drawn again; the commit after this record holds them. The hand-off folder's manifest names
the commit as ``3e3241f-dirty`` for that reason.

.. code-block:: text

   SIGNOFF PASS dm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vitoria_dm: 30 passed; not applicable: frozen, antenna, faults, record

The own checks and targets:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains of dm_partition
   SCAN SHIFT PASS: 16 chains of vitoria_dm
   RESET XCHECK PASS: 519 signals known after reset
   PASS utilization: 54.14% against the target 53%, accepted from 52% to 56%
   PASS outline/die: die 0.000 0.000 419.364 447.660, documented 0 0 419.364 447.660
   PASS setup/func/ss: worst slack 37.6 ps, total negative 0.0 ps
   PASS hold/func/ff: worst slack 12.7 ps, total negative 0.0 ps
   PASS setup/shift/ff: worst slack 829.0 ps, total negative 0.0 ps
   PASS hold/shift/ff: worst slack 12.7 ps, total negative 0.0 ps
   PASS clk_fec/setup/ss: worst slack 110.3 ps
   PASS clk_dm/hold/ff: worst slack 60.9 ps
   PASS insertion/ss: 460.6 ps, at most 600 ps
   PASS skew/ss: 65.7 ps over every register, at most 100 ps
   PASS insertion/tt: 337.7 ps, at most 600 ps
   PASS idle_power: idle 1.447 mW is 2.72% of full load 53.253 mW, at most 15%
   PASS liberty against flat: largest difference -2.01 ps at ss, reg_rdata[21] delay_min against clk_reg (limit 5.0 ps)
   Wrote build/handoff with 45 files and MANIFEST.tsv (commit 3e3241f-dirty)

Release runs
------------

``signoff run signoff/NAME.toml --release`` then ran on each level in a second clone of the same commit, on the same
build folder, with its own output folder. Its ``runs/signoff.csv`` held the record that the runs above write: the
partition's rows from this run's ``make signoff``, and the top's from a ``--record`` run with every check but ``drc``
on the rebuild of run 025, whose DEFs have the same checksums as this run's. The top's release run started before
this run's own top rows were written, so that both would end in the session.

.. code-block:: text

   SIGNOFF PASS dm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vitoria_dm: 31 passed; not applicable: frozen, antenna, faults

The partition's release run took 35 minutes (21:10 to 21:45 UTC) and the top's 1 h 26 min (21:33 to 23:00 UTC),
both beside the other runs. Each compared its figures with the record (``PASS record``: 22 figures of the partition and
23 of the top),
and the top's ``levels`` check read the partition's passing report of ``make signoff`` on the same GDS. The record
rows that ``make signoff`` wrote at 22:43 equal those that the release runs read, so ``runs/signoff.csv`` as committed
is the record of both.

DRC windows
-----------

The deck reads a draw of the 10 um windows. On the final layouts, the runs above read 38 of the partition's 187
windows and 378 of the top's 1,890 (``scripts/drc_windows.py`` over the normal and the release run of the partition
gives 38 distinct windows, since both draw with the same seed). A further partition draw with ``--seed 2`` was started
and stopped after 15 minutes to give the top's release run the machine. Run 019's second draw read 378 other windows of
the top, on an earlier layout.

Open
----

See the README's list. The release runs were not made after ``make signoff`` in one sequence, as the note above
explains, and DRC covers a fifth of each die.
