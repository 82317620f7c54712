====================
vitoria-dm interface
====================

``vitoria_dm`` takes amplitudes from the FEC decoder on its north edge and gives index words to the client framer on
its south edge. A host loads its tables and controls its PLL through a request and acknowledge register port on the
north edge. This document states what you see at every port and register, and the outcome wherever two requests meet
on one address or resource. The function behind the ports is given in *vitoria-dm specification*.


Top ports
=========

=====================  ===  =====  ==========  =====  ===============================================================
Port                   Dir  Width  Clock       Edge   Function
=====================  ===  =====  ==========  =====  ===============================================================
``clk_ref``            in   1                  north  156.25 MHz PLL reference, also clocks the PLL control
``clk_reg``            in   1                  north  200 MHz register clock
``scan_clk``           in   1                  north  100 MHz scan clock, used in test mode only
``rst_core_n``         in   1      async       north  core reset, active low
``rst_reg_n``          in   1      async       north  register port and PLL control reset, active low
``test_mode``          in   1      static      north  test mode, the chip pads it low
``scan_en``            in   1      static      north  scan shift enable, low in functional mode
``scan_in``            in   16     scan_clk    north  scan chain inputs
``scan_out``           out  16     scan_clk    north  scan chain outputs
``fec_amp``            in   64     clk_core    north  lane ``k`` is bits ``2k+1:2k``, lane 0 earliest
``fec_valid``          in   1      clk_core    north  amplitudes valid
``fec_block_start``    in   1      clk_core    north  first cycle of a frame, with ``fec_valid``
``reg_req``            in   1      clk_reg     north  request, high for one cycle
``reg_write``          in   1      clk_reg     north  1 write, 0 read
``reg_addr``           in   16     clk_reg     north  32-bit word address
``reg_wdata``          in   32     clk_reg     north  write data
``reg_ack``            out  1      clk_reg     north  acknowledge, high for one cycle
``reg_rdata``          out  32     clk_reg     north  read data with ``reg_ack``, 0 otherwise
``clk_fec``            out  1                  north  forwarded ``clk_core`` for the FEC decoder
``dm_data``            out  64     clk_core    south  output word
``dm_valid``           out  1      clk_core    south  word valid
``dm_bits``            out  7      clk_core    south  valid bits from bit 0, 64 in a full word, 0 with ``dm_valid`` low
``clk_dm``             out  1                  south  forwarded ``clk_core`` for the client framer
=====================  ===  =====  ==========  =====  ===============================================================

The supply pins are ``VDD``, ``VSS`` and ``VDD_PLL``. ``VDD_PLL`` feeds the PLL alone, at core voltage.

Port timing
-----------

The sign-off measures each budget against the mean ``clk_core`` arrival at the port registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see a load of 10 fF.

===========  ==========================  ==========================  ==========
Ports        Input delay, min and max    Output delay, min and max   Clock
===========  ==========================  ==========================  ==========
``fec_*``    0.00 ns, 0.45 ns                                        clk_core
``dm_*``                                 0.00 ns, 0.40 ns            clk_core
``reg_*``    0.00 ns, 2.20 ns            0.00 ns, 2.20 ns            clk_reg
``scan_*``   0.00 ns, 2.00 ns            0.00 ns, 2.00 ns            scan_clk
===========  ==========================  ==========================  ==========

The neighbours see no register of the block, so they time ``fec_*`` and ``dm_*`` against the forwarded clocks at the
pins instead, with the same budgets.

Forwarded clocks
----------------

The neighbours have no copy of ``clk_core``, so the block forwards it, at 1.25 GHz in the grade and 1.0 GHz at the
reset dividers. ``clk_fec`` (north) and ``clk_dm`` (south) each
leave through one buffer beside the pin. That buffer is fed from the core clock tree at the level where the edge at the
pin meets the mean arrival at the registers behind the ports, so the pin edge stands for the edge at which the block
captures ``fec_*`` and launches ``dm_*``. The offset that remains, pin arrival minus the mean arrival at the port
registers, is given below from flat timing of both levels with extracted parasitics (run 027). Both arrivals are midway
between the early and the late figure with the 5% derates. The tap is chosen on the placed tree, so routing and the
post-route ECO leave the offsets below 15 ps rather than at zero.

