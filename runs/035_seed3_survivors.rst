=================================================
035: survivors of the seed-3 draw on the bench
=================================================

A mutant draw with ``--seed 3`` on the changed top passed its bars but left four survivors, two over all modules and
two in control logic:

.. code-block:: text

   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 5 (all): dm_count_banks.sv:33: u_partition4.u_banks.write_bank[1] stuck at 1 in 'write_bank == 2'(k)',
       in the logic of u_partition4.u_banks.write_request
   survivor 18 (all): dm_clock_mux.sv:10: u_clock_reset.u_core_clock_mux.clk1 inverted in 'select ? clk1 : clk0',
       in the logic of u_clock_reset.u_core_clock_mux.clk_out
   survivor 92 (control): dm_partition.sv:62: u_clock_reset.scan_en stuck at 0 in 'test_mode | scan_en', in the
       logic of u_partition5.engine[0].u_engine.u_clock_gate.test_enable
   survivor 93 (control): dm_partition.sv:61: u_partition4.reset_n_q stuck at 0 in '!reset_n_q', in the logic of
       u_partition4.engine[0].u_engine.reset

Two got tests at the ports. The other two change only when an engine clock gate opens, and are argued in the
surviving-mutants table of *vitoria-dm design review*. The RTL did not change, only the bench patch and the documents.

Mutant 5, a count write reaching a second bank
-----------------------------------------------

The synthesized form of the mutant only touches the compare for bank 3. A write to bank 1 then also writes the same
entry number of bank 3 in partition 4, with bank 1's data. The load writes bank 3 last, so it stays correct after a
load, and run ``table_write`` only rewrote a few random entries with their own values during random traffic, which
seldom read the damaged bank 3 entry in partition 4. The interface already says that a block whose first amplitude
comes after the committing write's acknowledge uses the new content, so no text was added.

Run ``table_write`` now ends with ``count_write_other_banks``. It rewrites entry 2 of banks 2, 1 and 0 with their own
values (bank 3's entry 2 is the multiset 1,1,1,0 of length 3) and then sends one frame of eight blocks, one per
partition. Each block is seventeen 0s, a 3, a 1 and a 0, so the read of position 17 from bank 3 entry 2 adds the only
large count, and the class of the block is written with length 40 first. Any write of banks 0 to 2 that also lands in
bank 3 at that entry changes the index of the block in the partition that has the fault.

Mutant 18, an inverted test clock
---------------------------------

In test mode ``clk_core`` comes from ``scan_clk`` through the core clock mux, and ``clk_fec`` and ``clk_dm`` forward
it. With the mutant both outputs carry ``scan_clk`` inverted. The bench only measured their period and duty cycle, so
the phase went unchecked. *vitoria-dm interface* said only that both outputs carry ``scan_clk``. It now says that they
carry it in phase and follow each edge by one clock insertion delay. The line that an earlier attempt had left
uncommitted ("they rise with it") was not taken, because the forwarded clocks rise one insertion delay after
``scan_clk`` and not with it. Run ``test_mode`` now checks four ``scan_clk`` cycles after entry, with ``clk_fec`` and
``clk_dm`` required high 2.5 ns after each rising ``scan_clk`` edge and low 2.5 ns after each falling one.

Mutants 92 and 93, engine clock gates
-------------------------------------

In the draw's netlist the mutated net of 93 drives only the test enable of the four engine clock gates of partition
4, so the gates are forced open as in a core reset. Mutant 92 takes ``scan_en`` out of the test enable of partition
5's engine gates, which only matters with ``scan_en`` high and ``test_mode`` low. The interface keeps ``scan_en`` low
in functional mode, and in shift ``test_mode`` is high as well, so that case is outside both modes. In it the gates
follow their own enables, which is the normal functional case. Both mutants therefore reduce to whether an engine
clocked while it holds no block shows anything at a port. Its valid bits stay low, ``active`` rises only with
``start``, which opens the gate in any case, and every other register is written again before a valid stage uses it.
Only the idle power would show them, and the power bench runs no mutants. The argument rests on reading the RTL, not
on a proof (see Open).

Kills
-----

The seed-3 draw ran again on the new bench. Its bench runs with no mutant pass, as the draw requires, and the two new
checks fail with their mutants:

.. code-block:: text

   signoff run signoff/vitoria_dm_realign.toml --only mutants --seed 3 -j 2 --out DIR
   5,all,caught,test=table_write
   18,all,caught,test=test_mode
   mutant 5:  BENCH FAIL table_write: block 19964 (type 1764, class 94, amplitudes 1c00000000, first cycle 79774):
              index 901c5545a5 of 40 bits expected, 901c5545a6 received (at 80.418 us)
   mutant 18: BENCH FAIL test_mode: test mode: clk_fec 0 and clk_dm 0 while scan_clk is high, expected 1 (at 59.723 us)
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

Block 19964 is the fifth block of the frame, the one that partition 4 ranks.

Runs
----

``build/eco/source/tb/run.sh all`` after ``make eco-source``: every run prints BENCH PASS, and the new steps report

.. code-block:: text

   table_write: entry 2 of banks 2, 1 and 0 rewritten, read from bank 3 in every partition: drained, 20032 blocks
       checked, 8998 words, worst latency 42
   test_mode: test mode: clk_fec and clk_dm in phase with scan_clk
   run table_write took 2.2 s, run test_mode took 2.4 s, all 12 runs 23.8 s

``signoff run signoff/vitoria_dm_realign.toml --only lock,design,bench,coverage -j 2 --out DIR``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 129 s
   lines     98.882 % (at least 90), 796 of 805 covered
   branches  96.742 % (at least 90), 386 of 399 covered

The default draw (``--only mutants -j 2``):

.. code-block:: text

   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The seed-2 draw (``--only mutants --seed 2 -j 2``):

.. code-block:: text

   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 92 (control): dm_dispatch.sv:86: u_dispatch.drain[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 4)
   survivor 104 (control): dm_result_queue.sv:60: u_partition1.res_valid stuck at 1 as the condition of
       'if (res_valid) begin', in the logic of gen_queue[1].u_result_queue.entry_mark

Before and after
----------------

=====================================  ================================  ================================
item                                   run 030 bench                     this run
=====================================  ================================  ================================
seed-3 draw, all / control             28 of 30 / 18 of 20               30 of 30 / 18 of 20
seed-3 survivors                       5, 18, 92, 93                     92, 93, argued
seed-2 draw, all / control             30 of 30 / 18 of 20               30 of 30 / 18 of 20
default draw, all / control            30 of 30 / 20 of 20               30 of 30 / 20 of 20
coverage, lines / branches             98.9 / 96.7%                      98.9 / 96.7%
bench runs passing on the patched RTL  12 of 12                          12 of 12
=====================================  ================================  ================================

Open
----

* Mutants 92 and 93 of the seed-3 draw, like 92 and 104 of the seed-2 draw, stand on the arguments in the design
  review, without a proof. A proof of one engine with its gate forced open against the engine as it is, comparing
  ``active``, ``last_position``, ``lookup_request``, ``read_valid`` and ``result_valid`` in every cycle and the bank
  entry and the result only while they are valid, was not started for lack of time.
* Runs ``test_mode`` and ``table_write`` also pass in the four-state simulator (``tb/run.sh --four-state``, the new
  steps print the same lines). The other runs were not repeated there. The gate-level runs passed later on commit ``459059f``
  (``signoff run ... --only gatesim -j 8``, 24 of 24 items, 105 s, on copies of run 034's netlists).
* The kills were shown through the draw's own mutated design, not by a hand-made mutant in a copy of the source.
