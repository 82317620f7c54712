=============================================
039: coverage, mutants and proofs of 1.2.1
=============================================

The RTL of release 1.2.1 (commit ``4d010dd``, unchanged by this run) was judged by sign-off's coverage and mutant
checks at both levels, with the default draw and with seeds 2 and 3. The partition drops its result hold stage and
gives ``res_early`` with the result's length a cycle ahead of its index, the spine's result queue counts a result at
``res_early``, and the synchronizers into ``clk_core`` fed at their clock's rate have a third stage. Each survivor got
a test of the project's own, the map_read proof, or an argument in the surviving-mutants table of *vitoria-dm design
review*. The draws ran one at a time with 4 jobs, beside other work on the machine, so their times are only a guide.

Draws
-----

.. code-block:: text

   signoff run signoff/dm_partition.toml --only coverage,mutants --out build/so_cm_part -j 4
   signoff run signoff/vitoria_dm.toml --only coverage,mutants --out build/so_cm_top -j 4
   ... --seed 2 --out build/so_cm_part_s2    ... --seed 3 --out build/so_cm_part_s3
   ... --seed 2 --out build/so_cm_top_s2     ... --seed 3 --out build/so_cm_top_s3

Every draw passed its bars, and each ended with SIGNOFF PARTIAL, as ``--only`` gives. Coverage doesn't depend on the
seed, and each draw at a level gave the same figures.

==========  =======  ===========  ============  ================  =================  =========  ==========
Level       Draw     Lines        Branches      All caught        Control caught     Survivors  Time
==========  =======  ===========  ============  ================  =================  =========  ==========
partition   default  398 of 398   182 of 182    29 of 30 (1 eq.)  17 of 20           4          83 + 259 s
partition   seed 2   398 of 398   182 of 182    30 of 30 (1 eq.,  16 of 20 (1 eq.)   4          83 + 252 s
                                                1 set)
partition   seed 3   398 of 398   182 of 182    27 of 30 (1 eq.,  19 of 20 (1 eq.,   4          91 + 286 s
                                                2 set)            1 set)
top         default  876 of 885   406 of 419    29 of 30 (2 eq.,  17 of 20           4          61 + 420 s
                                                1 set)
top         seed 2   876 of 885   406 of 419    28 of 30 (1 set)  19 of 20 (1 eq.)   3          62 + 456 s
top         seed 3   876 of 885   406 of 419    30 of 30          16 of 20 (3 eq.,   4          105 + 567 s
                                                                  1 set)
==========  =======  ===========  ============  ================  =================  =========  ==========

"eq." counts mutants that sign-off proved equivalent and replaced, "set" those it set aside by rule and replaced. The
partition reaches 100% of lines and branches. The partition has 2 lines fewer than in run 036, because the hold stage
is gone. The top's 98.983% and 96.897% leave out the same places as in run 036: the PLL control's test-mode entry from
its waiting states, its default states, the register port's pending request paths and the packer's timeout age at its
limit (``coverage/uncovered.txt`` of each run). The top counts 7 lines and 4 branches more than in run 036, and
covers 7 and 4 more.

Survivors
---------