===========  ===================================  =========  =========  =========
Clock        Port registers                       SS         TT         FF
===========  ===================================  =========  =========  =========
``clk_fec``  66 capture registers of ``fec_*``    +11.1 ps   +7.0 ps    +4.7 ps
``clk_dm``   72 output registers of ``dm_*``      -13.3 ps   -13.4 ps   -14.8 ps
===========  ===================================  =========  =========  =========

You close your side against the pins with these budgets:

* The FEC decoder launches ``fec_*`` on the rising edge of ``clk_fec``. The signals must arrive at the pins no earlier
  than that edge and no later than 0.45 ns after it.
* The client framer captures ``dm_*`` on the next rising edge of ``clk_dm``. Its setup time plus its wire from the pins
  must stay within 0.40 ns, and its hold time must not exceed its wire delay.

The budgets are the same in the 1.25 GHz grade. With ``clk_core`` at 0.8 ns and 30 ps of setup uncertainty, they leave
the block 320 ps from the ``clk_fec`` edge to its FEC capture registers and 370 ps from its framer output registers to
the ``clk_dm`` edge.

At 1.0 GHz (release 1.1) the block's own side meets these budgets with the slack below, with 30 ps setup and 8 ps hold
uncertainty (``make target-timing-ports-ss``, ``-tt`` and ``-ff``, run 027). The grade's figures come from its own runs.

===========  ==========  ===========  ==========  ===========
Ports        Setup, SS   Hold, SS     Setup, FF   Hold, FF
===========  ==========  ===========  ==========  ===========
``fec_*``    110.3 ps    216.1 ps     327.5 ps    104.7 ps
``dm_*``     226.3 ps    124.2 ps     406.6 ps    60.9 ps
===========  ==========  ===========  ==========  ===========

Read from these slacks, ``dm_*`` change at the pins no earlier than about 69 ps after the ``clk_dm`` edge (FF) and
settle no later than about 344 ps after it (SS), uncertainty included. ``fec_*`` are still captured when they arrive
up to about 560 ps after the ``clk_fec`` edge (SS), and held when they change up to about 105 ps before it (FF).

In test mode both outputs carry ``scan_clk`` in phase, not inverted. Each rises one clock insertion delay after
``scan_clk`` rises, and falls that delay after it falls. A testbench can use ``clk_fec`` as its ``clk_core`` reference
to drive ``fec_*`` and sample ``dm_*``.


FEC input and output words
==========================

The frame, block and alignment rules are given in *vitoria-dm specification*, section Frames and blocks, and the bit
order and partial words in its section Merge packer and output. There is no backpressure in either direction. The
output carries at most one word per cycle, with these properties that a framer can rely on:

* ``dm_bits`` is 64 for a full word and 1 to 63 for a partial word. Bits of ``dm_data`` at and above ``dm_bits`` are 0.
* With ``dm_valid`` low, ``dm_bits`` and ``dm_data`` are 0.
* A partial word always ends at an index boundary.
* The concatenation of the valid bits of all words is the stream of indices in dispatch order, least significant bit
  of each index first.


Register port
=============

Transfer
--------

The host drives ``reg_req`` high for one ``clk_reg`` cycle together with ``reg_write``, ``reg_addr`` and
``reg_wdata``. The block answers with ``reg_ack`` high for exactly one cycle, at the earliest in the next cycle, with
``reg_rdata`` valid in that cycle for a read. ``reg_rdata`` is 0 when ``reg_ack`` is low and for a write. The host
issues the next request no earlier than the cycle after ``reg_ack``, so a transfer takes at least 2 cycles.

A table write is acknowledged when it enters the table FIFO. The FIFO holds 4 writes and the core drains one per
``clk_core`` cycle, so at the rate of the protocol it never fills while the core runs. If it is full the
acknowledge waits until there is room.

Registers
---------

===============  ===========  ======  ===================================================================================
Address          Name         Access  Fields
===============  ===========  ======  ===================================================================================
0x0000           PLL_CTRL     RW      [0] reset, [1] bypass, [14:8] fb_div, [18:16] ref_div, other bits read 0
0x0001           PLL_STATUS   RO      [0] lock, [1] PLL reset applied, [2] bypass applied, [3] core ready,
                                      [4] PLL control busy (a ``PLL_CTRL`` write's sequence, the register reset
                                      sequence, or test mode until its exit has ended)
