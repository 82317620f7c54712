========================
vitoria-dm design review
========================

The plan was reviewed twice before design work, each time by working concrete cases through it. The first review found
DR-1 to DR-8. The second review, after the plan was fixed, found R2-1 to R2-5. Every finding below changed the plan
except where the fix column says otherwise. All five cases of the second review held for the plan, which was shown by
reasoning. Every testbench run named in rows DR-1 to R2-5 passes on the RTL in both simulators. Run ``tb/run.sh all``
to repeat them.

Release 1.1 changed the architecture, so its plan was reviewed the same way, against the released interface, RTL and
constraints. That review found E-1 to E-3. Their tests run on the patched design that ``make eco-source`` builds, and
on the layout of the ECO.

Release 1.2, the 1.25 GHz grade, was reviewed the same way against its budgets, clocking, power and mode changes. That
review found G-1 to G-5. Four changed the plan, and G-3 was answered without a change. Each row names the test or
make target that covers it, and the grade's run numbers are added once those runs exist.

The review of release 1.2 found H-1, which release 1.2.1 answers. The plan of release 1.2.1 was reviewed the same way
and that review found I-1 to I-5. I-4 was answered without a change, and the others changed the plan. Rows that name
run 041 are covered by the release run of release 1.2.1, and run 040 holds the placed paths.

