========================
vitoria-dm specification
========================

vitoria-dm is the distribution dematcher of an 800G coherent receiver. It takes 32 two-bit amplitudes per cycle from
the FEC decoder, cuts them into blocks of 20, ranks each block among all sequences of the same composition, adds the
offset of the composition's class and packs the resulting indices into 64-bit words for the client framer. It runs on
ASAP7 from a PLL placed at the centre of the die, at 1.25 GHz in releases 1.2 and 1.2.1 and at 1.0 GHz in the releases
before them.

You will find the ports, registers and the outcome of every conflict at the ports in *vitoria-dm interface*. The
floorplan, clock tree and power budgets are derived in *vitoria-dm floorplan and clocking*.

A change to the RTL needs a reason from a report, a review or a failing test, named in its commit message.

Release 1.1 adds the frame realignment flag ``ERROR[3]`` and the identification ``0x444D_0101``, as a functional ECO on
the top's routed database of release 1.0. The RTL change is a patch in ``eco/`` that make applies to a copy of the
sources, so the 1.0 RTL stays as it is. The partitions, the ports and the outline do not change. From release 1.3
the value of ``ID`` comes from tie cells, one pair a bit, which a metal-only change can re-tie.

Release 1.2 is the 1.25 GHz grade. It keeps the function of release 1.1 and is implemented again at both levels from
RTL, with ``clk_core`` at 0.8 ns. `The 1.25 GHz grade`_ states what changes and what stays.

Release 1.2.1 is the same grade with a derived worst-case latency of 43 cycles, within the target of 44. The partition
adds the index in the cycle after the last accumulate and announces each result a cycle ahead on ``res_early``, and
the synchronizers into ``clk_core`` whose source can change at its clock's rate have a third stage. Both levels are
implemented again from RTL, and the ports, register map, outlines and bump sites stay those of release 1.2.


Structure
=========

The design has two levels. The partition is hardened once and placed eight times as four mirrored pairs on either
side of a vertical spine.

=========  ================  ========================================  ===================================================
Level      Module            Instances                                 Contents
=========  ================  ========================================  ===================================================
top        ``vitoria_dm``    1                                         spine logic, ``dm_pll`` as ``u_pll``, 8 partitions
partition  ``dm_partition``  ``u_partition0`` to ``u_partition7``      front end, ranking engines, count banks, 6 SRAMs
=========  ================  ========================================  ===================================================

Partitions are numbered from the north, west before east, so partition 0 is the north-west copy, partition 1 the
north-east copy and partition 2 the west copy of the second row. The parameter ``ENGINES`` of ``dm_partition`` sets the
number of ranking engines. It is 4, and the top instantiates every partition without an override. Every figure in this
document assumes 4. The accepted value 3 is covered in `Three engines`_.

Units
-----

==============================  =========  ==========================================================================
Module                          Level      Function
==============================  =========  ==========================================================================
``dm_input_capture``            spine      input register, frame alignment, block assembly, realignment
``dm_realign_sender``           spine      realignment request to the register port (release 1.1)
``dm_dispatch``                 spine      round-robin dispatch, dispatch relays, marks, partition clock enables
``dm_reg_port``                 spine      register port, ``PLL_CTRL``, status and error registers
``dm_id_tie``                   spine      tie-high and tie-low cell of one ``ID`` bit, kept through synthesis, 32
                                           instances ``u_reg_port.gen_id[n].u_id_tie`` beside the read mux
