====================================================
036: coverage, mutants and proofs of the grade's RTL
====================================================

The RTL of the 1.25 GHz grade (commit ``50e1228``, unchanged by this run) was judged by sign-off's coverage and
mutant checks at both levels, with the default draw and with seeds 2 and 3. Each survivor got a test of the project's
own, the map_read proof, or an argument in the surviving-mutants table of *vitoria-dm design review*. The map_read proof
was brought to the new RTL. The draws ran one at a time with 4 jobs, beside other work on the machine, so their times
are only a guide.

Draws
-----

.. code-block:: text

   signoff run signoff/dm_partition.toml --only coverage,mutants --out build/so_cm_part -j 4
   signoff run signoff/vitoria_dm.toml --only coverage,mutants --out build/so_cm_top -j 4
   ... --seed 2 --out build/so_cm_part_s2    ... --seed 3 --out build/so_cm_part_s3
   ... --seed 2 --out build/so_cm_top_s2     ... --seed 3 --out build/so_cm_top_s3

Every draw passed its bars. Coverage doesn't depend on the seed, and each draw gave the same figures.

==========  =======  ===========  ============  ================  =================  =========  ==========
Level       Draw     Lines        Branches      All caught        Control caught     Survivors  Time
==========  =======  ===========  ============  ================  =================  =========  ==========
partition   default  400 of 400   182 of 182    29 of 30 (1 eq.)  18 of 20           3          86 + 258 s
partition   seed 2   400 of 400   182 of 182    30 of 30 (1 set)  17 of 20 (1 eq.)   3          83 + 214 s
partition   seed 3   400 of 400   182 of 182    28 of 30 (1 eq.,  20 of 20 (2 eq.,   2          81 + 264 s
                                                2 set)            1 set)
top         default  869 of 878   402 of 415    30 of 30 (2 eq.,  19 of 20 (1 eq.)   1          58 + 466 s
                                                1 set)
top         seed 2   869 of 878   402 of 415    29 of 30 (1 set)  18 of 20 (1 eq.)   3          96 + 571 s
top         seed 3   869 of 878   402 of 415    30 of 30          16 of 20 (2 eq.)   4          73 + 598 s
==========  =======  ===========  ============  ================  =================  =========  ==========

"eq." counts mutants that sign-off proved equivalent and replaced, "set" those it set aside by rule and replaced. The
partition reaches 100% of lines and branches. The top's 98.975% and 96.867% leave out the PLL control's test-mode
entry from its waiting states, its default states, the register port's pending request paths and the packer's
timeout age at its limit (``coverage/uncovered.txt`` of each run).

Survivors
---------