0x0002           ERROR        RW1C    [0] table write during core reset, [1] class length over 40 written, also by a
                                      write discarded in core reset, [2] table write may be lost by a core reset,
                                      [3] frame realigned, other bits read 0
0x0003           ID           RO      0x444D_0101 in releases 1.1 to 1.3 (0x444D_0100 in release 1.0)
0x1000-0x1FFF    count banks  WO      [11:10] bank, [9:2] entry, [1:0] count ``j`` (word bits ``32j+31:32j``)
0x2000-0x21FF    class map    WO      [8:3] row, [2:0] part ``p`` (row bits ``32p+31:32p``)
0x2400-0x25FF    class table  WO      [8:1] class, [0] part, see below
===============  ===========  ======  ===================================================================================

``PLL_CTRL`` resets to ``0x0005_2001``, which is reset 1, bypass 0, fb_div 32 and ref_div 5. ``ERROR`` resets to 0 with
``rst_reg_n``, and a core reset leaves it unchanged. ``ERROR[0]`` and ``ERROR[1]`` are set at the ``clk_reg`` edge
that samples the table write.
``PLL_STATUS`` shows the state of the PLL and its control through synchronizers. Bit 4 rises at the ``clk_reg`` edge
that samples a ``PLL_CTRL`` write. The other changes appear after 2 to 3 ``clk_reg`` cycles.

PLL programming
---------------

``clk_core`` runs at ``156.25 MHz * fb_div / ref_div``. With the reset value of ``PLL_CTRL`` (``fb_div`` 32,
``ref_div`` 5) that is 1.0 GHz, which is a safe setting for a part of either grade. A part of the 1.25 GHz grade runs
at 1.25 GHz only with ``fb_div`` 40:

==================  ===============  ====================================================
``PLL_CTRL``        ``clk_core``     Use
==================  ===============  ====================================================
``0x0005_2001``     stopped          reset value: PLL in reset, ``fb_div`` 32, ``ref_div`` 5
``0x0005_2000``     1.0 GHz          releases 1.0 to 1.1.1, or a 1.25 GHz part run slower
``0x0005_2800``     1.25 GHz         the 1.25 GHz grade (``fb_div`` 40, ``ref_div`` 5)
==================  ===============  ====================================================

Other settings may be used with ``fb_div`` and ``ref_div`` at least 1 and ``clk_core`` no faster than 1.25 GHz. A
block then uses new table content when its first amplitude is sampled at or after the 4th ``clk_core`` edge after the
``clk_reg`` edge that samples the committing write, and with ``clk_core`` slower than 6.4 ns the table FIFO can fill
and hold back the acknowledge. With a divider of 0 and bypass 0 the PLL never locks and the core stays in reset.

The dividers may change only while the PLL is in reset. A write of ``PLL_CTRL`` does this for you, because the PLL
control asserts the PLL reset before it applies the dividers and releases it after (*vitoria-dm specification*,
section PLL control). Writing ``0x0005_2800`` once therefore puts ``fb_div`` 40 in place while the PLL is in reset.

``rst_reg_n`` returns ``PLL_CTRL`` to its reset value and leaves the PLL in reset. You leave test mode with
``rst_reg_n`` low (*vitoria-dm specification*, section Test mode), so the same holds after test mode. On a part of
the grade you must write ``fb_div`` 40 after every ``rst_reg_n`` and every test-mode exit. If you only release the PLL
reset, for example with ``0x0005_2000``, the part runs at 1.0 GHz and no error is flagged. Read ``PLL_CTRL`` back to
see which setting is in place.

``ID`` is the same on both grades, because it names the function and the register map, which the grade keeps. The
grade is a property of the chip that carries the block, and the chip's own identification tells software which
setting to write.