``dm_async_fifo``               spine      table write crossing from ``clk_reg`` to ``clk_core`` (Gray pointers)
``dm_table_loader``             spine      broadcast of table writes through the table relays
``dm_pll_control``              spine      PLL reset, bypass and divider sequencer on ``clk_ref``
``dm_clock_reset``              spine      test clock muxes, reset synchronizers, core reset counter, clock gates
``dm_result_queue``             spine      one per partition, results and marks in dispatch order
``dm_merge_packer``             spine      merge in dispatch order, packing, output register
``dm_pll``                      spine      port-only PLL stub for synthesis (the PLL views carry the rest)
``dm_front_end``                partition  block buffer, composition, type index, class map and class table lookup
``dm_table_stage``              partition  staging of 32-bit table writes and commit of whole words
``dm_slot_schedule``            partition  20-cycle engine slot schedule
``dm_rank_engine``              partition  one ranking engine, one amplitude per cycle
``dm_bank_address``             partition  sorted positions, bank entry and mask for each position
``dm_count_banks``              partition  four count banks and the 128-bit rotation to the engines
``dm_sram_256x128``             partition  wrapper of ``fakeram_256x128``, instances ``u_bank0`` to ``u_bank3``
``dm_sram_64x256``              partition  wrapper of ``fakeram7_64x256``, instance ``u_class_map``
``dm_sram_256x64``              partition  wrapper of ``fakeram_256x64``, instance ``u_class_table``
``dm_sync``                     common     synchronizer of ``STAGES`` flip-flops (2, or 3 where the source can change at
                                           its clock's rate), instance names contain ``u_sync``
``dm_sync_held``                common     three-flop synchronizer that also gives its second stage, used for the PLL's
                                           hold, lock and bypass (``u_sync_core_pll``)
``dm_clock_gate``               common     wrapper of ``ICGx1_ASAP7_75t_R``
``dm_clock_mux``                common     test clock mux
``dm_clock_buffer``             common     buffer of the forwarded clocks ``clk_fec`` and ``clk_dm``
==============================  =========  ==========================================================================

Every SRAM reads synchronously, so the word appears after the clock edge that samples the address. A write returns the old
word and has no write mask. The macro views are typical only, so every SRAM timing figure in the documents is an
estimate.


Frames and blocks
=================

A frame is 5 valid input cycles, numbered phase 0 to 4. It carries 160 amplitudes and exactly 8 blocks. Lane ``k`` of
``fec_amp`` is bits ``2k+1:2k`` and lane 0 is the earliest, so frame amplitude ``32*phase + k`` arrives on lane ``k``.
Block ``b`` (0 to 7) is frame amplitudes ``20b`` to ``20b+19``, and amplitude ``i`` of the block is frame amplitude
``20b + i``. A block is complete in the valid cycle that holds its amplitude 19.

=====  =================  ================  ==========================
Phase  Frame amplitudes   Blocks complete   Blocks started, unfinished
=====  =================  ================  ==========================
0      0 to 31            0                 1
1      32 to 63           1, 2              3
2      64 to 95           3                 4
3      96 to 127          4, 5              6
4      128 to 159         6, 7              none
=====  =================  ================  ==========================

Blocks 1, 3, 4 and 6 span two valid cycles. The input capture follows these rules:

* After a core reset the capture is not aligned, and valid cycles are dropped until one has ``fec_block_start`` high.
* A valid cycle with ``fec_block_start`` is phase 0. The incomplete block of the previous frame, if any, is dropped.
* A valid cycle without ``fec_block_start`` advances the phase once the capture is aligned. After phase 4 the next
  valid cycle is phase 0 of a new frame, even without a block start.
* A cycle with ``fec_valid`` low is idle. Nothing advances, and a block may be split across idle cycles.
* ``fec_block_start`` is ignored while ``fec_valid`` is low.

A valid cycle with ``fec_block_start`` while the capture is aligned and at phase 1 to 4 is a realignment. It restarts
the frame like any block start, and in release 1.1 it also sets ``ERROR[3]`` (see `Frame realignment flag`_). The
first block start after a core reset and a block start at phase 0 cut no frame short, so they are not realignments.

Dispatch
--------

Dispatch sends each complete block, all 40 bits in one cycle, to the next partition in the order 0, 1, ..., 7, 0, ...
The pointer returns to 0 on a core reset only. A frame restart does not move it. When two blocks complete in one
cycle they go to two consecutive partitions in block order.

Dispatch marks the last block that it sends before a cycle without dispatch. Every aligned valid cycle completes at
least one block, so a cycle without dispatch is an idle or a dropped input cycle. The mark does not travel through the
partition. The result queue of the receiving partition keeps it in dispatch order and attaches it to the block's
result when that returns.

Blocks per window
-----------------

The merge packer and the engine schedule depend on how many blocks can be dispatched in a short window. Phases 1, 3
and 4 complete two blocks, phases 0 and 2 complete one, and a restart always returns to phase 0. Phase 1 is followed by
phase 2 or by a restart, and phase 4 by phase 0, so two-block cycles are adjacent only as phases 3 and 4. Phase 3 is
preceded by phase 2. A run of two-block cycles is therefore at most two long, and a run of two is preceded by phase 2
and followed by phase 0.

Any 5 consecutive valid cycles therefore contain at least two one-block cycles, because a single one would have to be
phase 0 after one run of two and phase 2 before the other. Any 4 consecutive valid cycles contain at least one. At most
8 blocks are dispatched in any 5 consecutive cycles and at most 7 in any 4, and idle cycles only lower the count. The largest number ``N(n)`` of blocks dispatched in ``n`` consecutive cycles is:

====  ==  ==  ==  ==  ==  ==  ==  ==
n     1   2   3   4   5   6   7   8
====  ==  ==  ==  ==  ==  ==  ==  ==
N(n)  2   4   5   7   8   10  12  13
====  ==  ==  ==  ==  ==  ==  ==  ==

For longer windows ``N(n + 5) = N(n) + 8``. Because 9 blocks never fit in 5 cycles, two blocks sent to the same
partition (8 blocks apart) are dispatched at least 5 cycles apart.


Ranking
=======

Arithmetic
----------

For a block ``a_0`` to ``a_19``, each 0 to 3, the composition is ``c = (n0, n1, n2, n3)`` with ``n_b`` the number of
amplitudes equal to ``b``.

* ``M(x) = (x0 + x1 + x2 + x3)! / (x0! x1! x2! x3!)``, and ``M(x) = 0`` if any part is negative.
* ``c(i)`` is ``c`` minus the amplitudes ``a_0`` to ``a_(i-1)``, and ``e_b`` is the unit vector of amplitude ``b``.
* ``rank`` is the sum over ``i = 0..19`` of the sum over ``b < a_i`` of ``M(c(i) - e_b)``. This is the lexicographic
  rank with amplitude 0 smallest and ``a_0`` most significant.
* The type index is ``T = sum(k < n0) C(22 - k, 2) + sum(l < n1) (21 - n0 - l) + n2``. It numbers the 1,771
  compositions of 20 from 0 (all amplitudes 3) to 1,770 (all amplitudes 0).
* The class is byte ``T mod 32`` of class map row ``T div 32``, that is bits ``8*(T mod 32)+7 : 8*(T mod 32)`` of the
  256-bit row.
* The class table word of that class holds ``offset = w[39:0]`` and ``raw length = w[45:40]``. Bits ``w[63:46]`` are
  unused and written as 0.
* ``length = min(raw length, 40)``.
* ``index = (offset + rank) mod 2^40`` with every bit at and above ``length`` cleared. A length of 0 gives an empty
  index, which puts no bits into the output stream.

==========================  =====  ===================================================
Quantity                    Bits   Range
==========================  =====  ===================================================
amplitude                   2      0 to 3
type index ``T``            11     0 to 1,770
count ``M(s - e_j)``        32     largest 2,933,186,256 = ``M(5, 5, 5, 4)``
partial sum, rank           34     rank at most 11,732,745,023 = ``M(5, 5, 5, 5) - 1``
class                       8      0 to 255
offset, index               40     index bits at and above ``length`` are 0
raw length, length          6      raw 0 to 63, clamped to 0 to 40
==========================  =====  ===================================================

The partial sum of one position is below ``M(c(i))``, so it also fits 34 bits.

Count banks
-----------

An engine needs, at position ``i``, the counts ``M(c(i) - e_b)`` of the remaining composition with ``m = 20 - i``
amplitudes left. These counts depend only on the sorted parts of ``c(i)``, so the banks store one word per sorted
multiset ``s`` (``s0 >= s1 >= s2 >= s3 >= 0``, sum ``m``). There are 717 such multisets for ``m = 0`` to 20.

Bank ``m mod 4`` holds the multisets of length ``m``, and the entry is::

    entry = base(m) + A(m, s3) + B(m - 4*s3, s2 - s3) + (s1 - s2)

    p4(m)   = partitions of m into at most 4 parts
    base(m) = sum of p4(m') over m' < m with m' = m mod 4
    p3(n)   = partitions of n into at most 3 parts = round((n + 3)^2 / 12)
    A(m, k) = sum over j < k of p3(m - 4j)
    B(n, k) = sum over j < k of (floor((n - 3j) / 2) + 1)

``A`` counts the multisets with a smaller ``s3``, and ``B`` those with the same ``s3`` and a smaller ``s2``. Entries run
in order with no gaps in each bank.

====  ===================  ====================================================  ============
Bank  Lengths ``m``        ``base(m)``                                           Entries used
====  ===================  ====================================================  ============
0     0, 4, 8, 12, 16, 20  0, 1, 6, 21, 55, 119                                  227
1     1, 5, 9, 13, 17      0, 1, 7, 25, 64                                       136
2     2, 6, 10, 14, 18     0, 2, 11, 34, 81                                      165
3     3, 7, 11, 15, 19     0, 3, 14, 41, 95                                      189
====  ===================  ====================================================  ============

The values of ``p4(m)`` for ``m = 0`` to 20 are 1, 1, 2, 3, 5, 6, 9, 11, 15, 18, 23, 27, 34, 39, 47, 54, 64, 72, 84,
94 and 108. Entry 0 of bank 0 (the empty multiset) is never read. The unused entries of each bank are never read.

Bits ``32j+31 : 32j`` of the 128-bit word hold count ``j = M(s - e_j)``, which is 0 when ``s_j = 0``.

The engine gives each amplitude value a sorted position. It orders the four values by remaining count, largest first,
and equal counts by amplitude value, lowest first. Equal parts have equal counts, so any other fixed tie rule gives
the same partial sum. The 4-bit mask has ``mask_j = 1`` when the amplitude value at sorted position
``j`` is smaller than the current amplitude, and the partial sum is the sum of ``count_j`` over the set mask bits. The
rank accumulates the partial sums of the 20 positions, and the offset is added together with the last one.

Worked example
~~~~~~~~~~~~~~

Take the block 2, 0, 3, 1, 1, 2, 3, 0, 1, 1, 2, 3, 0, 2, 1, 3, 3, 1, 0, 2 (``a_0`` first). Its composition is
(4, 6, 5, 5), its type index is 894, and its class is byte 30 of class map row 27. The first three positions read:

========  =========  ============  ====  ============  =====  ====  =============
Position  Amplitude  Remaining     Bank  Sorted ``s``  Entry  Mask  Partial sum
========  =========  ============  ====  ============  =====  ====  =============
0         2          (4, 6, 5, 5)  0     (6, 5, 5, 4)  225    1001  4,888,643,760
1         0          (4, 6, 4, 5)  3     (6, 5, 4, 4)  187    0000  0
2         3          (3, 6, 4, 5)  2     (6, 5, 4, 3)  161    1101  371,651,280
========  =========  ============  ====  ============  =====  ====  =============

The mask is written with ``mask_3`` first. At position 0 the sorted order of the values is 1, 2, 3, 0 (value 1 has 6
left, values 2 and 3 tie at 5, value 0 has 4). The entry is ``119 + 103 + 3 + 0 = 225``, and the word at bank 0 entry
225 holds the counts 2,933,186,256, 2,444,321,880, 2,444,321,880 and 1,955,457,504. Values 0 and 1 are below the
amplitude 2 and sit at sorted positions 3 and 0, so the partial sum is 2,933,186,256 + 1,955,457,504.

The rank of the whole block is 5,305,418,516 (``0x1_3C3A_4314``). With a class offset of ``0xFF_FFFF_FF00`` and a raw
length of 24, the sum wraps to ``0x01_3C3A_4214`` and the index is ``0x3A_4214``.

Class map and class table
-------------------------

The class map has 64 rows of 256 bits. Row ``r`` holds the classes of type indices ``32r`` to ``32r + 31``, one byte
each, with the class of ``32r`` in bits 7:0. Rows 0 to 55 are used. Row 55 uses bytes 0 to 10, and rows 56 to 63 are
never read.

The class table has 256 words of 64 bits, one per class, with the offset in bits 39:0 and the raw length in bits 45:40.
A class whose length is 0 gives no output bits. The register addresses of all three tables are given in *vitoria-dm
interface*, section Registers.


Engine slot schedule
====================

Each partition runs a 20-cycle schedule with a slot every 5 cycles, and engine ``e`` starts only in slot ``e``. An
engine reads the banks for exactly 20 cycles, position ``i`` from bank ``(20 - i) mod 4``. An engine started in cycle
``s`` reads bank ``(s - t) mod 4`` in cycle ``t``. Engines started 5, 10 or 15 cycles apart therefore read four
different banks in every cycle.

A block that arrives while an engine will still read in the next cycle waits for the next slot, at most 4 cycles. When
no engine will read in the next cycle, the schedule realigns so that the block starts at once in slot 0 on engine 0.
The test is made in every cycle in which a block waits. A block arrives at the edge that samples ``blk_valid`` and
starts there or at its slot. An engine started at edge ``s`` is busy for a block that arrives before edge ``s + 20``.
Blocks reach a partition at least 5 cycles apart, so each block takes a different slot, the engine of that slot has
finished its previous block, and the block buffer never holds more than one block.

After a gap that is not a multiple of 5 cycles the slot wait stays until all engines next fall idle, so a stream can
carry the 4-cycle wait for a long time. The latency budget includes it.

A table write into a count bank takes that bank's port in its cycle. If an engine reads that bank in the same cycle, the
read is lost and that block's index is unspecified. Its length is still correct.

Three engines
-------------

With ``ENGINES = 3`` slot 3 stays empty, so a partition starts at most 3 blocks in 20 cycles and a block can wait up to
9 cycles for its slot. The block buffer holds one block, so with ``ENGINES = 3`` blocks must reach a partition at
least 10 cycles apart, and the input must leave at least 10 cycles between the starts of consecutive frames, which is
16 amplitudes per cycle. The worst latency grows by 5 cycles to 49, above the target of 44. Three engines are accepted
for area only, and no test runs them.


Merge packer and output
=======================

Each partition's results enter its own queue in ``dm_result_queue``. The packer takes them strictly in dispatch order,
at most two per cycle, by a pointer that steps through the partitions 0 to 7.

The output bit stream is the concatenation of the indices in dispatch order. Each index contributes its bits 0 to
``length - 1`` in that order, so the least significant bit goes first. Bit 0 of ``dm_data`` carries the earliest bit of
a word. A word with ``dm_bits = 64`` is full. A partial word has 1 to 63 valid bits in ``dm_data[dm_bits-1:0]`` and
zeros above them.

Packing
-------

The packer holds at most 63 bits between cycles. In each cycle it takes the next result if one is ready, and the one
after it if the first is not marked and the held bits and both indices total at most 127. It then decides one word:

#. If a flush is pending, it sends all held bits as a partial word and takes nothing in that cycle.
#. If the last index taken is marked and the total is above 64 bits, it sends a full word, keeps the rest and sets a
   pending flush for the next cycle. With exactly 64 bits it sends a full word, and with 1 to 63 a partial word.
#. Otherwise it sends a full word when the total is 64 bits or more.
#. Otherwise it sends everything as a partial word when it has held bits for 3 cycles without sending a word. The count
   starts again after every word and whenever nothing is held.

A partial word therefore carries everything held and never splits an index from the bits in front of it. The word
leaves on ``dm_*`` two cycles after the packer takes the index that completes it.

Eight 40-bit indices fill exactly five words, so a full-length stream uses every output cycle. A partial word after a
mark uses the output cycle that the idle input cycle behind the mark frees. A timeout word is sent only when fewer than
64 bits are held, in a cycle that has no full word to send.

Queue and accumulator sizes
---------------------------

The sizes are set by the worst bunching of 40-bit indices after gaps and restarts.

#. A result reaches its queue a fixed number of cycles after dispatch plus its slot wait of 0 to 4 cycles. A result can
   therefore wait at most 4 cycles behind an earlier one that had a longer slot wait.
#. The results that become ready in order in any ``n`` consecutive cycles were dispatched within ``n + 4`` cycles, so
   there are at most ``N(n + 4)`` of them. Their bits exceed the output rate by at most
   ``40*N(n + 4) - 64n = 288`` bits (``n = 3``, and every fifth window after it).
#. The packer sends a full word every cycle while results wait, so a ready result is taken within
   ``ceil(288 / 64) = 5`` cycles.
#. A result thus leaves its queue at most 9 cycles after it arrives. Results of one partition arrive at least 5 cycles
   apart, so a queue never holds more than 2 results.

Each result queue is built with 4 entries, which leaves 2 entries of margin over this bound. The marks of the blocks in
flight to a partition are kept in a 16-entry store. A block is in flight from dispatch to its pop for at most 42 cycles
(dispatch relay 1, partition input 1, slot wait 4, engine 26 from its start to the early result valid, partition
result register 1, queue wait 9), so at most 9 blocks of one partition are in flight.

The held bits never exceed 63 and one cycle handles at most 127 bits, so the packer needs a 63-bit accumulator and a
127-bit merge. Assertions in the RTL check every queue, every mark store and the accumulator for overflow.


Latency and throughput
======================

The latency of a block is the cycle in which ``dm_valid`` is high for the word that holds the block's last index bit,
minus the input cycle that holds its first amplitude. Idle input cycles inside the block are not counted, because no
design can rank amplitudes that have not arrived. The target is at most 44 cycles.

The table follows the last index bit of a block through the registers that it passes. The engine's rows follow its
last position, whose partial count reaches the rank six cycles after the engine steps to it.

=====================================================  =============================================  ======  ==========
Step                                                   Register                                       Cycles  Cumulative
=====================================================  =============================================  ======  ==========
rest of the block arrives (blocks 1, 3, 4 and 6 only)  none                                           1       1
input register                                         ``input_valid``, ``input_amp``                 1       2
block assembly and capture register                    ``block_valid``, ``block_amp``                 1       3
dispatch relay                                         ``blk_valid``, ``blk_amp``                     1       4
partition input register (block buffer), engine start  ``block_waiting``, ``block_amp``               1       5
20 positions, one amplitude per cycle                  engine ``active``, ``remaining``               20      25
sort and bank entry terms                              ``sort_mask``, ``length_part``                 1       26
bank entry halves                                      ``lead_low_q`` to ``tail_high_q``              1       27
bank entry and bank port                               ``entry``, ``select_q``, ``owner_q``           1       28
SRAM read                                              count bank read data                           1       29
rotation, count select and partial sum                 ``sum_sum``, ``sum_carry``                     1       30
accumulate with offset, early result valid             ``rank_sum``, ``result_valid``, ``res_early``  1       31
partition result register                              ``res_valid``, ``res_index``                   1       32
packer take                                            ``candidate_valid``, ``candidate_length``      1       33
wait for the word to fill                              none                                           1       34
pack register                                          ``pack_mode``, ``pack_chunk``                  1       35
output register                                        ``dm_valid``, ``dm_data``, ``dm_bits``         1       36
slot wait after a gap                                  ``block_waiting``                              4       40
word wait beyond the fill                              ``held_bits``, ``held_age``                    3       43
=====================================================  =============================================  ======  ==========

The spine writes a result's length and mark into its queue and counts the result in the cycle of ``res_early``, so the
packer's candidate registers take the result in the cycle of ``res_valid``, and the index, written at the end of that
cycle, can be taken in the next one. A word is decided in the packer's take cycle and leaves on ``dm_*`` two cycles
later.

Sustained traffic starts every block in its slot, so its slot wait is 0. With 40-bit indices every word fills within
one cycle and a block takes at most 36 cycles. Shorter indices take up to 39, because a word can wait for the timeout
(see `Packing`_).

The worst case adds three delays that the RTL bounds as follows:

- The slot wait is 0 to 4 cycles (see `Engine slot schedule`_). A gap of 1 cycle in input that kept its slots makes
  every later block wait 4 cycles for as long as the engines do not all fall idle.
- The word wait counts from the take. A block whose last bit is held after its take leaves in a timeout word at most
  3 cycles later, because the age count is at most 3 and a taken index does not restart it. A block that a full word
  splits in its take cycle leaves at most 4 cycles later, because that word restarts the count. A marked block
  leaves at once, or with the pending flush one cycle later. The word wait is therefore at most 4 cycles, 3 beyond
  the fill wait that the table already holds.
- The take delay is the wait of a ready result behind earlier ones. In continuous input every block has the same
  slot wait, and an exhaustive search of the packer's states (``make latency-take-delay``, every result length 0 to
  40 in every cycle, from every held count, age and frame phase) shows that blocks 1, 3, 4 and 6 are always taken in
  the cycle their result is ready, and every other block within one cycle. The take delay and the first row
  therefore never add for the same block, so the table holds no row for it. A gap that lengthens the slot wait
  leaves at least 5 cycles without results, which empties the packer's queues, so the search starts from every
  state with empty queues. A gap that shortens the slot wait can leave later results behind earlier ones and a
  pending flush. For those blocks the two-gap sweep of the test below reaches no more than the single gaps do, but
  no proof covers them.

All of the table's rows can coincide for one block: block 1, 3, 4 or 6 of a frame after a gap of 1 cycle, whose long
index is split by a full word in its take cycle while the following indices are short. The worst case is therefore
43 cycles. Blocks 0, 2, 5 and 7 reach the same 43 with a take delay of one cycle in place of the first row. The single
SRAM read cycle rests on the typical-only macro views and is an estimate.

Release 1.2 had two more stages: the finishing engine's sum and carry were held for a cycle before the index add, and
the spine counted a result in its queue a cycle after writing it. Its worst case was 45 cycles, over the target.
Release 1.2.1 announces every result with ``res_early`` a cycle ahead of its index, together with its length, and
adds the index in the cycle after the last accumulate.

``make latency-worst`` drives this case at the ports and checks every block's bits against the reference model. Its
short sweep sends 2-bit indices after a gap of 1 to 4 cycles at every frame phase, its mixed sweep sends random
40-, 2- and 0-bit indices after the same gaps, and its two-gap sweep follows the first gap with a second one that
shortens or lengthens the slot wait again. It fails when any block takes more than 44 cycles. Release 1.2's RTL and final netlists
(run 038's build) read 45 cycles in it, and ``make latency-worst-release`` keeps that failure reproducible. Release
1.2.1's figures in the same test, on the RTL at 0.8 ns and 1.0 ns and on the final netlists at 0.8 ns, are those of
run 041.

The bench measures the latency of every block as well, but counts the first amplitude from the edge that samples it,
so its figures are one cycle below this definition. At 0.8 ns the bench's worst block of the workload took 41
cycles, of its sustained window 40 and with 2-bit indices 43 in release 1.2 (run 038, ``FIGURE latency_cycles``,
bench runs ``test=workload`` and ``test=short``). Release 1.2.1's figures are those of run 041.

==============================  ==============================================================
Quantity                        Value
==============================  ==============================================================
input                           32 amplitudes per cycle, 8 blocks in 5 valid cycles
one partition                   1 block every 5 cycles (4 engines of 20 cycles each)
output                          at most 64 bits per cycle, 320 bits per frame of 40-bit indices
table load                      2 ``clk_reg`` cycles per word
==============================  ==============================================================


Table loading
=============

A table write enters the FIFO of ``dm_async_fifo`` at the ``clk_reg`` edge that samples the request, and
``reg_ack`` is high in the following ``clk_reg`` cycle. The loader takes one write per ``clk_core`` cycle and
broadcasts it to all eight partitions through the table relays. Each partition registers the write, stages the lower
32-bit parts of a word and commits the whole word when its highest part is written.

===========  ============================================  ==============================================
Region       Word                                          Commit
===========  ============================================  ==============================================
count banks  128 bits, count ``j`` is part ``j``           part 3, takes the bank port in that cycle
class map    256 bits, part ``p`` is bits ``32p+31:32p``   part 7, in the next cycle without a map read
class table  64 bits, two parts                            part 1, in the next cycle without a table read
===========  ============================================  ==============================================

A class map or class table commit waits at most one cycle, because the front end reads each of these SRAMs once per
block and blocks arrive at least 5 cycles apart.

Blocks ranked after a write
---------------------------

A block whose first amplitude is sampled after the host has seen ``reg_ack`` of a table write is ranked with the new
content. *vitoria-dm interface* (section Writing tables) states the rule at the ports, and it rests on this bound:

* The write reaches its SRAM by the 9th ``clk_core`` edge after the ``clk_reg`` edge that writes the FIFO. The write
  pointer synchronizer has three stages and takes 4 edges, one of them for the uncertainty of the crossing. The
  loader, the table relay, the partition's input register, the bank port register and the SRAM write take one edge
  each. A class map or class table write has no port register, and a deferred commit takes its place.
* The host samples ``reg_ack`` 5 ns after the FIFO write, which is at least 6 ``clk_core`` edges at 0.8 ns and 5 at
  1.0 ns.
* A block's first SRAM read comes no earlier than the 6th ``clk_core`` edge after its first amplitude is sampled, which
  is edge 12 after the FIFO write at 0.8 ns and edge 11 at 1.0 ns.

The write therefore lands 3 edges before the earliest read at 0.8 ns and 2 edges before it at 1.0 ns. Release 1.2,
with a two-stage pointer synchronizer, had one edge more at each period. The front end reads the class map and class
table when the block's engine reaches position 18, long after that. The margins are derived and are not measured by
any test. The testbench's ``table_write`` run rewrites class entries under traffic and checks the blocks that use
them at once, at both periods, but it prints no margin.

In bypass ``clk_core`` runs at 6.4 ns, so the 5 ns before ``reg_ack`` is sampled holds less than one ``clk_core``
edge and the rule above does not hold. The derivation gives the condition in time instead: the first amplitude must
be sampled at or after the 4th ``clk_core`` edge after the FIFO write, which is at most 25.6 ns after it, or about
21 ns after the host samples ``reg_ack``. This was so in every release, and no test covers a table write followed at
once by traffic in bypass. Blocks in flight during a write can see the old or the
new word of each SRAM they read, and a count bank word that changes under an engine gives an unspecified index.

The table address space holds 5,120 words, of which 3,828 carry content (2,868 count words, 448 class map words for
rows 0 to 55, and 512 class table words).


Frame realignment flag
======================

Release 1.1 reports every realignment to the host in ``ERROR[3]``. The input capture flags a realignment in the cycle
after the input register samples it (``realign``, from the registered block start, alignment and phase).
``dm_realign_sender`` in ``clk_core`` passes it to the register port by a four-phase handshake, and the register port
keeps the flag in ``clk_reg``. The flag is set and cleared in ``clk_reg`` alone, so a clearing write takes effect at
once whatever the ratio of the clocks. Each signal that crosses is a level that holds until the other side answers,
so the handshake works at any ratio, bypass included.

==================  ==========  ============================================================================
Register            Clock       Function
==================  ==========  ============================================================================
``request``         clk_core    raised by a realignment, dropped when the acknowledge is seen
``pending``         clk_core    holds a realignment that comes while a handshake is in flight
``realign_ack``     clk_reg     raised on the synchronized request, dropped when the request has fallen
``error[3]``        clk_reg     ``ERROR[3]``, set together with the rise of ``realign_ack``
==================  ==========  ============================================================================

The request crosses into ``clk_reg`` through ``u_sync_realign`` in ``dm_reg_port``, and the acknowledge returns
through ``u_sync_acknowledge`` in ``dm_realign_sender``. ``u_sync_realign`` has two stages. ``u_sync_acknowledge``
has three, because the acknowledge comes from a ``clk_reg`` register that can change in every ``clk_reg`` cycle.

A realignment raises ``request`` at the next ``clk_core`` edge if both ``request`` and the synchronized acknowledge are
low. Otherwise it sets ``pending``, which raises ``request`` once both are low. The register port may already have set
the flag for the handshake in flight, and the host may clear it before that handshake ends, so the realignment needs a
handshake of its own. Realignments that come while ``pending`` is set share one handshake, because the flag records
only that a realignment happened. In ``clk_reg``, ``ERROR[3]`` is set at the edge at which the synchronized request is
high, ``realign_ack`` is still low and the core is not in reset, and ``realign_ack`` rises at the same edge, so each
handshake sets the flag exactly once.

Latency
-------

``Tc`` is the ``clk_core`` period (0.8 ns in the 1.25 GHz grade, 1.0 ns at the reset dividers, 6.4 ns in bypass) and
``Tr`` the ``clk_reg`` period (5.0 ns). Time is
counted from ``t0``, the ``clk_core`` edge at which the input register samples the realigning cycle. The output of
the two-stage request synchronizer changes at the 2nd or 3rd ``clk_reg`` edge after its input, and the output of the
three-stage acknowledge synchronizer at the 3rd or 4th ``clk_core`` edge. The later edge carries the uncertainty of
the crossing. The first edge comes within one period, so the request reaches ``clk_reg`` more than 1 and at most 3
periods after it changes, and a register that acts on it changes more than 2 and at most 4 periods after. The
acknowledge reaches ``clk_core`` more than 2 and at most 4 periods after it changes, and a register that acts on it
changes at most 5 periods after.

==============================================  ==========  ===============  ===============
Step                                            Clock       Earliest         Latest
==============================================  ==========  ===============  ===============
input register samples the realigning cycle     clk_core    0                0
``request`` rises                               clk_core    Tc               Tc
``u_sync_realign`` output rises                 clk_reg     over Tc + Tr     Tc + 3Tr
``ERROR[3]`` and ``realign_ack`` set            clk_reg     over Tc + 2Tr    Tc + 4Tr
==============================================  ==========  ===============  ===============

A read returns the value that ``ERROR`` had before the edge that samples it. Reads sampled up to ``Tc + 3Tr`` after
``t0`` therefore return the old value, and every read sampled later than ``Tc + 4Tr`` returns 1.

When the realignment finds a handshake in flight, it waits in ``pending``. The latest case is a request that rose at
``t0`` itself, so that the realignment finds it high at the next edge. That handshake runs through its four phases,
each a crossing and one register, before the waiting request rises and is flagged:

=====  ====================================================================  ==========
Phase  Event                                                                 Latest
=====  ====================================================================  ==========
1      ``clk_reg`` sees the request and raises ``realign_ack``                4Tr
2      ``clk_core`` sees the acknowledge and drops ``request``                5Tc
3      ``clk_reg`` sees the request low and drops ``realign_ack``             4Tr
4      ``clk_core`` sees the acknowledge low, and ``pending`` raises          5Tc
       ``request``
then   ``clk_reg`` sets ``ERROR[3]`` for the waiting realignment              4Tr
=====  ====================================================================  ==========

``ERROR[3]`` is thus set at most ``10Tc + 12Tr`` after ``t0`` (``8Tc + 12Tr`` in release 1.2, whose acknowledge
synchronizer had two stages). A realignment without a handshake in flight needs the last handshake to have ended. The
previous realignment raises its request at most ``10Tc + 8Tr`` after it, and that handshake ends at most
``9Tc + 8Tr`` later, when the acknowledge is low in ``clk_core``. A gap of ``19Tc + 16Tr`` since the previous
realignment is therefore enough (``15Tc + 16Tr`` in release 1.2).

=============================  ========================  ==========  ==========  ==========
Bound                          Formula                   1.25 GHz    1 GHz       Bypass
=============================  ========================  ==========  ==========  ==========
read returns 0 up to           ``Tc + 3Tr``              15.8 ns     16.0 ns     21.4 ns
read returns 1 later than      ``Tc + 4Tr``              20.8 ns     21.0 ns     27.4 ns
same, handshake in flight      ``10Tc + 12Tr``           68.0 ns     70.0 ns     124.0 ns
no handshake in flight after   ``19Tc + 16Tr``           95.2 ns     99.0 ns     201.6 ns
=============================  ========================  ==========  ==========  ==========

*vitoria-dm interface*, section Frame realignment flag, states these bounds at the ports.

The testbench still checks release 1.2's bounds: it expects the bit by ``8Tc + 12Tr`` with a handshake in flight,
and it takes a realignment more than ``15Tc + 16Tr`` after the previous one to have no handshake in flight. Both are
tighter than the bounds above, by ``2Tc`` and ``4Tc``. A passing run therefore meets these bounds too, but a run that
reached the new worst case would fail in the testbench although the design meets this section.

Clearing write and resets
-------------------------

A clearing write sampled at the ``clk_reg`` edge ``w`` clears every set before ``w``, and a set at ``w`` wins. A
realignment sampled at ``w - Tc - 2Tr`` or later is set after ``w``, so it is never lost. One sampled earlier than
``w - Tc - 4Tr``, or ``w - 10Tc - 12Tr`` with a handshake in flight, was set before the write and is cleared by it.
Between these the outcome depends on the phase of the clocks.

The register port sees a core reset through ``u_sync_status`` no earlier than the 2nd ``clk_reg`` edge after
``rst_core_n`` falls, which is more than ``Tr`` after the fall. A set at most ``Tr`` after the fall is therefore always
made, which covers a realignment sampled at least ``Tc + 3Tr`` (or ``10Tc + 11Tr`` with a handshake in flight) before
the fall. The core reset clears ``request`` and ``pending`` at the 4th ``clk_core`` edge after the fall, so a later
realignment may or may not be flagged. A core reset leaves ``ERROR[3]`` as it is, and ``rst_reg_n`` clears it.

Before bring-up the PLL keeps ``clk_core`` stopped, so ``request`` and ``pending`` hold their power-up values and the
synchronous core reset cannot clear them. The register port therefore neither sets ``ERROR[3]`` nor raises
``realign_ack`` while it sees the core in reset, from ``rst_core_n``, the PLL control's hold, lock and bypass, or the
core-ready flag. The core reset clears both registers once the core clock runs, and the core-ready flag rises one
``clk_core`` edge after the core reset ends, so the register port sees the core running only after ``request`` holds
its reset value. ``ERROR`` thus reads 0 after ``rst_reg_n`` for as long as the core stays in reset. A realignment in
the first cycles after the core reset ends raises ``request`` at least two edges after the core-ready flag, so the
register port never sees that request while it still sees the core in reset.


Resets and clocks
=================

The clocks are asynchronous to one another. ``clk_core`` is closed at 0.8 ns in the 1.25 GHz grade and at 1.0 ns in
the releases before it.

=============  ==============================  ========  =============================================
Clock          Source                          Period    Domain
=============  ==============================  ========  =============================================
``clk_core``   ``u_pll/clk_out``, mode func    0.8 ns    spine datapath and all partitions
``clk_ref``    port ``clk_ref``                6.4 ns    PLL reference and ``dm_pll_control``
``clk_reg``    port ``clk_reg``                5.0 ns    register port
``scan_clk``   port ``scan_clk``, mode shift   10.0 ns   every scanned register, through the clock muxes
=============  ==============================  ========  =============================================

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active-low pins. Each is synchronized into the domains it resets
and then used as a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset. SRAM contents survive
every reset. Edges are counted below from the first edge that samples a pin at its new level, which is edge 1. A pin
that changes close to an edge can move every count by one edge.

Core reset
----------

The core domain (spine datapath, loader read side, all partitions) is held in reset while any of these holds, and for
``CORE_RESET_CYCLES = 16`` cycles after the last one ends:

* ``rst_core_n`` is low (synchronized into ``clk_core``),
* ``dm_pll_control`` holds the core,
* the PLL is neither locked nor bypassed.

``rst_core_n`` passes a two-stage synchronizer. The PLL control's hold, the lock and the bypass pass the three-stage
``u_sync_core_pll``, because the hold and bypass come from ``clk_ref`` registers that can change in every reference
cycle. Its second stage asserts the reset request and its third releases it, so a PLL condition asserts the request
as early as ``rst_core_n`` does and releases it one edge later.

After ``rst_core_n`` rises, the synchronizer releases the request at edge 2, the counter runs at edges 3 to 18, and the
input register accepts ``fec_*`` from edge 19. After the PLL locks, or bypass is applied, with ``rst_core_n`` high,
each of these comes one edge later. The partitions receive the reset through one relay register in the spine and their
own input register, so they leave reset at edge 20 (edge 21 after lock), two edges before the first block can reach
them.

When the reset is asserted, the request is high after the second synchronizer stage at edge 2, the core reset register
is set at edge 3, the relay at edge 4 and the partition's input register at edge 5, and the partition's own registers
are cleared at edge 6. That is 7 edges if the pin or the PLL condition misses setup to edge 1. At bring-up the core
is held through ``u_sync_core_pll`` when its clock starts, and the testbench allows 7 edges (``CORE_RESET_EDGES``) for
the reset to reach every register. Assertion from the third stage would need 8 edges after a missed setup and leave a
register unknown at edge 7, so the request is taken from the second. Both counts are far within the 16 cycles of the
hold.

While the core is in reset:

* FEC input is dropped and ``dm_valid`` is low.
* The dispatch pointer, the capture alignment, the queues and the packer are cleared.
* The read side of the table FIFO skips every entry, and the partitions' staging registers are cleared.
* The realignment ``request`` and ``pending`` registers are cleared.
* Every clock gate is forced on, so the synchronous reset reaches every register.

The register port decides in ``clk_reg`` whether the core is in reset, from ``rst_core_n``, the PLL control's core hold,
lock and bypass, and the core-ready flag returned from ``clk_core``, each through its own synchronizer. It never waits
on ``clk_core``. While it sees the core in reset, it acknowledges every table write at once, discards it and sets
``ERROR[0]``. It also ignores the realignment request then, and a core reset leaves ``ERROR`` as it is.

When the register port first sees the core enter reset, it sets ``ERROR[2]`` if a table write was accepted in the last 8
``clk_reg`` cycles, if the FIFO still held a write, or if a table word was partly written (lower parts written, highest
part not). The host must then reload the tables. A write accepted earlier than those 8 cycles reached its SRAM at least
15 ns before the core reset took effect. The third stage of the write pointer synchronizer took one ``clk_core`` period
from the 16 ns of release 1.2.

Register reset
--------------

``rst_reg_n`` resets the register port and starts the reset sequence of ``dm_pll_control``. The register port ignores
requests while it is in reset and accepts them from the 3rd rising ``clk_reg`` edge after ``rst_reg_n`` rises.

The PLL control synchronizes ``rst_reg_n`` into ``clk_ref`` and then acts in this order:

#. It holds the core in reset at once.
#. 8 ``clk_ref`` cycles later, when the core reset has reached every partition, it asserts the PLL reset.
#. One ``clk_ref`` cycle later it returns bypass to 0 and the dividers to 32 and 5.

The PLL stays in reset with bypass off until ``PLL_CTRL`` is written, so a register reset alone also keeps the core in
reset. The dividers are back at 1.0 GHz after every register reset, so the 1.25 GHz grade needs ``fb_div`` 40 written
again. A pulse of ``rst_reg_n`` completes the whole sequence if it lasts at least two ``clk_ref`` periods (12.8 ns).

PLL control
-----------

The PLL inputs are driven by ``clk_ref`` registers that meet the PLL's 200 ps setup and 50 ps hold to the reference.
The PLL control registers are not scanned and run on the ``clk_ref`` pin, not through a test clock mux.

A write to ``PLL_CTRL`` stores the value in ``clk_reg`` and hands it to the PLL control, which applies it in this
order, counted in ``clk_ref`` cycles from the cycle it takes the request:

=====  =================================================================
Cycle  Action
=====  =================================================================
0      hold the core in reset
8      assert the PLL reset
9      apply bypass and the dividers
10     release the PLL reset if ``PLL_CTRL[0]`` is 0, otherwise keep it
11     end of the sequence, the core hold follows lock or bypass
=====  =================================================================

The core leaves reset when the PLL is locked or bypassed, then the three synchronizer stages and
``CORE_RESET_CYCLES`` pass.
``PLL_STATUS[4]`` is high from the write until the sequence has ended. A write while the sequence runs updates
``PLL_CTRL`` and starts one more sequence with the latest value when the current one ends. The PLL output frequency is
``f_ref * fb_div / ref_div``, which is 156.25 MHz * 32 / 5 = 1.000 GHz with the reset values and 156.25 MHz * 40 / 5 =
1.250 GHz with ``fb_div`` 40, the setting of the 1.25 GHz grade.

The PLL control also holds the core while lock is lost and bypass is off. A loss of lock with a running core is a fault
of the PLL, and the tables must be reloaded if ``ERROR[2]`` is set.

Test mode
---------

``test_mode`` selects ``scan_clk`` at the clock muxes of the core and register domains and bypasses their reset
synchronizers, so the reset pins act directly. Every clock gate is forced on while ``test_mode`` or ``scan_en`` is
high. ``clk_fec`` and ``clk_dm`` carry ``scan_clk``. Every register except the synchronizer stages and the PLL control
registers becomes a scan flip-flop in the flow.

The PLL control sees ``test_mode`` through its own synchronizer in ``clk_ref``, and its synchronizers are not
bypassed. On entry it asserts the PLL reset and one ``clk_ref`` cycle later sets bypass. On exit it drops bypass while
the reset is still held, so the PLL leaves test mode in reset. While ``rst_reg_n`` is low the register reset sequence
comes first, and the test entry follows once it has ended.

The order of entry and exit follows the reference document on test pins and the entry sequence (section "The core
idea"): halt the clocks, assert the resets, switch the clock sources, and only then release the resets and shift.
``clk_ref`` must run throughout.

====  ===========================================================================================
Step  Entry
====  ===========================================================================================
1     Stop FEC traffic and hold ``scan_clk`` low.
2     Drive ``rst_core_n`` and ``rst_reg_n`` low and wait 20 ns, so both resets reach every register.
3     Raise ``test_mode``. The clock muxes switch to ``scan_clk``.
4     Raise ``rst_reg_n`` and wait 16 ``clk_ref`` cycles (103 ns). The PLL is then in reset and bypass.
5     Set ``rst_core_n`` as the test needs, raise ``scan_en`` and start ``scan_clk``.
====  ===========================================================================================

====  ===========================================================================================
Step  Exit
====  ===========================================================================================
1     Stop ``scan_clk`` and lower ``scan_en``.
2     Drive ``rst_core_n`` and ``rst_reg_n`` low.
3     Lower ``test_mode`` and wait 16 ``clk_ref`` cycles. The PLL is then in reset with bypass off.
4     Raise ``rst_reg_n`` and ``rst_core_n``.
5     Write ``PLL_CTRL`` to release the PLL reset, with ``fb_div`` 40 for the 1.25 GHz grade. The core leaves reset
      after lock.
====  ===========================================================================================

``rst_reg_n`` may be high when ``test_mode`` rises, but must be low when it falls.

No state survives test mode. The scanned register port holds no valid ``PLL_CTRL`` value until ``rst_reg_n`` has reset
it, and the tables must be reloaded if their content matters.


The 1.25 GHz grade
==================

Release 1.2 closes the function of release 1.1 with ``clk_core`` at 0.8 ns, so one instance carries 25% more
amplitudes per second. 1.25 GHz is 8 times the 156.25 MHz reference, with ``fb_div`` 40 and ``ref_div`` 5. Both levels
are implemented again from RTL. The ports, the register map and ``ID`` (``0x444D_0101``) do not change, and the
outlines, pins, macro arrangement, layers and bump sites are those of release 1.0.

A part closed at 0.8 ns also runs at 1.0 GHz (``fb_div`` 32). That stays the reset value of ``PLL_CTRL`` and is a safe
setting for a part of either grade. Software runs the grade by writing ``fb_div`` 40 while the PLL is in reset, after
every ``rst_reg_n`` and every test-mode exit, because ``rst_reg_n``, which is low at every test-mode exit, returns
``PLL_CTRL`` to its reset value. *vitoria-dm interface*, section PLL programming, states the rule at the register
port.

Figures that stay
-----------------

Every other figure of this specification holds for the grade unchanged:

==============================  =====================================================================
Item                            Value
==============================  =====================================================================
clock uncertainty               30 ps setup, 8 ps hold, on every clock
on-chip variation               5% early and late, on cells and nets
corners                         setup at SS (0.63 V, 100 C), hold at FF
hold margin                     at least 10 ps at FF, at each level and flat
clock insertion                 at most 600 ps from the PLL output pin
clock skew                      at most 100 ps
latency                         at most 44 cycles
throughput                      32 amplitudes per cycle
idle power                      standard-cell power at most 15% of full load
SLVT                            at most 32% of cells
static IR drop                  1% of VDD in the partition, 2% of VDD at the top, 2% of ``VDD_PLL``
==============================  =====================================================================

Port budgets
------------

The top's port delays stay in picoseconds, because they are the neighbours' clock-to-output and wire, which do not
shrink with the period. Each has a minimum of 0 ps. At 0.8 ns this leaves the block's own side the time below, after
the 30 ps setup uncertainty:

===========  =============================  ==========  ===========================================
Ports        Maximum delay                  Clock       Left to the block
===========  =============================  ==========  ===========================================
``fec_*``    input 450 ps                   clk_core    320 ps to the FEC capture registers
``dm_*``     output 400 ps                  clk_core    370 ps from the framer output registers
``reg_*``    input and output 2.2 ns        clk_reg     2.77 ns, as before
===========  =============================  ==========  ===========================================

The partition port budgets are derived again for 0.8 ns, one set for all eight copies. *vitoria-dm interface*,
section Partition ports, gives them, and *vitoria-dm floorplan and clocking*, section Port budgets, derives them.

The latency stages that the grade may add are given in `Latency and throughput`_.

Power
-----

Dynamic power grows with the clock, by about 25% at 1.25 GHz. The static drop is checked in two ways, and both must
meet the limits:

* The sign-off power and drop take this specification's SRAM and PLL figures, which are for 1.0 GHz, together with
  the macros' Liberty power at the grade's clock.
* The project's own drop estimate scales the macro figures with the clock: 2.0 mW per 256x128 bank, 1.75 mW for the
  class map, 1.125 mW for the class table and 5 mA for the PLL. These are estimates.

Scaled by the clock, release 1.1.1's top drop of 1.46% of VDD (run 034) becomes about 1.8%, and scaled from 4 mA to
5 mA its ``VDD_PLL`` drop of 1.40% becomes about 1.75%. Both are planned figures until the grade's first drop run,
which judges the two grids together. *vitoria-dm floorplan and clocking*, section Power grid and IR drop, gives the rule for the straps.
