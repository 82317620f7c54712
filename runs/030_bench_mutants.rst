============================================================
030: power bench of the changed top, survivors and interface
============================================================

Idle power bench
----------------

``make target-realign-power`` builds a gate-level power bench from the patched testbench and the routed netlists of
the changed top and the partition. In run 029 the simulator stopped while building it:

.. code-block:: text

   %Error: Internal Error: build/eco/source/tb/dm_tb.sv:2890:7: ../V3Localize.cpp:210: AstVarRef not under function

Line 2890 of the patched bench is the call of the ``ERROR`` poller task in ``fork ... join_none`` inside the
automatic task ``run_realign``, three lines below the initialized ``real`` table of register reset offsets. The first
attempt took the table out and returned its four values from a function. The build failed in the same way, with the
line number moved by the added lines:

.. code-block:: text

   %Error: Internal Error: build/eco/source/tb/dm_tb.sv:2900:7: ../V3Localize.cpp:210: AstVarRef not under function

The poller is now a process of the bench (``initial`` with ``forever``), idle until ``run_realign`` sets ``poll_on``,
and ``run_realign`` forks nothing. The offset table is kept as it was. The simulator's front end took both variants
(with the table and with the function) on the gate-level sources, and the target then built and passed:

.. code-block:: text

   Built in 774 s
   Full load from 59583.7 to 61084.7 ns, idle from 61222.7 to 63222.7 ns
   full window: 68819 of 72514 cell pins annotated (94.9%)
   full: spine 8.643 mW, partition copy 5.5831 mW, 8 copies, standard cells 53.307 mW
   idle: spine 1.400 mW, partition copy 0.0070 mW, 8 copies, standard cells 1.456 mW
   PASS idle_power: idle 1.456 mW is 2.73% of full load 53.307 mW, at most 15%

The later tests below change other runs of the bench. The power bench built again from the final bench (720 s) and
gave the same figures and the same PASS line. The 1.0 top measures 2.72% by the same method (runs 021 and 027).

Survivors of the seed-2 draw
----------------------------

``signoff run signoff/vitoria_dm_realign.toml --only mutants --seed 2`` on the patched design left one survivor of
the 30 drawn over all modules and four of the 20 in control logic, all in 1.0 logic:

.. code-block:: text

   survivor 17 (all): dm_dispatch.sv:91: u_partition6.res_valid stuck at 0 in 'in_flight[partition] + ... - res_valid',
       in the logic of u_dispatch.in_flight
   survivor 92 (control): dm_dispatch.sv:86: u_dispatch.drain[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 4)
   survivor 97 (control): dm_pll_control.sv:168: the value after 'pll_bypass <= 1'b0;' stuck at 0,
       in the logic of u_pll_control.pll_bypass
   survivor 102 (control): dm_reg_port.sv:210: '!ctrl_in_flight' stuck at 1 in 'ctrl_pending && !ctrl_in_flight',
       in the logic of u_reg_port.request_toggle
   survivor 104 (control): dm_result_queue.sv:60: u_partition1.res_valid stuck at 1 as the condition of
       'if (res_valid) begin', in the logic of gen_queue[1].u_result_queue.entry_mark

Each was answered from the interface's tables:

* 102: two ``PLL_CTRL`` writes back to back. The second is written while ``PLL_STATUS[4]`` is high, and the interface
  says that a second sequence then applies its value. Run ``pll`` writes reset with bypass and then the running
  setting, and waits for lock at 1 GHz. With the mutant the second request toggles back the first one in flight, the
  PLL stays in reset and bypass, and the run fails:
  ``PLL lock after two PLL_CTRL writes back to back: PLL_STATUS is 0000000e, waiting for 00000009``.
* 97: test mode entered with ``rst_reg_n`` low and released in test mode, the entry order of the specification. The
  interface did not say what ``PLL_STATUS`` shows in test mode, so its reset table now does (bits 2:0 read 6, PLL in
  reset and bypassed). Run ``test_mode`` reads it. With the mutant bypass is dropped under the register reset and
  never set again: ``PLL_STATUS in test mode after rst_reg_n: register 0x0001 reads 00000012, expected 00000006``.
* 17: the in-flight count of partition 6 never counts a result down, so it wraps to 0 at the 32nd block since the
  core reset. Its root clock then stops only if no other event comes for 15 cycles while that block is in flight. The
  first test sent 32 whole frames after a core reset and did not kill it, because the results of the earlier blocks
  came every 5 cycles and kept the clock running. Run ``core_reset`` now sends 31 frames after the reset, lets them
  drain, and sends the 32nd frame alone, so that every partition's 32nd block is the only one in it. The bench
  built with the draw's mutated design fails with the mutant and passes without it:
  ``core_reset: block 598 not out after 44 cycles (40 bits expected, 0 held)``.
* 92 and 104 change nothing at the ports (see below).

Mutants that no port shows
--------------------------

92, the drain count of partition 0 held odd: the count never reaches 0, so partition 0's root clock gate stays open
while the partition is idle. The gate is there for idle power. It is forced open in every core reset, in test mode and
in shift, and the plan counts blocks and table writes in flight only to close it, so the partition is meant to give
the same outputs whether or not its idle cycles are clocked. A sequence that shows the mutant at a port would need a
partition register that changes on an idle clock edge and reaches ``res_*``. None is known, but this rests on reading
the plan, not on a proof. Only partition 0's idle power shows the mutant, and the power bench runs no mutants. A proof
that the design with this gate's enable held high equals the design is still to be made.

