Top sign-off run
================

Run 009 is the full sign-off of ``vitoria_dm`` on the layouts of run 008, with a configuration that adds
to the committed one the layout files, the partition as a hardened block (its LEF, GDS and Liberty at
each corner), modes ``func`` and ``shift``, the crossings, the inserted scan ports, the lockup latches
and the supply bumps. The sign-off was run three times, each on the layout that the one before had
corrected, and its timing check once more on the final layout, whose clock tree cuts the long wires
to the partitions' clock pins.

Items
-----

==============  ===================  ===================  ========================================
Check           First layout         Second layout        Third layout
==============  ===================  ===================  ========================================
crossings       fail (no entries)    pass                 pass, 7 of 7
equiv, rtl      fail (scan inputs)   fail (scan inputs)   pass, 6 of 6 each
lvs             fail (GDS)           pass                 pass, 7 of 7
electrical      fail (port buffers)  pass                 pass, 13 of 13
slack           fail (shift hold)    pass                 third: fail, 34 of 36 (0.26 ps of hold),
                                                          final: pass, 36 of 36
constrained     not reached          fail (scan input)    pass, 19 of 19
sdc             not reached          fail (entries)       pass, 24 of 24
gatesim         not reached          fail                 fail, 0 of 22
bench           pass                 pass                 pass, 16 of 16
coverage        pass                 pass                 pass, 3 of 3
power           pass                 pass                 pass, 4 of 4
==============  ===================  ===================  ========================================

The checks lock, size, structure, design, placement, parasitics, corners, grid, macros, clocks and
exceptions passed on every layout that reached them. On the third layout ``routing`` passed (6 of 6, no
router marker, open or short) and ``ir`` passed with a static drop of 0.39 % on VDD, 0.63 % on VSS and
1.40 % on VDD_PLL. Only ``slack`` was run again on the final layout, whose changes from the third are the
clock tree's buffers and the hold buffers. The other checks of the final layout were not run.

Causes and fixes
----------------

The first layout was repaired in mode ``func`` alone and failed hold in mode ``shift`` at every corner,
by up to 151 ps on the register port's paths into the core. Run 008 describes the fix (a delayed scan
input of the register clock mux and repair in both modes). Its GDS placed the mirrored partitions left
of the die, since the merge read their LEF by a relative path, and five input ports met logic with no
buffer, so the placement stage now buffers every port.

The equivalence checks compare the partitions' inputs with ``scan_en`` at 0 and failed on all 32
partition scan inputs, which the RTL ties low and the flow rewires. The flow now enters each partition
chain through an AND gate with ``scan_en``, which keeps the RTL's constant in function. The crossing and
constraint checks failed on the order of the register port's flip-flops in the chains (run 007).

The ``sdc`` check wanted a ``[[timing.port]]`` driver and load for every port in both modes, and budgets
for the ports that the tester drives in mode ``shift``, and a ``[[timing.clock]]`` for ``clk_ref`` in
that mode. The configuration gives them as the constraints state them.

On the third layout ``slack`` failed hold at FF in both modes by 0.26 ps on one path, from a table
relay to partition 0:

.. code-block:: text

   fail hold/func/FF: -0.000259 ns (at least 0), u_table_loader.tbl_addr[8]$_DFF_P_/QN to u_partition0/tbl_addr[8]

The flow read +5.6 ps there. Sign-off's extraction made the unbroken 230 um clock wire from the root gate
to the partition's clock pin 12 ps slower (59.5 ps against 47.6 ps). With a tree buffer at least every
100 um and a hold margin of 15 ps (run 008) the timing check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 566 s
   figures: period_ns=6.4 setup_slack_ns=0.049112 hold_slack_ns=0.002513

Open items
----------

``gatesim`` fails every run on both netlists 10 ns after the start, on an assertion of the partition's
RTL that the top's simulation runs as RTL:

.. code-block:: text

   %Error: dm_partition.sv:185: Assertion failed in dm_tb.dut.u_u_partition0: two engines finished in one cycle

The assertion is evaluated while the partition's reset is not yet known, from the random start that the
check uses.

``drc``, ``mutants``, ``levels`` and ``record`` had not finished on the third layout when this record
was written. ``levels`` needs a passing sign-off run of the partition, and ``record`` a row of the top in
``runs/signoff.csv``.
