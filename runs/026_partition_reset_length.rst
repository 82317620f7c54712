===================================================
026: partition reset length and the map_read mutant
===================================================

The shortest partition reset
----------------------------

The partition registers ``rst_core_n`` once (``reset_n_q``). The registered reset forces the test enable of every
clock gate inside the partition and clears every control register at the next edge: the block buffer flag, the slot
phase, the engines' ``active`` and read pipeline valid bits, the lookup pipeline (``map_read``, ``table_read``,
``class_ready``), the table staging and its pending flags, the bank ports and ``res_valid``. The registers without a
reset (block buffer, engine data stages, bank addresses, ``map_row``, ``table_byte``, class offset and length, rank)
are read only behind those valid bits. One edge that samples ``rst_core_n`` low is therefore enough, provided the
clock gives the next edge. *vitoria-dm interface*, section Partition ports, now states this as a requirement on
whoever drives the partition.

The spine gives far more. ``dm_clock_reset`` holds ``core_reset`` for ``CORE_RESET_CYCLES`` after the last cycle of
the reset request, so a request of one cycle gives 16 cycles, and the relay register passes them on to every
partition. The root clock gates are forced on by ``core_reset``, and the drain count of ``dm_dispatch`` keeps each
partition clock running for the edge that samples the release.

The check
---------

``tb/dm_reset_length_check.sv`` is bound to every ``dm_partition`` in the runs of ``tb/run.sh``, in both simulators.
At each edge of the partition's own ``clk_core`` it counts the edges that sample ``rst_core_n`` low, as the
partition's input register does, and fails a reset shorter than one edge, or a fall that no edge samples. Edges with
``test_mode`` or ``scan_en`` high start the count afresh, because shift loads the spine's reset registers with chain
data. The sign-off bench cannot carry the check, since its rules reject a ``bind`` or a reference into ``dut``.

The core reset run now also pulses the top's ``rst_core_n`` low for a single ``clk_core`` cycle on a quiet core. The
synchronizer samples it once, every partition sees a reset of exactly 16 cycles, and the frame start in cycle 17
after the pulse is dropped while the frame from cycle 18 is ranked exactly.

=================  ==========  ======================================  ======================================
Run                Resets      Shortest partition reset, Verilator     Shortest, four-state
=================  ==========  ======================================  ======================================
core_reset         6           16 cycles (the one-cycle pulse)         16 cycles
random, seed 1     4           74 cycles                               74 cycles
pll                5           83 cycles                               83 cycles
the eight others   1 or 2      242 cycles (bring-up)                   240 cycles
=================  ==========  ======================================  ======================================

Before this change the core reset run's shortest partition reset was 110 cycles. Every run of ``tb/run.sh all``
passed in Verilator (30 s for all eleven) and in the four-state simulator (81 s).

The check was seen to fail in a throwaway copy of the bench (not committed) that forced partition 0's ``rst_core_n``
low for 0.2 ns between two clock edges during the workload run:

.. code-block:: text

   %Error: dm_reset_length_check.sv:40: Assertion failed in dm_tb.dut.u_partition0.u_reset_length_check:
   dm_tb.dut.u_partition0.u_reset_length_check: rst_core_n low for 0 clk_core cycles, at least 1 needed

The four-state simulator printed the same message and exited with status 1.

The surviving mutant
--------------------

Sign-off's mutant 91 takes the reset away from ``map_read`` in ``dm_front_end``. Sign-off tests the partition where
it stands in the top's bench (``dm_tb.dut.u_partition0``), so its ``rst_core_n`` always comes from the spine and lasts
16 cycles or more. By then the engines have cleared ``lookup_request`` at the first edge, so the mutant's
``map_read`` is cleared at the second, and from there the two designs differ only in ``table_byte`` and the class map's
output register, which the next lookup loads again before it reads them.

At the documented minimum of one cycle the mutant does change state, but no output. The same throwaway copy forced
partition 0's ``rst_core_n`` low for exactly one edge while one of its engines was one cycle before its class lookup,
with the mutant switched on by a plusarg in a copy of the front end:

.. code-block:: text

   cycle 1  reset 1  lookup 1000  map_read 0  table_read 0  class_ready 0     (both)
   cycle 2  reset 0  lookup 0000  map_read 1  table_read 0  class_ready 0     (mutant; the original has 0 0 0)
   cycle 3  reset 0  lookup 0000  map_read 0  table_read 1  class_ready 0
   cycle 4  reset 0  lookup 0000  map_read 0  table_read 0  class_ready 1

The mutant makes one extra class lookup after the reset, and a class table commit that arrives in the first cycle
after the reset waits one cycle for it (``table_pending``). Over the next 600 cycles partition 0 gave the same 114
results with and without the mutant, and the same 115 with the commit added. The commit itself changed those results
against the run without it, so the comparison could see a lost or misplaced write. The extra lookup only reloads the
class offset and length, which every engine's result reads after a lookup of its own, and the deferred commit is
written in the next cycle with the same word.

No sequence that the interface allows shows the mutant, so no test can catch it, and it stays listed as a survivor.
Run 018 said that it shows for a one-cycle partition reset. It changes internal state then, but no output. Neither
sign-off's proof, which did not decide within its time, nor an own proof has shown the equivalence.

Sign-off runs on this branch
----------------------------

.. code-block:: text

   signoff run signoff/dm_partition.toml --only design    PASS  design   14 of 14 items passed, 10 s
   signoff run signoff/dm_partition.toml --only bench     PASS  bench    14 of 14 items passed, 92 s
   signoff run signoff/dm_partition.toml --only mutants   PASS  mutants  2 of 2 items passed, 328 s
           note: survivor 91 (control): rtl/partition/dm_front_end.sv:199: reset_n_q stuck at 1 in 'if (reset) begin',
           in the logic of u_front_end.map_read
   signoff run signoff/dm_partition.toml --only coverage  PASS  coverage 3 of 3 items passed, 88 s
           lines 99.73 %, branches 99.44 % (as in run 018)
   signoff run signoff/dm_partition.toml --only gatesim   PASS  gatesim  22 of 22 items passed, 458 s
   signoff run signoff/vitoria_dm.toml --only bench       PASS  bench    16 of 16 items passed, 82 s
   signoff run signoff/vitoria_dm.toml --only mutants     PASS  mutants  2 of 2 items passed, 522 s
   signoff run signoff/vitoria_dm.toml --only gatesim     PASS  gatesim  22 of 22 items passed, 257 s
   signoff run signoff/vitoria_dm.toml --only coverage    PASS  coverage 3 of 3 items passed, 120 s
           lines 98.72 %, branches 96.38 % (as in run 018)

The gate-level runs of both levels used the synthesized and final netlists of a build of the main branch, from the same
frozen RTL, copied into this branch's build folder.

The partition's draw was caught as in run 018: 30 of 30 over all modules and 19 of 20 in control logic, with one more
replaced as proved equivalent and mutant 91 the only survivor. The top's was 30 of 30 (one replaced as equivalent)
and 20 of 20.

What was not run
----------------

- No whole sign-off run of either level was made on this branch, only the checks above.
- The reset length check runs only under ``tb/run.sh``, not in sign-off's bench, gate-level or mutant runs, and CI
  does not call ``tb/run.sh``.
- Its bound of one cycle catches a reset that the partition misses, not a spine that gives fewer than 16 cycles. The
  core reset run shows the 16 in its report line, which nothing compares.