.. code-block:: text

   partition default  27 (all): dm_partition.sv:191: 'carry_propagate[b] & carry_generate[b - span]' stuck at 0
                      91 (control): dm_front_end.sv:236: reset_n_q stuck at 1 in 'if (reset) begin', ... map_read
                      102 (control): dm_partition.sv:174: result_any stuck at 1 as the condition of
                          'if (result_any) begin', in the logic of held_sum
   partition seed 2   96 (control): dm_table_stage.sv:117: 'table_commit && (table_pending || table_read_busy)'
                          stuck at 1, in the logic of table_pending_class
                      101 (control): dm_count_banks.sv:58: bank_write_valid inverted as the condition of
                          'write_entry_q <= write_entry;'
                      108 (control): dm_front_end.sv:166: factor_valid stuck at 1
   partition seed 3   8 (all): dm_slot_schedule.sv:20: bit 2 of '~engine_active' stuck at 0, ... idle_next
                      10 (all): dm_sram_256x64.sv:12: class table write_data[57] stuck at 0 at pin wd_in
   top default        90 (control): dm_table_loader.sv:39: fifo_pop inverted as the condition of
                          'if (fifo_pop) begin', in the logic of load_data
   top seed 2         16 (all): dm_async_fifo.sv:76: u_sync_write_pointer.stage2[1] stuck at 0 in
                          'write_sync_binary[bit_index + 1] ^ write_gray_sync[bit_index]'
                      92 (control): dm_dispatch.sv:88: u_dispatch.drain[0] stuck at 1 (Yosys's $dff, pin Q, bit 0)
                      106 (control): dm_result_queue.sv:64: u_partition1.res_valid stuck at 1 as the condition of
                          'if (res_valid) begin', in the logic of gen_queue[1].u_result_queue.entry_mark
   top seed 3         93 (control): dm_partition.sv:70: scan_en stuck at 0 in 'test_mode | scan_en', in the logic
                          of u_partition5.engine[0].u_engine.u_clock_gate.test_enable
                      94 (control): dm_partition.sv:69: u_partition4.reset_n_q stuck at 0 in '!reset_n_q', in the
                          logic of u_partition4.engine[0].u_engine.reset
                      104 (control): dm_front_end.sv:167: count_valid inverted in 'if (reset) begin', in the logic
                          of u_partition1.u_front_end.factor_valid
                      110 (control): dm_table_loader.sv:39: fifo_pop stuck at 1 as the condition of
                          'if (fifo_pop) begin', in the logic of load_addr

The survivors of release 1.1.1 came back by their mutation: its seed-2 92 and 104 are top seed-2 92 and 106, and its
seed-3 92 and 93 are top seed-3 93 and 94. Their arguments were checked again against the new dispatch enable, the
one-hot queue read and the engine's bank entry register, and they hold. In top seed-3 94 the draw's netlist drives
the mutated net only into the SE pins of partition 4's six clock gates, so the buffer and front-end gates are forced
on as well as the engines'. That case is in the table now.

Six survivors can be shown at a port, but none of the locked testbench's runs reaches the case:

* 27 needs a carry from bits 0 to 15 that runs through 16 propagating bits, which random ranks seldom give.
* 102 changes ``res_index`` only while ``res_valid`` is low, which the spine never samples. The partition's own ports
  show it.
* 101 commits a count word to the entry of the write before its last part, which is the same entry whenever the parts
  come in order, as they do in every bench load.
* 8 makes a block that reaches an idle partition wait for a slot, which stays inside the latency limit.
* 90 gives the second of two FIFO words that reach the core in consecutive cycles the first one's data. At 800 ps and
  1 ns the words are at least 12 core cycles apart. In bypass the core runs on the reference (6.4 ns, or 5.12 ns in the
  bench), and a host that issues each request in the cycle after the last acknowledge sends a write every 10 ns, so
  two words can come one cycle apart. The bench's register task leaves at least three ``clk_reg`` cycles.
* 16 makes the table FIFO's flush take a wrong read address when bit 1 of the Gray write pointer is set, and the
  first write after the core reset then replays old entries. No bench run writes a table after a core reset alone.

Own tests
---------

Two benches under ``tests/mutants`` catch them, with make targets in ``scripts/proofs.mk``:

* ``make mutant-test`` (``MUTANT_TEST=partition_index``, the default) loads the multinomial counts into one partition,
  maps every type to one class and rewrites that class's offset to 2^k - 1 for k = 1 to 40, with six sparse blocks each
  (ranks far below 2^15, so the carry runs through bits 15 to k-1). It then rewrites the last entry of each bank with a
  class map write before the committing part and sends 200 full random blocks with random offsets and lengths. It
  checks every index against a rank computed from the multinomial counts, that ``res_index`` and ``res_length`` hold
  between results, and that every block that reaches an idle partition gives its result after the same number of
  cycles (29).
* ``make mutant-test MUTANT_TEST=table_load`` brings the top up in bypass with the PLL in reset, loads all 5,120
  table words with each request in the cycle after the last acknowledge, and plays the stimulus vectors. It then
  leaves the FIFO's write pointer at 2 modulo 8 with the committing part of the count word of 1,1,0,0 as the last
  entry, applies ``rst_core_n`` alone, writes one class map part and plays the vectors again. Both streams must equal
  the expected indices of ``tests/cases``.

``make mutant-test-faults`` runs a bench on copies of the RTL with each survivor's change as a patch
(``tests/mutants/faults``), and each must fail at its own message. ``make mutant-tests`` runs both benches and all
faults:

.. code-block:: text

   partition index: carry runs of 1 to 40 bits, 240 blocks, 0 errors
   partition index: 440 blocks, 440 results, 7043 idle cycles held
   partition index: 60 blocks reached an idle partition, each result after 29 cycles
   PARTITION INDEX PASS
   partition_index: fault index_carry_31 caught       (54 wrong indices, bit 32 lost)
   partition_index: fault held_sum_enable caught      (result ports changed without res_valid)
   partition_index: fault write_entry_enable caught   (127 wrong indices)
   partition_index: fault idle_engine_2 caught        (31, 33, 30 ... cycles, 29 before)
   table load: 5120 writes loaded, 5120 acknowledged in the cycle after their request
   table load: after the load in bypass: 27 words, 1630 of 1630 stream bits received, 0 differ
   table load: after the core reset: 27 words, 1630 of 1630 stream bits received, 0 differ
   TABLE LOAD PASS
   table_load: fault load_data_pop caught             (after the load: 1272 of 1630 bits, 615 differ)
   table_load: fault flush_pointer_bit_1 caught       (after the core reset: 18 bits differ)

The final benches also ran by hand on each draw's own mutated design (``mutants/mutated.v`` with
``+signoff_mutant=N``), the partition index bench on the partition's draws and the table load bench on the top's. With
no mutant on they pass. They fail with partition 27, 102, seed-2 101 and seed-3 8, and with top 90 and seed-2 16. They
pass with the proved and argued survivors (partition 91, seed-2 96 and 108, seed-3 10, top seed-2 92 and 106, top
seed-3 93, 94, 104 and 110).