Part 0 of a class table word is ``offset[31:0]``. Part 1 is ``{18'b0, raw length, offset[39:32]}`` with the raw
length in bits 13:8 and ``offset[39:32]`` in bits 7:0. The layout of the three tables is given in *vitoria-dm
specification*, section Ranking.

All other addresses are acknowledged, read 0 and ignore writes. The table regions read 0. A write to ``PLL_STATUS`` or
``ID`` has no effect. Writing 1 to one of ``ERROR`` bits 3:0 clears it at the ``clk_reg`` edge that samples
``reg_req`` of the write, unless the same edge sets the bit again. The set then wins, and the next read returns the bit
as 1. Writing 0 leaves a bit as it is, and bits 31:4 of ``ERROR`` ignore writes and always read 0.

Writing tables
--------------

Each partition stages one word per region. A write to a lower part stores that part, and the write of the highest part
(count 3, class map part 7, class table part 1) commits the staged lower parts and the highest part to the address of
the highest part. You must therefore write the parts of a word in order, lowest first, with no other write to the same
region in between. Staged parts keep their value after a commit and are cleared to 0 by a core reset.

A block is ranked with the new content if its first amplitude is sampled at a ``clk_fec`` edge later than the
``clk_reg`` edge at which ``reg_ack`` of the committing write is sampled high. This holds with ``clk_core`` at 0.8 ns
and 1.0 ns. In bypass (``clk_core`` at 6.4 ns) start such a block no earlier than 21 ns after that ``clk_reg`` edge,
for example at the 5th ``clk_reg`` edge after it. *vitoria-dm specification*, section Blocks ranked after a write,
derives both bounds. A complete load takes 51.2 us, and the 3,828 words that carry content take 38.3 us.

To keep the output stream parseable, you should change the length of a class only while no block of that class is in
flight. A block in flight during the change can take the old or the new length.


Frame realignment flag
----------------------

A realignment is a valid input cycle with ``fec_block_start`` high while the input capture is aligned and at phase 1
to 4. It cuts the frame in progress short, and the incomplete blocks of that frame are dropped (*vitoria-dm
specification*, section Frames and blocks). The first block start after a core reset, which aligns the capture, is
not a realignment, and neither is a block start at phase 0, which follows a complete frame.

Every realignment sets ``ERROR[3]``. The bit tells you that at least one realignment has happened since you last cleared
it, not how many. Like bits 2:0 it is cleared at once by writing 1 to it, unless it is set again at the same ``clk_reg``
edge, and it is cleared by ``rst_reg_n`` but not by a core reset. No realignment is lost, because each one sets the bit
at a ``clk_reg`` edge after the realigning cycle. A realignment during or after a clearing write is therefore seen after
that write.

The latency is measured between two edges:

* ``t0`` is the rising ``clk_core`` edge at which the input register samples the realigning cycle. At the pins this is
  the rising ``clk_fec`` edge that captures ``fec_valid`` and ``fec_block_start`` high.
* The end is the rising ``clk_reg`` edge that samples ``reg_req`` of a read of ``ERROR``. The read returns the value
  that ``ERROR`` had just before that edge, with ``reg_ack`` in the next cycle.

A handshake is in flight when another realignment was sampled in the 19 ``clk_core`` and 16 ``clk_reg`` cycles before
``t0`` (95.2 ns at 1.25 GHz, 99.0 ns at 1 GHz, 201.6 ns in bypass). With ``ERROR[3]`` clear at ``t0`` and no clearing write after it, a read of
``ERROR`` gives bit 3 as follows. Bypass means ``PLL_CTRL[1]`` set, so that ``clk_core`` runs from ``clk_ref`` at
6.4 ns, on either grade. The cycles are whole periods of each clock, added to give the time after ``t0``.

=================================  ====================  ========  =======  ===========
Case                               Read of ``ERROR``     clk_core  clk_reg  After ``t0``
=================================  ====================  ========  =======  ===========
1.25 GHz, no handshake in flight   0 if sampled by       1         3        15.8 ns
1.25 GHz, no handshake in flight   1 if sampled after    1         4        20.8 ns
1 GHz, no handshake in flight      0 if sampled by       1         3        16.0 ns
1 GHz, no handshake in flight      1 if sampled after    1         4        21.0 ns
bypass, no handshake in flight     0 if sampled by       1         3        21.4 ns
bypass, no handshake in flight     1 if sampled after    1         4        27.4 ns
1.25 GHz, handshake in flight      1 if sampled after    10        12       68.0 ns
1 GHz, handshake in flight         1 if sampled after    10        12       70.0 ns
bypass, handshake in flight        1 if sampled after    10        12       124.0 ns
=================================  ====================  ========  =======  ===========

A read sampled between the two bounds can return 0 or 1. With a handshake in flight there is no lower bound, because
the earlier realignment can set the bit at any time after ``t0``. The upper bounds count each crossing as one edge
more than its synchronizer's stages, for the uncertainty of the crossing: 3 ``clk_reg`` edges for the request and 4
``clk_core`` edges for the acknowledge, which has three stages from release 1.2.1 on. They hold for every
realignment. For other clock periods, put them into the cycle counts. *vitoria-dm specification*, section Frame realignment flag, derives
these figures.

A clearing write of ``ERROR[3]`` sampled at the ``clk_reg`` edge ``w`` meets the realignments before it as follows,
with the times counted back from ``w``:

=========================================  ========  =======  ========  =========  =========  ===================================
Realignment sampled at ``t0``              clk_core  clk_reg  1.25 GHz  1 GHz      bypass     ``ERROR[3]`` after the write
=========================================  ========  =======  ========  =========  =========  ===================================
at most this long before ``w``, or after   1         2        10.8 ns   11.0 ns    16.4 ns    1, within the bounds above
more than this before ``w``, no handshake  1         4        20.8 ns   21.0 ns    27.4 ns    0, the bit was set before the write
more than this before ``w``                10        12       68.0 ns   70.0 ns    124.0 ns   0, the bit was set before the write
between these                                                                                 0 or 1
=========================================  ========  =======  ========  =========  =========  ===================================

After you clear the bit, it can therefore read 1 again for a realignment that came up to 68.0 ns (1.25 GHz), 70.0 ns
(1 GHz) or 124.0 ns (bypass) before the write, and it always does for one that came less than 10.8 ns, 11.0 ns or
16.4 ns before it. A 0 in the
last column holds unless another realignment sets the bit.

A realignment sets the bit only while the register port sees the core running, which ``PLL_STATUS[3]`` shows. A
realignment sampled at least 15.8 ns (1.25 GHz), 16.0 ns (1 GHz) or 21.4 ns (bypass) before ``rst_core_n`` falls sets
the bit, or 63.0 ns, 65.0 ns and 119.0 ns with a handshake in flight. One sampled later, up to the 2nd rising ``clk_fec`` edge after the fall, may
or may not set it. A block start sampled at the 3rd rising edge after the fall or later never sets the bit, because
the core reset then clears the request before it can rise. A core reset from a ``PLL_CTRL`` write behaves the same,
with the ``clk_reg`` edge that samples the write in place of the falling ``rst_core_n``. For that reset, and for
``rst_reg_n`` and test mode, the edge at which the core reset takes effect is not seen at the ports, so the window ends
at the first read of ``PLL_STATUS`` that returns bit 3 as 0. From that read on, only a realignment sampled after the
core has left reset can set the bit.

While ``PLL_STATUS[3]`` reads 0, the register port ignores the core's realignment request. After ``rst_reg_n`` with the
core in reset, ``ERROR`` therefore reads 0 in every access until the core runs again, although the core's registers
hold unknown power-up values before its clock starts. A realignment shortly before ``rst_reg_n`` falls can set
``ERROR[3]`` after the register reset ends, but only while ``PLL_STATUS[3]`` still reads 1.


Partition ports
===============

All partition ports are on the spine edge and are registered inside the partition on both sides.

================  ===  =====  ========================================================================================
Port              Dir  Width  Function
================  ===  =====  ========================================================================================
``clk_core``      in   1      root clock of the partition, gated in the spine
``rst_core_n``    in   1      synchronous core reset from the spine's reset relay, active low
``blk_valid``     in   1      one block, all 20 amplitudes
``blk_amp``       in   40     amplitude ``i`` of the block is bits ``2i+1:2i``, ``i = 0`` earliest
``tbl_valid``     in   1      one 32-bit table write
``tbl_addr``      in   14     ``reg_addr[13:0]`` of the table write
``tbl_data``      in   32     table write data
``res_valid``     out  1      one result
``res_index``     out  40     index, bits at and above ``res_length`` are 0
``res_length``    out  6      clamped length, 0 to 40, of the result announced by ``res_early``
``res_early``     out  1      a result follows on ``res_valid`` in the next cycle
``test_mode``     in   1      forces every clock gate on, so results are not defined while it is high
``scan_en``       in   1      forces every clock gate on
``scan_in``       in   4      scan chain inputs
``scan_out``      out  4      scan chain outputs, stitched by the flow
================  ===  =====  ========================================================================================

You must hold ``rst_core_n`` low for at least one rising edge of ``clk_core`` and give one more edge after it, because
the partition registers the pin once and clears every control register at the next edge, with all its clock gates
forced on. The spine holds it low for at least 16 edges (``CORE_RESET_CYCLES``) and keeps the root clock running until
the partition has sampled the release.

Results leave a partition in the order its blocks arrived. Each result is announced one cycle ahead: ``res_early`` is
high in cycle ``c`` exactly when ``res_valid`` is high in cycle ``c + 1``. ``res_length`` changes to the length of the
announced result in the cycle in which ``res_early`` is high and holds it until the next ``res_early``, so it still
holds that length while ``res_valid`` is high. ``res_index`` carries the result's index in the cycle in which
``res_valid`` is high and holds it while ``res_valid`` is low. Results of one partition are at least 5 cycles apart.
``res_early`` and ``res_valid`` are low while the partition is in reset. During a reset, and until the first result
after it, the values of ``res_index`` and ``res_length`` are not defined, because the index register's clock gate is
forced on in reset. All four result ports come straight from registers.
One set of budgets serves all eight copies, against the mean
``clk_core`` arrival at the partition's registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

====================================  ===============================  =============  ==========
Ports                                 Input or output delay, min, max  Mode           Clock
====================================  ===============================  =============  ==========
``blk_*``, ``tbl_*``, ``rst_core_n``  input 0.05 ns, 0.40 ns            func           clk_core
``res_*``                             output 0.00 ns, 0.60 ns           func           clk_core
``test_mode``, ``scan_en``            constant                          func           none
``scan_in``, ``scan_out``             input and output 2.0 ns           shift          scan_clk
====================================  ===============================  =============  ==========

``res_early`` has the budget of the other result ports. These budgets hold for ``clk_core`` at 0.8 ns in the 1.25 GHz
grade, and the 1.0 GHz releases used the same set. The
partition's constraints of mode ``func`` and its sign-off configuration carry the same values, so a change of a
budget changes this table and those two files together. *vitoria-dm floorplan and clocking* (section Port budgets)
derives them from the spine relays.


Outcomes where requests meet
============================

Table writes against reads
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - count bank commit in a cycle when an engine reads that bank
     - The write takes the port. That block's index is unspecified and its length is correct.
   * - count bank word rewritten while a block in flight reads it
     - The block's index is unspecified and its length is correct.
   * - class map commit in the cycle of a class map read
     - The read goes first and the commit follows in the next cycle, so the block uses the old class.
   * - class table commit in the cycle of a class table read
     - The read goes first and the commit follows in the next cycle, so the block uses the old word.
   * - class map or class table rewritten while a block is in flight
     - The order is free. Each read returns the old or the new word, so index and length are those of either.
   * - table write acknowledged before the block's first amplitude (see `Writing tables`_)
     - The block uses the new content.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``PLL_CTRL`` written while ``PLL_STATUS[4]`` is high
     - Acknowledged and stored. A second sequence applies the latest value when the current one ends.
   * - ``ERROR`` bit set at the ``clk_reg`` edge that samples a write of 1 to it
     - The bit stays set, and the next read returns it as 1. For ``ERROR[3]`` this is a realignment inside the window
       given in `Frame realignment flag`_.
   * - write of 1 to ``ERROR`` bits 31:4
     - No effect. The bits read 0.
   * - clearing write of ``ERROR[3]`` shortly after a realignment
     - The bit is cleared at once and can be set again after the write, within the window given in `Frame
       realignment flag`_. The realignment is never lost.
   * - several realignments before ``ERROR`` is read
     - ``ERROR[3]`` reads 1 once. The number of realignments is not recorded.
   * - class table part 1 with bits 13:8 above 40
     - The word is written with the raw length and ``ERROR[1]`` is set. Every read of that class uses length 40.
   * - read of a table region or an unused address
     - Acknowledged with 0.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - request sampled at the 1st or 2nd rising ``clk_reg`` edge after ``rst_reg_n`` falls
     - Completed as without the reset.
   * - request sampled from the 3rd rising ``clk_reg`` edge after ``rst_reg_n`` falls until it rises
     - Ignored and never acknowledged.
   * - request in the first cycles after ``rst_reg_n`` rises
     - Ignored at the 1st and 2nd rising ``clk_reg`` edges after the rise, accepted from the 3rd.
   * - register read or write while the core is in reset
     - Normal. Only table writes are affected.
   * - table write while the core is in reset
     - Acknowledged in the next cycle and discarded, and ``ERROR[0]`` is set.
   * - table write while the PLL control holds the core, or while the PLL is neither locked nor bypassed
     - The core is in reset, so as above. The port never waits for the core, and a ``PLL_CTRL`` write can always end
       the hold.
   * - core reset while a table write is recent or a word is partly written
     - ``ERROR[2]`` is set, and the tables must be reloaded.
   * - core reset with ``ERROR[3]`` set
     - ``ERROR[3]`` stays set.
   * - realignment in the last cycles before a core reset, up to the 2nd rising ``clk_fec`` edge after
       ``rst_core_n`` falls
     - ``ERROR[3]`` may or may not be set, within the window given in `Frame realignment flag`_.
   * - block start from the 3rd rising ``clk_fec`` edge after ``rst_core_n`` falls
     - ``ERROR[3]`` is not set.
   * - ``ERROR`` read after ``rst_reg_n`` while ``PLL_STATUS[3]`` reads 0
     - 0, even before the core clock has started.
   * - table write just after the core leaves reset
     - Discarded with ``ERROR[0]`` until ``PLL_STATUS[3]`` reads 1, accepted after that.
   * - ``fec_*`` after ``rst_core_n`` rises
     - Dropped up to the 18th rising ``clk_fec`` edge after the rise, accepted from the 19th.
   * - ``fec_valid`` before the first block start
     - Dropped until a cycle with both ``fec_valid`` and ``fec_block_start``.
   * - ``dm_*`` during a core reset
     - ``dm_valid`` is low, and blocks in flight are lost.
   * - ``rst_reg_n`` alone
     - The PLL goes into reset with bypass off, which holds the core in reset until ``PLL_CTRL`` is written and the
       PLL locks or is bypassed.
   * - register access in test mode
     - The port runs on ``scan_clk``. ``PLL_STATUS[2:0]`` reads 6 (PLL in reset and bypassed) from 16 ``clk_ref``
       cycles after ``test_mode`` rises, or after ``rst_reg_n`` rises if it was low when ``test_mode`` rose.

The edge counts assume that the reset pin meets setup to the first edge. Otherwise every count moves by one edge.

Input stream
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``fec_block_start`` in a valid cycle at phase 1 to 4
     - A new frame starts and the incomplete blocks of the old frame are dropped. The order of all other blocks is
       kept, and the dispatch pointer continues. This is a realignment, and ``ERROR[3]`` is set.
   * - ``fec_block_start`` in a valid cycle at phase 0
     - A new frame starts, as it would without the block start. This is not a realignment.
   * - first ``fec_block_start`` after a core reset
     - The capture aligns. This is not a realignment.
   * - ``fec_block_start`` in several consecutive valid cycles
     - Every cycle after the first is at phase 1, so each is a realignment. Each one gives one frame cycle that
       completes block 0 only, and ``ERROR[3]`` is set within the bound for a handshake in flight.
   * - ``fec_block_start`` with ``fec_valid`` low
     - Ignored.
   * - ``fec_valid`` low inside a block or a frame
     - Nothing advances. The last block dispatched before the gap is marked, and its bits leave without waiting for the
       next index.
   * - a class of raw length 41 to 63
     - Clamped to 40. The stream stays in order.
   * - a class of length 0
     - The block gives no output bits.

The latency of every block is at most 44 cycles in all of these cases, as derived in *vitoria-dm specification*,
section Latency and throughput.