Release 1.3 adds spare cells, a metal-programmable ``ID`` and a metal-only ECO stage. Its plan was reviewed the same
way, against release 1.2.1's floorplan and scan scripts and runs, and that review found J-1 to J-4. Each changed the
plan, and the rows give the fix as built. Run 042 is the release run of the 1.3 base, and run 042 holds the
rehearsals of the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A core reset cleared the in-flight counts, so every root clock gate closed and the synchronous reset never
       reached the partitions. A stale ``res_valid`` then left one partition's indices a round late for good. Shift
       mode lost the partition clocks the same way.
     - Every clock gate is forced on during core reset and while ``test_mode`` or ``scan_en`` is high. The core reset
       is held 16 cycles after lock or bypass, longer than the reset relay.
     - ``tb/dm_tb.sv`` run ``test=core_reset``, the four-state reset simulation, the scan shift simulation
   * - DR-2
     - high
     - Partial words waited for the next index. A 40-bit block before a gap of ``G`` cycles left after ``G + 38``
       cycles, and 38-bit indices with a 20-cycle gap between frames gave 59.
     - Dispatch marks the last block before an idle cycle, and the packer sends its partial word at once.
     - ``tb/dm_tb.sv`` run ``test=gaps``
   * - DR-3
     - medium
     - A padded word with only ``dm_data`` and ``dm_valid`` could not be parsed, so the framer took the zero fill as
       data and shifted every later bit.
     - Output port ``dm_bits`` gives the number of valid bits, 64 in a full word.
     - the bit-stream scoreboard of every ``tb/dm_tb.sv`` run, in particular ``test=gaps`` and ``test=short``
   * - DR-4
     - medium
     - The latency budget left out the wait for a word to fill and the slot wait that persists after a gap. The true
       worst case was 43 of 44 cycles, and the start point was not defined.
     - Start point defined per block, idle cycles inside a block not counted, one relay removed on each side and the
       offset add folded into the last accumulate.
     - ``tb/dm_tb.sv`` runs ``test=workload`` (``FIGURE latency_cycles``) and ``test=gaps``
   * - DR-5
     - medium
     - ``rst_reg_n`` alone put the PLL into reset, which held the core in reset. The next table write waited for an
       acknowledge that needed the core, so the host could not write the PLL control that ends the reset.
     - A table write during core reset is acknowledged at once, discarded and flagged in ``ERROR[0]``.
     - ``tb/dm_tb.sv`` run ``test=reg_reset``
   * - DR-6
     - medium
     - The PLL control registers were scanned on ``scan_clk``. Entering shift changed bypass with no setup to the
       reference, and leaving it applied scanned dividers and could release the PLL reset at a random frequency.
     - PLL control registers are not scanned, run on the ``clk_ref`` pin and see ``test_mode`` through a synchronizer.
       Reset rises before bypass on entry, bypass falls under reset on exit.
     - ``tb/dm_tb.sv`` run ``test=test_mode``, with the PLL model checking setup, hold and changes outside reset
   * - DR-7
     - medium
     - A length field allows 63 bits. Sustained traffic of such a class exceeded 64 bits per cycle, a queue overflowed,
       and the packer order stayed wrong after the table was corrected.
     - The length is clamped to 40 at the class table read, and a larger written length sets ``ERROR[1]``. Queues and
       accumulator are sized for the worst bunching at 40 bits.
     - ``tb/dm_tb.sv`` run ``test=long_length``, and the overflow assertions in every run
   * - DR-8
     - low
     - No two sites of a 60 um bump array can both lie over a 40 x 40 um PLL.
     - ``VDD_PLL`` takes the two sites nearest the PLL, with straps of about 3 ohm to its pins. Those sites leave the
       VDD set.
     - the static IR check of ``signoff/vitoria_dm.toml`` with the bumps as built (run 009: ``VDD_PLL`` 1.40%,
       ``VDD`` 0.39% at the top)
   * - R2-1
     - high
     - ``fec_*`` and ``dm_*`` are timed to ``clk_core``, but no copy of ``clk_core`` left the block, so neither
       neighbour could time its side.
     - Forwarded clock outputs ``clk_fec`` (north) and ``clk_dm`` (south), taken from the balanced tree, with the
       port budgets stated against them.
     - ``constraints/vitoria_dm_func.sdc`` and ``constraints/vitoria_dm_shift.sdc``, and every ``tb/dm_tb.sv`` run,
       which drives and samples on ``clk_fec``
   * - R2-2
     - high
     - Short indices in continuous traffic waited up to 19 cycles for a word to fill, which gave 54 to 58 cycles
       against the 44-cycle target.
     - The packer sends a partial word after holding bits for 3 cycles without a word.
     - ``tb/dm_tb.sv`` run ``test=short``
   * - R2-3
     - high
     - A ``PLL_CTRL`` write put the PLL into reset, which stopped ``clk_core`` before the synchronous core reset took
       effect. The register port could then hang on a FIFO that never drained.
     - The PLL control holds the core in reset for 8 ``clk_ref`` cycles before it asserts the PLL reset. The register
       port decides in ``clk_reg`` whether to discard a table write.
     - ``tb/dm_tb.sv`` run ``test=pll``
   * - R2-4
     - medium
     - A core reset could lose a table write that had already been acknowledged, with no flag to the host.
     - ``ERROR[2]`` flags a possible loss. Both sides of the FIFO and the partitions' staging are cleared together, and
       the host reloads the tables when the flag is set.
     - ``tb/dm_tb.sv`` run ``test=core_reset``
   * - R2-5
     - medium
     - ``rst_reg_n`` changed bypass and dividers in the same reference cycle as the PLL reset.
     - The PLL reset rises first, and bypass and dividers return to their reset values one ``clk_ref`` cycle later.
     - ``tb/dm_tb.sv`` run ``test=reg_reset``, with the PLL model checking the order
   * - E-1
     - high
     - The first plan kept the realignment flag in ``clk_core`` and cleared it by a toggle from ``clk_reg``, with a
       read after a clear bounded at 4 ``clk_reg`` cycles for a 1 GHz core. In bypass the core runs from ``clk_ref``
       at 6.4 ns, so a read 6 cycles after the clearing write still returned 1, and a realignment 8 ns after the
       write's acknowledge was erased by the late clear.
     - ``ERROR[3]`` is a sticky bit in ``clk_reg``, cleared there at once. Each realignment crosses by a four-phase
       request and acknowledge of held levels, and one that comes during a handshake waits in a pending register,
       so the ratio of the clocks does not matter and no realignment is lost. The latency is derived for 1 GHz and
       for bypass.
     - bench run ``realign`` at 1 GHz and in bypass, which checks that the bit is set within the stated latency, set
       again after a clear when a realignment came within the stated window, and cleared at once; it runs in the
       changed top's sign-off bench (run 029)
   * - E-2
     - medium
     - Before bring-up the PLL keeps ``clk_core`` stopped, so the synchronous core reset never reaches the new core
       registers. Their power-up value crossed the synchronizer, and ``ERROR`` read bit 3 as X in RTL simulation at
       the 3rd ``clk_reg`` edge after ``rst_reg_n``, against the reset value 0. At gate level the case needs the
       request register high at power-up, since the kit's flip-flops start low from all ones.
     - The register port ignores the synchronized request while it sees the core in reset, and ``ERROR[3]`` resets
       with ``rst_reg_n`` like bits 2:0.
     - every bench run: ``ERROR`` reads 0 in the first accepted access after ``rst_reg_n`` with the core still in
       reset; bench run ``power_up`` in the four-state simulator (run by hand, not by make); the reset bench, which
       reads ``ERROR`` at once after each register reset, on the patched RTL in four states with no unknown
       ``ERROR`` bit (``make reset-xcheck-realign``, run 029) and on the final netlist from all ones, from all zeros,
       and with ``request`` and ``pending`` high and the rest unknown (``make reset-ones-realign``, which fails on a
       netlist without the mask, run 031)
   * - E-3
     - medium
     - Copying the fan-in cones of the new registers left their clock pins on the root net at the clock mux south of
       the PLL, because the ECO may not rebuild the tree. About 200 um north they saw a few hundred ps less insertion
       than the 460.6 ps mean, which broke the 100 ps skew target and cost hold buffers on their paths and scan hops.
     - Each new register's clock pin joins a leaf net of the 1.0 tree that clocks nearby registers of the same clock.
       Insertion and skew are measured again on the changed top.
     - the ECO run's insertion and skew over every register, with the new registers listed with their arrival, and
       the hold report of their paths (runs 028 and 029, ``make target-realign-clock``)
   * - G-1
     - high
     - The first plan split the result queue's count and pack mode over two stages. The packer's take in one cycle
       sets the pointer, fill level and queue counts of the next, so a register inside that loop decides once every
       two cycles: at most 2 indices per 2 cycles against the 8 per 5 cycles of full load. Each frame left 3 indices
       behind, and with no backpressure the queues overflowed within a few frames.
     - No register inside the take loop. Only its feed-forward inputs (non-empty flags, head lengths and pairwise
       length sums of the next queues in dispatch order) move a cycle ahead, which round-robin order makes exact.
     - the bench's sustained workload at 0.8 ns with back-to-back full-length frames (32 amplitudes per cycle, no
       queue overflow, latency at most 44), and the placed path report of the packer loop (run 037: loop path
       +48.1 ps at placement; run 038: 32.0 amplitudes per cycle, latency 41)
   * - G-2
     - high
     - The bench's grade run at 0.8 ns scales the reference to 5.12 ns and keeps ``fb_div`` 32, so no run wrote
       ``fb_div`` 40 at the real 6.4 ns reference. After ``rst_reg_n`` alone or a test-mode exit, ``PLL_CTRL`` is
       back at ``fb_div`` 32, and software that only releases the PLL reset runs the part at 1.0 GHz without an error.
     - The interface states that software writes ``fb_div`` 40 in reset after every ``rst_reg_n`` and test-mode
       exit. A test of its own at the 6.4 ns reference writes 40, checks lock and the 0.8 ns core period, then
       applies ``rst_reg_n`` alone in mid-traffic and a test-mode exit and checks ``fb_div`` 32 until 40 is written
       again.
     - the project's PLL grade test, ``make grade-pll`` on the RTL and ``make grade-pll-gates`` on the final netlist
       (both pass in run 038; ``make grade-pll-faults`` catches three faulty designs)
   * - G-3
     - medium
     - Parts of releases 1.1 and 1.2 read the same ``ID``, so software cannot tell from the block which divider the
       part takes.
     - No change. ``ID`` names the function and the register map, which the grade keeps. The grade belongs to the
       chip and is told by the chip's own identification, and 1.0 GHz stays a safe setting for either part.
     - *vitoria-dm integration notes*, section The 1.25 GHz grade (PLL programming)
   * - G-4
     - medium
     - The plan's ``VDD_PLL`` feed of about 3 ohm gives 15 mV (2.14%) at the 5 mA estimate, over the 2% limit. The
       measured drop of 1.40% (run 034) scales to about 1.75% at 5 mA, inside the limit but with little room.
     - The first drop run checks ``VDD_PLL`` at 5 mA beside VDD, and both strap sets are widened while the drop is
       still under 1.8%.
     - the project's own drop estimate at 5 mA and sign-off's ``ir`` at the top (run 038: sign-off VDD 1.88%,
       VDD_PLL 1.45%; estimate 1.99% and 1.62%; the straps were not widened, which stays open)
   * - G-5
     - medium
     - The first plan clocked the FEC capture and framer output registers at or before the mean. With a 0 ps minimum
       output delay, a framer register 30 ps early gives about -2 ps of data change time at FF against the +8 ps
       required, about 20 ps of hold violation on each of the 72 outputs.
     - Framer output registers at or after the mean, only the FEC capture registers at or before it.
     - sign-off's ``output_hold`` at FF and the port register window of its ``clocks`` check (both pass in run
       038; the framer outputs keep 29.7 ps of hold at FF at the forwarded clock)
   * - H-1
     - high
     - Release 1.2 added two stages to a budget whose derived worst case was already at the target, and its measured
       figures came from workloads that never reach that case. After a gap of 1 cycle every later block waits 4
       cycles for its slot. Block 1, 3, 4 or 6 of a following frame, whose long index a full word splits in its take
       cycle while short indices follow, then waits 4 more cycles for the timeout word and takes 45 cycles, over the
       limit of 44.
     - Release 1.2.1 adds the index without the hold stage and announces each result with ``res_early`` a cycle ahead
       of its index, so the spine counts it a cycle earlier. The derived worst case, checked row by row against the
       RTL, is 43 cycles. The take delay stays out of the sum by an exhaustive search of the packer's states.
     - the project's worst-case latency test, ``make latency-worst`` on the RTL at 0.8 ns and 1.0 ns (in CI) and
       ``make latency-worst-gates`` on the final netlists (run 041), and ``make latency-take-delay``;
       ``make latency-worst-release`` shows release 1.2's RTL failing at 45 cycles
   * - I-1
     - high
     - An early result valid alone leaves an empty queue's head length on the partition's result pins. With
       partition ``p``'s queue empty and its result written in cycle ``t``, a take in ``t + 1`` needs the length and
       pair sum registered at the end of ``t``, so the path runs from the pins through the candidate select and the
       pair add, which is the path that run 037 removed.
     - The early valid carries the result's length and mark. The partition drives ``res_early`` a cycle ahead of
       ``res_valid`` and ``res_length`` from that cycle on, and the spine writes the entry's length and mark and
       counts the result at ``res_early``, then writes the index at ``res_valid``. An assertion stops a take of an
       entry whose index is still being written.
     - the queue's assertions in every bench run (``res_valid`` exactly one cycle after ``res_early``, no take
       before the index, no overflow or underflow), the sustained workload at 0.8 ns and the worst-case latency test
       (run 041), and the placed path report of the queue-to-packer paths (run 040)
   * - I-2
     - medium-high
     - The plan's first structure, with the class offset folded into the carry-save pair, was already the RTL. The
       failing path also carried the select across the four engines, the load enable and the length mask, so the
       plan gave the same -52.9 ps at placement.
     - The one-hot finishing engine and the length mask are registered a cycle early, the engine gives its rank as
       propagate and generate terms, and ``res_index`` loads through a clock gate opened by ``res_early``, so only
       the prefix add and the mask remain before the register. Placed at 0.8 ns this path went from -52.9 to
       +9.2 ps (commit ``08628c4``). The flow allows SLVT cells beside RVT and LVT for the paths that still miss.
     - the partition's placed path report (run 040) and sign-off timing (run 041), and equivalence of the placed netlist to
       the RTL. The partition index test of ``make mutant-tests`` (carry runs of 1 to 40 bits) checks the length at
       ``res_early`` and the index a cycle later, and catches faults of the new result stage (run 039)
   * - I-3
     - high
     - An end of input marks the last block, which flushes at once, so the plan's test (a gap, then an end of input)
       reached only the slot wait, 43 cycles, and could not fail on release 1.2. The timeout row also costs 2 cycles
       rather than 3 on that reading, which gives 45 cycles for release 1.2.
     - The latency table is checked row by row against the RTL (*vitoria-dm specification*, section Latency and
       throughput). The test sends continuous frames of short indices after a gap of 1 to 4 cycles, so that the
       slot-wait block is taken just after a timeout word, and reads the derived case on release 1.2's RTL.
     - ``make latency-worst-release`` fails at 45 cycles on release 1.2's RTL, and ``make latency-worst`` (in CI)
       and ``make latency-worst-gates`` read at most 44 on release 1.2.1 (run 041). The two-gap sweep has no proof
       behind it.
   * - I-4
     - high
     - A slot wait bounded at 3 puts two engine starts 2 cycles apart. With blocks at ``t`` and ``t + 5``, the first
       waits 3 cycles and the second starts at ``t + 5``, so the second block's class lookup overwrites the first
       block's offset and length before their last use and shifts every later bit. The queue sizing's 5-cycle
       spacing fails as well.
     - No change. The slot wait stays at 0 to 4 cycles, and the latency budget carries it.
     - *vitoria-dm specification*, sections Engine slot schedule and Latency and throughput; the worst-case latency
       test drives the 4-cycle wait
   * - I-5
     - medium
     - At bring-up the core is held through the PLL synchronizer, so a third stage there makes the reset's path
       exactly the testbench's 7 ``clk_core`` edges. A missed setup on the held level at the first edge then leaves
       a register unknown at edge 7.
     - The PLL synchronizer asserts the core reset from its second stage and releases it from its third, so the
       reset reaches every register in 6 edges, or 7 after a missed setup. The ``rst_core_n`` synchronizer keeps two
       stages.
     - every bench run, which judges the outputs from edge 7 (``CORE_RESET_EDGES``), including its four-state runs;
       bring-up from all ones, all zeros and with the realignment request high on the final netlist (``make
       reset-ones``, run 041); the stage counts in ``make mtbf``, which stops on a count that differs from the
       layout's
   * - J-1
     - high
     - A metal fix to a PLL control register takes the nearest spare, which the first plan hung on a ``clk_core`` or
       ``clk_reg`` leaf. Left there, equivalence fails on the register's clock and an unlisted crossing reaches the
       PLL's inputs with their 200 ps setup and 50 ps hold. Moved to ``clk_ref`` in metal, it changes the clock
       tree, which a metal-only change cannot do. A synchronizer fix finds only scan flip-flops, which ``make mtbf``
       does not characterize. The plan also put the PLL control at the north, where it sits in the clock band south
       of the PLL halo.
     - Each spare flip-flop has the clock and kind of the registers it serves, and hangs on that clock ahead of the
       functional gates. The logic groups carry ``clk_core`` scan flip-flops. Eight flip-flop groups at the top hold
       ``clk_reg`` scan flip-flops at the register port, ``DFFHQNx1`` on ``clk_ref`` beside the PLL control in the
       clock band, and ``DFFHQNx1``, the synchronizers' characterized cell, beside the synchronizers on their
       receiving clock, planned within 24 um of every register of the register port, PLL control, realignment
       handshake and synchronizers.
     - ``make spares-top``, which traces each of these registers and each spare flip-flop to its clock root, measures
       the distance to a spare of the same clock and kind, and lists every spare with its clock (run 042: 223
       registers, worst 21.28 um against 30 um); ``make spares-fault SPARES_FAULT_LEVEL=top SPARES_FAULT_GROUP=f04
       SPARES_FAULT_CHECK=registers`` fails without the ``clk_ref`` group
   * - J-2
     - high
     - A rehearsal that leaves a chain broken or a spare's scan input tied still passes logic, timing, layout and DRC,
       because equivalence compares functional mode only and no check in the plan shifted the chains or ran the
       bench. The ID rehearsal could not run the locked bench, which expects ``0x444D_0101``.
     - Each rehearsal is judged by a full sign-off run of its frozen configuration with the bench, the ID rehearsal
       on a patched copy of the bench with ``tb/`` unchanged. ``make eco-checks-NAME`` runs the scan shift through
       every chain and the four-state reset checks on the change's netlist, and gives the reset bench the new ``ID``
       where the change alters it.
     - the rehearsals' run record (run 042), with each frozen sign-off run, its scan shift and reset checks, and the
       scan shift check seen to fail on a chain left open at a spare's scan input
   * - J-3
     - medium-high
     - Spare scan flip-flops kept outside the chains fail the project's scan cover and scan shift scripts, which
       reject a scan flip-flop in no chain, so the base's own checks fail.
     - The spares are placed before the chains are stitched, and the spare scan flip-flops join the chains in
       placement order with their scan enable on ``scan_en``, their scan input and ``QN`` in the chain and their data
       input tied, so a metal-only change reconnects only the data input. The plain spares stay out of the chains,
       like the registers they serve.
     - the scan shift simulation through every chain of the 1.3 base (``make checks``, run 042) and of the placed
       partition in CI, and ``make eco-checks-NAME`` on each rehearsal netlist (run 042)
   * - J-4
     - medium
     - A 30 um coverage in the partition's narrow row areas (front-end column 12.4 um, channels 15 um, engine column
       18 um, strips 9.8 and 12.2 um) needs about 17 groups, so 22-cell groups reach 2.9% of the cells. A square
       40 um grid in the spine needs 24 groups before the control clusters. The plan's positions could not meet the
       distances.
     - The group count is derived from the row areas. The partition covers its rows from a staggered candidate grid
       within 27 um and fills from the placed groups within 29.9 um, which gives 22 groups of 15 cells with one scan
       flip-flop each. The spine has a group at each control unit, a staggered two-column lattice and fill groups,
       27 logic groups of 18 cells, with the 8 flip-flop groups of J-1. The spares are 2.46% and 2.67% of the
       levels' cells.
     - ``make spares-partition`` and ``make spares-top`` on the final layouts (run 042: 28.94 um against 30 um and
       39.96 um against 40 um), and ``make spares-fault``, which removes the partition's worst group and fails the
       coverage (run 042: ``g09``, 57.90 um); CI runs the partition's check and that case at placement