104, result queue 1 writes the mark of the next tag into its free entry in every cycle, not only with a result. The
free entry is the head only when the queue holds all 4 entries. The specification (section Queue and accumulator
sizes) shows that a queue never holds more than 2 results, because results of one partition arrive at least 5 cycles
apart and leave at most 9 cycles after they arrive. A sequence that would show it needs 4 results of one partition
waiting, with the head marked and the next tag not, or the other way round. Then the packer would end a word at an
unmarked index or run on past a marked one, which the bench checks in every run. No input sequence leads there. The
queue's overflow assertion checks the bound in every run.

Interface
---------

Three points of the realignment flag had no text, and the bench followed its own reading of them. *vitoria-dm
interface* now states them, and the patched RTL does what the text says:

* A write of 1 to an ``ERROR`` bit clears it at the ``clk_reg`` edge that samples ``reg_req`` of the write. A set at
  that edge wins, and the next read returns 1 (``error <= (error & ~wdata[3:0]) | error_set`` in the register port).
  The bench's flag model already clears at that edge and keeps the realignments that set after it.
* ``ERROR`` bits 31:4 read 0 and ignore writes (``{28'd0, error}``). The bench already failed any ``ERROR`` read with
  bits 31:4 set. Run ``realign`` now also writes ``0xFFFF_FFF0`` with bit 3 set and reads bit 3 as 1 and bits 31:4 as
  0.
* The window before a core reset ends at the 2nd rising ``clk_fec`` edge after ``rst_core_n`` falls. A block start
  sampled at the 3rd edge raises no request, because the core reset register rises at that edge and holds the
  request low at the next one, where it would have risen. For a reset from ``PLL_CTRL``, ``rst_reg_n`` or test mode the window ends at the first read of
  ``PLL_STATUS`` with bit 3 at 0, as the bench already modelled. The bench used to treat every realignment after the
  falling ``rst_core_n`` as optional. It now leaves out those sampled from the 3rd edge on, so that one of them
  setting the bit fails the run. The new step ``realign_in_core_reset`` (at 1 GHz and in bypass) clears the bit,
  sends eight block starts at phases 1 to 4 from the 3rd edge after the fall, and reads 0 twelve times.

Runs
----

Every run of the bench passes on the patched RTL (``build/eco/source/tb/run.sh all``), and run ``realign`` passes in
the four-state simulator:

.. code-block:: text

   workload 3.1 s, gaps 3.6 s, short 2.3 s, restart 2.2 s, core_reset 2.3 s, reg_reset 3.1 s, table_write 4.2 s,
   long_length 2.0 s, pll 2.6 s, test_mode 4.5 s, random +seed=1 1.8 s, realign 3.3 s: BENCH PASS
   realign: 199 realignments (89, 35, 42 and 33 at phases 1 to 4), 69 with a handshake in flight, 8 near a reset
   realign: 16 block starts at phases 1 to 4 sampled once the core reset held the capture
   realign: ERROR[3] reads: 103 had to be 1, 711 had to be 0, 127 could be either
   FIGURE realign_one_earliest_ns 16.4, FIGURE realign_one_earliest_bypass_ns 23.0
   four-state realign: 207 realignments, ERROR[3] reads: 102 had to be 1, 681 had to be 0, 136 could be either

``signoff run signoff/vitoria_dm_realign.toml --only lock,design,bench,coverage -j 2`` passed on the final bench:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  bench        17 of 17 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 213 s
   lines     98.882 % (at least 90), 796 of 805 covered
   branches  96.742 % (at least 90), 386 of 399 covered

The default draw on the final bench caught every mutant:

.. code-block:: text

   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The seed-2 draw ran again on the bench with the tests for 97 and 102 and the first test for 17:

.. code-block:: text

   before: all 29 of 30 caught (1 set aside), control 16 of 20 caught; survivors 17, 92, 97, 102, 104
   after:  all 29 of 30 caught (1 set aside), control 18 of 20 caught; survivors 17, 92, 104

On the final bench, with the test of the lone 32nd frame:

.. code-block:: text

   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 92 (control): dm_dispatch.sv:86: u_dispatch.drain[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 4)
   survivor 104 (control): dm_result_queue.sv:60: u_partition1.res_valid stuck at 1 as the condition of
       'if (res_valid) begin', in the logic of gen_queue[1].u_result_queue.entry_mark

Before and after
----------------

=====================================================  ===========================  ===========================
item                                                   run 029                      this run
=====================================================  ===========================  ===========================
changed top's power bench                              does not build               builds, PASS
idle standard-cell power, changed top                  not measured                 2.73% (1.456 of 53.307 mW)
seed-2 draw, all / control                             29 of 30 / 16 of 20          30 of 30 / 18 of 20
seed-2 survivors                                       5                            2, argued (92, 104)
bench runs passing on the patched RTL                  12 of 12                     12 of 12
default draw, all / control                            30 of 30 / 20 of 20          30 of 30 / 20 of 20
coverage, lines / branches                             98.9 / 96.7%                 98.9 / 96.7%
=====================================================  ===========================  ===========================

Open
----

* The draw with seed 3 is still to be run on the final bench.
* Mutants 92 and 104 stand on the arguments above, without a proof.