.. code-block:: text

   partition default  27 (all): dm_partition.sv:190: 'carry_propagate[b] & carry_generate[b - span]' stuck at 0
                      91 (control): dm_front_end.sv:236: reset_n_q stuck at 1 in 'if (reset) begin', ... map_read
                      104 (control): dm_rank_engine.sv:294: engine[3].u_engine.result_valid inverted
                      107 (control): dm_rank_engine.sv:294: engine[1].u_engine.result_valid inverted
   partition seed 2   95 (control): dm_table_stage.sv:117: 'table_commit && (table_pending || table_read_busy)'
                          stuck at 1, in the logic of table_pending_class
                      97 (control): dm_rank_engine.sv:292: engine[0].u_engine.sum_valid stuck at 1 in
                          'sum_valid && sum_last', in the logic of engine[0].u_engine.result_next
                      101 (control): dm_count_banks.sv:58: bank_write_valid inverted as the condition of
                          'write_entry_q <= write_entry;'
                      109 (control): dm_front_end.sv:166: factor_valid stuck at 1
   partition seed 3   8 (all): dm_slot_schedule.sv:20: bit 2 of '~engine_active' stuck at 0, ... idle_next
                      10 (all): dm_sram_256x64.sv:12: class table write_data[57] stuck at 0 at pin wd_in
                      31 (all): dm_rank_engine.sv:253: engine[2].u_engine.sum_valid stuck at 1
                      91 (control): dm_rank_engine.sv:296: the value after 'result_valid <= 1'b0;' stuck at 1, in
                          the logic of engine[1].u_engine.result_valid
   top default        21 (all): dm_sync_held.sv:16: u_clock_reset.u_sync_core_pll.stage2[0] stuck at 1
                      90 (control): dm_table_loader.sv:39: fifo_pop inverted as the condition of
                          'if (fifo_pop) begin', in the logic of load_data
                      98 (control): dm_rank_engine.sv:294: u_partition2.engine[3].u_engine.result_valid stuck at 1
                      101 (control): dm_table_stage.sv:113: 'map_commit && (map_pending || map_read_busy)' inverted
                          as the condition of 'if (...) begin', in the logic of u_partition6...map_pending_row
   top seed 2         16 (all): dm_async_fifo.sv:78: u_sync_write_pointer.stage3[1] stuck at 0 in
                          'write_sync_binary[bit_index + 1] ^ write_gray_sync[bit_index]'
                      23 (all): dm_sync_held.sv:16: u_clock_reset.u_sync_core_pll.stage2[0] stuck at 1
                      92 (control): dm_dispatch.sv:88: u_dispatch.drain[0] stuck at 1 (Yosys's $dff, pin Q, bit 0)
   top seed 3         93 (control): dm_partition.sv:67: scan_en stuck at 0 in 'test_mode | scan_en', in the logic
                          of u_partition5.engine[0].u_engine.u_clock_gate.test_enable
                      94 (control): dm_partition.sv:66: u_partition4.reset_n_q stuck at 0 in '!reset_n_q', in the logic
                          of u_partition4.engine[0].u_engine.reset
                      103 (control): dm_front_end.sv:167: count_valid inverted in 'if (reset) begin', in the logic
                          of u_partition1.u_front_end.factor_valid
                      110 (control): dm_table_loader.sv:39: fifo_pop stuck at 1 as the condition of
                          'if (fifo_pop) begin', in the logic of load_addr

Fourteen survivors come back from run 036 by their mutation: partition 27 and 91, seed-2 95 (036's 96), 101 and 109
(036's 108), seed-3 8 and 10, top 90, seed-2 16 (now at the third stage) and 92, and seed-3 93, 94, 103 (036's 104)
and 110. The units that their arguments rest on did not change except the partition's result stage, and their
arguments were read again against it. They hold, with two changes. In top seed-2 92
the idle partition edges no longer reload a held result, because ``res_index`` has its own gate. In top seed-3 94 the
mutated net now drives the test enables of seven gates in partition 4, the new result gate among them, so
``res_index`` loads in every cycle and falls to 0 after each result. The spine reads it only with ``res_valid``, so
the top's outputs are equal, but the partition's port shows it. The partition index test catches that change through
a new fault, ``clock_gates_forced``, which forces every gate of the partition on.

The new ones follow the new structure:

* ``result_valid`` of an engine (partition 104 and 107, seed-3 91, top 98) now drives only the engine's own clock
  gate enable, because the partition selects the finishing engine from ``result_next``, a cycle earlier. Each changes
  which idle edges reach the engine, and only the idle power shows it.
* ``result_next`` from ``sum_last`` alone (partition seed-2 97, and seed-3 31 with the engine's clock forced on as
  well) differs only while a position flag is left from a block that a core reset met in its last four positions.
  The mutant then loads ``res_length`` during the reset, so the partition's ``res_length`` can differ until the next
  ``res_early``, and the spine reads it only at ``res_early``.
* The PLL bypass synchronizer's second stage stuck at 1 (top 21 and seed-2 23) takes the core domain's own lock and
  bypass terms out of the core hold. The PLL control's core hold still follows lock, about three reference cycles
  later, and the PLL model drops lock only in a reset that the PLL control has already held the core for.
* Partition 6's deferred class map row loading in every other cycle (top 101) sends a commit that a class map read
  defers to the row of the write before it. No earlier bench wrote another region between a class map word's parts
  under traffic, so the partition index test now does.

Own tests
---------

The partition index test failed on the new RTL with 20 errors, one for each of its 20 random classes, at its check
that ``res_index`` and ``res_length`` hold while ``res_valid`` is low:

.. code-block:: text

   ERROR: tests/mutants/dm_partition_index_tb.sv:201: result ports changed without res_valid: index 000000009c of
          length 14 after 000000009c of length 40

The design is right and the test was wrong. *vitoria-dm interface* now states that ``res_length`` changes with
``res_early`` and holds until the next one, and it changed only where a class of another length came next, so the
carry runs (all of length 40) passed. The test now checks ``res_valid`` in the cycle after every ``res_early``, the
length at ``res_early``, that ``res_length`` changes only with ``res_early``, and that ``res_index`` holds while
``res_valid`` is low. The fault ``held_sum_enable`` patched the removed hold stage, no longer applied and was
removed. Two faults
of the new stage replace it: ``result_gate_enable`` opens the ``res_index`` clock gate in every cycle, and
``result_length_enable`` loads ``res_length`` in every cycle.

For top 101 the test gained a step: class 1 gets its own offset and length and the types of class map row 0 map to
it, then rows 1 to 63 are rewritten with their own words under continuous blocks (half of them with only amplitudes 2
and 3, which fall in row 0), with a class table part between each row's part 6 and its committing part. The bench
computes each block's type to pick its class. The fault ``map_row_enable`` loads only the deferred row in every
cycle but a deferral, as the mutant does.

``make mutant-tests`` on the RTL:

.. code-block:: text

   partition index: carry runs of 1 to 40 bits, 240 blocks, 0 errors
   partition index: class map rows 1 to 63 rewritten under 227 blocks, 98 of them in row 0, 0 errors
   partition index: 667 blocks, 667 results, 8060 idle cycles held
   partition index: 61 blocks reached an idle partition, each result after 28 cycles
   PARTITION INDEX PASS
   partition_index: fault index_carry_31 caught         (wrong indices, bit 32 lost)
   partition_index: fault result_gate_enable caught     (res_index changed without res_valid)
   partition_index: fault result_length_enable caught   (res_length changed without res_early)
   partition_index: fault write_entry_enable caught     (wrong indices)
   partition_index: fault idle_engine_2 caught          (29 to 32 cycles, 28 before)
   partition_index: fault map_row_enable caught         (length 40 at res_early, expected 24)
   partition_index: fault clock_gates_forced caught     (res_index changed without res_valid)
   TABLE LOAD PASS
   table_load: fault load_data_pop caught               (after the load: 1272 of 1630 bits, 615 differ)
   table_load: fault flush_pointer_bit_1 caught         (after the core reset: 18 bits differ)

A block that reaches an idle partition now gives its result after 28 cycles, one fewer than in run 036.

``make mutant-test-draw`` runs a bench on a draw's ``mutants/mutated.v``, once with no mutant on, which must pass,
and once with each listed mutant. It was seen to fail when a mutant that the bench passes was listed as caught, and
when the draw's folder held no mutated design.

.. code-block:: text

   make mutant-test-draw MUTANT_TEST_DRAW=build/so_cm_part MUTANT_TEST_CAUGHT=27 MUTANT_TEST_OTHERS="91 104 107"
   make mutant-test-draw MUTANT_TEST_DRAW=build/so_cm_part_s2 MUTANT_TEST_CAUGHT=101 MUTANT_TEST_OTHERS="95 97 109"
   make mutant-test-draw MUTANT_TEST_DRAW=build/so_cm_part_s3 MUTANT_TEST_CAUGHT=8 MUTANT_TEST_OTHERS="10 31 91"
   make mutant-test-draw MUTANT_TEST=table_load MUTANT_TEST_DRAW=build/so_cm_top MUTANT_TEST_CAUGHT=90 \
     MUTANT_TEST_OTHERS="21 98 101"
   make mutant-test-draw MUTANT_TEST=table_load MUTANT_TEST_DRAW=build/so_cm_top_s2 MUTANT_TEST_CAUGHT=16 \
     MUTANT_TEST_OTHERS="23 92"
   make mutant-test-draw MUTANT_TEST=table_load MUTANT_TEST_DRAW=build/so_cm_top_s3 \
     MUTANT_TEST_OTHERS="93 94 103 110"

Each passed with no mutant on, failed with each mutant listed as caught, and passed with every other one. Top 101
and seed-3 94 pass the table load test, which never defers a class map commit and never reads ``res_index`` between
results, and the partition index test can't run on the top's design, so those two are caught only through their
fault patches.

map_read proof
--------------

The front end and the table stage, where the mutant lies, did not change since run 036, but the partition and the
rank engine around them did. The miter was brought to them with the RTL and compares ``res_early``,
``finish_select`` and ``length_mask`` in place of the hold stage's registers. A scan of the registers written in the
partition and the rank engine finds none that the miter leaves out. Every task was run again:

================================  ==================================  ==========================================
Task                              Run 036                             This run
================================  ==================================  ==========================================
spine, k-induction, 16 cycles     PASS, 33 s, induction depth 3       PASS, 24 s, induction depth 3
spine_cover, depth 64             PASS, 72 s, covers at step 38, 46   PASS, 55 s, covers at step 38 and 45
spine_bmc, depth 24               PASS, 110 s                         PASS, 93 s
bad mutant, spine_bmc             FAIL at step 18, 18 s, trace        FAIL at step 18 (``res_valid`` ports and
                                                                      the state invariant), 15 s, trace
single, one-cycle reset, bmc 32   TIMEOUT at step 18, 1,801 s         TIMEOUT at step 18, 1,802 s
================================  ==================================  ==========================================

So the partition's ports, ``res_early`` among them, are again proved equal to the map_read mutant's for all time
under the spine's reset of 16 cycles or more. The second cover, a result, is reached one step sooner than in run
036 because the hold stage is gone. The single task is again undecided and fails its target, as an undecided proof
must.

Reset probe
-----------

A probe bench, kept in the build folder and not committed, sends a block of class length 20, then one of length 33,
and applies a core reset of 16 cycles at 0 to 39 cycles after the second block. It ran on the RTL and on the seed-2
draw's mutated design with mutant 97 on. Some lines (``res_early seen`` counts the pulses of both blocks):

.. code-block:: text

   RTL:
   probe: reset 23 cycles after the block: res_index 00000ce40b -> 0000000000, res_length 20 -> 20, res_early seen 1
   probe: reset 24 cycles after the block: res_index 000002b7e1 -> 0000000000, res_length 20 -> 33, res_early seen 1
   probe: reset 25 cycles after the block: res_index 00000cfe95 -> 0000000000, res_length 20 -> 33, res_early seen 2
   mutant 97:
   probe: reset 21 cycles after the block: res_index 0000036a43 -> 0000000000, res_length 20 -> 33, res_early seen 1

On the RTL every reset leaves ``res_index`` at 0, and the reset at 24 cycles changes ``res_length`` with no
``res_early``. Mutant 97 changes ``res_length`` with no ``res_early`` for resets at 21 to 24 cycles, where the RTL
does so only at 24. So a test of ``res_length`` across a core reset would catch 97, but only against a rule that
the interface does not give and the RTL does not keep at 24 cycles. Until the interface states what ``res_length``
and ``res_index`` hold after a core reset, 97 and 31 stay argued.

Before and after
----------------

==============================================  ==================================  ==================================
Item                                            Before                              After
==============================================  ==================================  ==================================
partition index test on the 1.2.1 RTL           fails, 20 errors                    passes
faults of the own tests                         5 of 6 apply                        9 of 9 apply and are caught
survivors of the six draws                      not drawn                           23: 7 caught by own tests,
                                                                                    1 proved, 15 argued
map_read proof on the 1.2.1 RTL                 not run                             PASS, 24 s
==============================================  ==================================  ==================================

Not run or open
---------------

* The single task of the map_read proof stays undecided, so the proof is not seen to tell the mutant apart under a
  one-cycle reset.
* The argued survivors rest on reading the RTL, not on proofs. Partition 104, 107, seed-2 109 and seed-3 91 and top
  98, seed-2 92 and seed-3 103 change only which edges reach a gated clock, so only idle power would show them, and
  the power bench runs no mutants. Partition seed-2 97 and seed-3 31 show at the partition's ``res_length`` after a
  core reset that meets a block's last positions (the reset probe shows 97), which no own test checks, because the
  interface does not define ``res_length`` there.
* No test drives a loss of PLL lock with bypass off, so top 21 and seed-2 23 are argued. The PLL model drops lock only
  in its reset.
* Top 101 and seed-3 94 are caught by their fault patches on one partition, not on the top's draws.
* Across a core reset the design itself changes ``res_index`` without ``res_valid``, because the result gate is
  forced on during the reset, and changes ``res_length`` without ``res_early`` when an engine's ``result_next`` falls
  in the reset's first cycle. *vitoria-dm interface* states that both hold between results and leaves only the values
  before the first result after power-up undefined, so it does not cover a core reset. The spine reads neither
  outside ``res_valid`` and ``res_early``. The partition index test applies the reset only at its start, so it does
  not reach this case. See the reset probe below.
* The own mutant tests run in the four-state simulator on RTL only. They are not part of CI or of sign-off's bench.
* The reset checks were not run here.