The clock insertion estimate of 500 to 600 ps was noted as close to the 600 ps limit without a fault shown. Both trees
are held to about 250 ps from the first clock tree run. The routed design measures 456 ps of insertion from the PLL pin
and 58 ps of skew at SS, by the flat clock script of ``scripts/targets``.

The review of the grade also left lesser notes, which the plan took in. Each root clock gate's enable is registered
next to its gate, because the gate's clock is about 450 ps ahead of the spine registers. The cause of each hold group
of release 1.1 is shown from its paths before its fix is chosen. The early SRAM clock is a planned offset, stated apart
from the register skew. The synchronizer MTBF into ``clk_core`` is computed again at 0.8 ns. *vitoria-dm floorplan and
clocking*, section Planned clock offsets, states the offsets.

The review of release 1.3 left three lesser notes, which the plan took in. Every spare but the flip-flops is kept
from removal, sizing and moving in repair, in the clock tree stage, in the post-route ECO and in leakage recovery,
and the flip-flops are left free for the tree builder, which stops on a protected flip-flop. A cell that a metal-only
change takes out of use gets its inputs tied and keeps its clock and scan pins on their nets. Moving ``ID`` from
``0x444D_0101`` to ``0x444D_01FF`` re-ties bits 7 to 1.

Surviving mutants
=================