map_read proof
--------------

The miter compared ``u_banks.address_q``, ``part_head`` and ``part_triangle``, which the grade removed, so it no longer
built. It now compares the bank write entry register, every engine's registered bank entry, the front end's group
counts, the type index's factor stage (``factor_valid``, engine, head, ones, weight and triangle), ``part_base``, and
the partition's held result registers. A scan of the partition's RTL finds no register that the miter leaves out. The
mutant patch was taken again at its new lines. The bad mutant of ``tests/cases`` (``res_valid`` stuck at 1) no longer
applies, because the result register now takes ``held_valid``, so ``scripts/proofs/map_read/res_valid_bad_mutant.patch``
makes the same mutant on the new RTL and ``make proof-map-read-bad`` expects it to fail with a trace.

================================  ==================================  ==========================================
Task                              Run 032 (release 1.1)               This run
================================  ==================================  ==========================================
spine, k-induction, 16 cycles     PASS, 13 s, induction depth 3       PASS, 33 s, induction depth 3
spine_cover, depth 64             PASS, 56 s, covers at step 38, 45   PASS, 72 s, covers at step 38 and 46
spine_bmc, depth 24               PASS, 84 s                          PASS, 110 s
bad mutant, spine_bmc             FAIL at step 18, 24 s               FAIL at step 18 (``res_valid`` ports
                                                                      and the state invariant), 18 s, trace
single, one-cycle reset, bmc 32   TIMEOUT at step 18, 1,800 s         TIMEOUT at step 18, 1,801 s
================================  ==================================  ==========================================

So the partition's ports are again proved equal to the map_read mutant's for all time under the spine's reset of 16
cycles or more. The single task is undecided and fails its target, as an undecided proof must. The second cover is
reached one step later than in run 032 because the held result stage adds a cycle.

Reset probes
------------

The four-state reset check probed ``read_pointer`` of the result queue, which the one-hot read select replaced, and
failed on 8 of 522 signals. The probe list now has the read select and the queue's written flag, the five registered
clock gate enables, the packer's candidate registers and last take, the partition's ``held_valid`` and the front
end's ``factor_valid``. ``make reset-xcheck-realign REALIGN_RTL=rtl`` passes with 555 signals known after reset.
``make reset-xcheck`` still reads ``ID`` against release 1.0's value by default, so on this RTL it fails at the ID read
before it arms the core probes.

Before and after
----------------

==============================================  ==================================  ==================================
Item                                            Before                              After
==============================================  ==================================  ==================================
survivors of the six draws                      16, none answered                   6 caught by own tests, 1 proved,
                                                                                    9 argued
map_read proof on the grade's RTL               does not build                      PASS, 33 s
bad mutant through the proof                    patch does not apply                FAIL with a trace, 18 s
four-state reset check, grade's RTL             8 of 522 signals fail               555 signals pass
own mutant tests                                none                                2 benches, 6 faults caught
==============================================  ==================================  ==================================

Open
----

* The single task of the map_read proof stays undecided, so the proof is not seen to tell the mutant apart under a
  one-cycle reset.
* The nine argued survivors rest on reading the RTL, not on proofs. Four of them (partition seed-2 108, top seed-2 92,
  top seed-3 94 and 104) change only when a clock runs, so only idle power would show them, and the power bench runs
  no mutants.
* The partition index test requires ``res_index`` and ``res_length`` to hold between results, which the RTL does but
  *vitoria-dm interface* does not state. Until it does, the test of partition mutant 102 checks behaviour beyond the
  interface.
* The own mutant tests run in the four-state simulator on RTL only. They are not part of CI or of sign-off's bench.
* ``tests/cases/map_read_bad_mutant.patch`` no longer applies to the RTL and its README still names it.
* The plain ``make reset-xcheck`` needs ``+expected_id=444D0101`` on this RTL.