Sign-off draws mutants from the RTL of each level, with the default seed and with seeds 2 and 3. Each survivor of
release 1.2.1's RTL either gets a test that catches it or keeps a row below with the case that would show it at a
port and the reason why that case never occurs. The design is never changed to remove a mutant. Because the locked
testbench can't change, the tests are the project's own benches in ``tests/mutants``. The partition index test drives
one partition at its ports. The table load test loads the tables in bypass at the register port's full rate, applies a
core reset with old entries left in the table FIFO, rewrites a count word with a class table write between its lower
parts and its committing part, and checks the output stream of the stimulus vectors at the ports of ``vitoria_dm``
after each step. ``make mutant-tests`` runs both on the RTL, and on copies of the RTL with each survivor's change as a
patch, which must fail; CI runs it. ``make mutant-test-draw`` runs a bench on a draw's own mutated design. Run 039 has
the draws and the results.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level, draw, mutant
     - Change
     - Test, or case and reason
   * - partition, default, 27
     - The index adder loses the carry of bits 0 to 15 across bits 16 to 31.
     - Partition index test, carry runs of 1 to 40 bits.
   * - partition, seed 2, 101
     - The bank write entry register loads only in cycles without a bank write.
     - Partition index test, a class map write between a count word's third and committing parts. Table load test
       at the ports of ``vitoria_dm``, a class table word between a count word's third and committing parts whose
       address bits 9:2 name an entry that most blocks read (fault ``write_entry_enable`` in both benches).
   * - partition, seed 3, 8
     - The idle term of engine 2 is lost, so a block that reaches an idle partition waits for a slot.
     - Partition index test, equal latency of every block that reaches an idle partition.
   * - top, default, 90
     - The table loader's data register loads only in cycles without a FIFO word.
     - Table load test. Two writes reach the core in consecutive cycles only when it runs on the reference in
       bypass and the host issues each request in the cycle after the last acknowledge.
   * - top, seed 2, 16
     - Bit 1 of the write pointer that the table FIFO's flush copies is lost (third stage).
     - Table load test, core reset with the write pointer at 2 modulo 8, which makes the flush replay an old entry.
   * - top, default, 101
     - Partition 6's deferred class map row loads in every cycle except at a deferral, so a deferred commit is
       written to the row of the write before it.
     - Partition index test, class map rows rewritten under continuous blocks with a class table write between each
       row's part 6 and its committing part. The bench drives one partition, so the change is caught as a patch of
       the RTL (``map_row_enable``), not on the top's draw.
   * - top, seed 3, 94
     - Partition 4's clock gates forced on, as if the partition were in reset. The mutated net drives only the test
       enables of its seven gates, the result gate among them.
     - Partition index test, ``res_index`` held while ``res_valid`` is low. The forced result gate loads
       ``res_index`` in every cycle, so it falls to 0 after each result, caught on one partition through the patch
       ``clock_gates_forced``. The spine reads ``res_index`` only with ``res_valid``, so the top's outputs are equal,
       and the gates' other loads change only the idle power.
   * - partition, default, 91
     - ``map_read`` in the front end without its reset.
     - A partition reset of one cycle, after which the mutant makes one extra class lookup inside the partition. The
       spine holds the partition reset for 16 cycles or more, and under that reset the partition's ports are proved
       equal to the design's for all time by k-induction (``make proof-map-read``). Under a one-cycle reset the
       bounded search is undecided.
   * - partition, default, 104 and 107; top, default, 98
     - An engine's ``result_valid`` inverted (engines 3 and 1) or stuck at 1 (partition 2, engine 3). The flag now
       drives only its engine's clock gate enable, because the result select is taken from ``result_next``.
     - A register that takes a different value on an edge that the gate would have stopped or let through. While
       the engine is idle, ``remaining`` reloads 20 and the block registers reload from the front end's block
       buffer, which the next start loads again, and the valid bits stay low. The rank registers are read only in
       the cycle after ``result_next``, when both designs have loaded them, and a block's first partial count clears
       the accumulation. An inverted flag also stops the edge after a result when no block starts. That edge would
       clear the flag and reload the idle values above, and the next start opens the gate again and loads them. Only
       the idle power shows it.
   * - partition, seed 2, 97; partition, seed 3, 31
     - Engine 0 flags its result from ``sum_last`` alone (97). Engine 2's ``sum_valid`` stuck at 1 (31) does the
       same for engine 2 and also keeps its clock running.
     - A ``sum_last`` flag without ``sum_valid``. ``remaining`` is 1 only in an engine's last active cycle and
       reloads 20 whenever the engine is free, so outside a reset the position flags move with the valid bits.
       Only the valid bits are reset, so a core reset that meets a block in its last four positions leaves a flag
       that reaches ``sum_last`` during the reset. ``res_early`` is held low by the reset in both designs, but the
       mutant loads ``res_length`` with that block's class length, so the partition's ``res_length`` can differ
       from the design's after the reset until the next ``res_early`` (run 039's reset probe shows it). The
       interface does not define ``res_length`` after a core reset, and the design too changes it there when a
       result is due in the reset's first cycle. The spine reads ``res_length`` only in a
       cycle of ``res_early``, when both designs have loaded it alike, so the top's outputs are equal. For 31 the
       idle edges load nothing that is used, as above.
   * - partition, seed 3, 91
     - Engine 1's ``result_valid`` set instead of cleared by the reset.
     - A register that differs after the one extra engine edge that the flag lets through after the reset. That
       edge reloads ``remaining`` and the block registers, which the next start loads again, clears the flag, and
       leaves the valid bits low.
   * - partition, seed 2, 95
     - The class of a deferred class table commit loads in every cycle.
     - A cycle in which the deferred class is written but was not loaded at the deferring edge. The class is used
       only in the cycle after a deferral, and both designs load it at that edge. A second deferral in a row would
       need two lookups one cycle apart, which the RTL's assertion rules out in every run.
   * - partition, seed 2, 109
     - ``factor_valid`` stuck at 1, so the front-end clock runs in every cycle and the type index stages reload.
     - A register that takes a different value. The factor registers load only with ``count_valid``, so the type
       index stages reload the values that they hold, and an engine's type is written again only with its own
       value until its next start, which comes after its class lookup. Only the idle power shows it.
   * - partition, seed 3, 10
     - Bit 57 of the class table word written as 0.
     - A read of bit 57. Bits 63:46 of a class table word are stored but never read.
   * - top, default, 21; top, seed 2, 23
     - The second stage of the core domain's PLL bypass synchronizer stuck at 1, so the core hold no longer
       follows lock and bypass directly.
     - A loss of lock with bypass off and no ``PLL_CTRL`` write. The PLL model drops lock only in its reset, which
       the PLL control asserts after raising its own core hold, and bypass changes only while the PLL is in reset.
       Even on a real loss of lock the mutant still holds the core, because the PLL control's core hold also
       follows lock, about three reference cycles later. No test drives a loss of lock.
   * - top, seed 2, 92
     - Drain count of partition 0 held odd, so its root clock gate stays open while it is idle.
     - A partition register that changes on an idle clock edge and reaches ``res_*``. On idle edges ``res_early``,
       ``res_valid`` and the finishing engine select load 0, which they hold, ``res_index`` and ``res_length`` keep
       their values behind their own enables, and the slot phase counts on, which the next block realigns because
       all engines are idle. The engines are behind their own gates, as above, and the table stage's word registers
       are read only with ``write_valid``. Only the idle power shows it.
   * - top, seed 3, 93
     - ``scan_en`` taken out of the test enable of partition 5's engine clock gate.
     - ``scan_en`` high with ``test_mode`` low, which is outside both modes, since ``scan_en`` is low in functional
       mode and ``test_mode`` is high in shift. Even then the gate follows its own enable, which is the normal
       functional case.
   * - top, seed 3, 103
     - ``factor_valid`` takes the inverse of ``count_valid``, so the type index reaches its engine one cycle later
       and the front-end clock runs in every other cycle.
     - An engine that reads its type before it is written. The type is written 4 cycles after the engine starts
       instead of 3, and read at the class lookup 19 cycles after the start. Only the idle power shows the clock.
   * - top, seed 3, 110
     - The table loader's address register loads in every cycle.
     - A table relay edge that samples the address after the extra load. The relay to the partitions samples it
       only in the cycle after a pop, when both designs hold that write's address, and a core reset's forced
       relay edges carry no ``tbl_valid``.
