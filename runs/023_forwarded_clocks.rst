=================================
023: forwarded clocks at the pins
=================================

The sign-off times ``fec_*`` and ``dm_*`` against the mean ``clk_core`` arrival over every register, which a
neighbour never sees. The new targets ``make target-timing-ports-ss``, ``-tt`` and ``-ff`` read the flat design of
both levels with extracted parasitics at one corner, add ``fec_*`` against ``clk_fec`` (0 to 0.45 ns after its pin
edge) and ``dm_*`` against ``clk_dm`` (0.40 ns before its next pin edge, 0 ns hold) beside the sign-off constraints,
cut the mean-based paths of those ports in that session only, and judge setup and hold. Each run also reports the
forwarded clock's pin arrival against the mean arrival at the registers on its ports.

They ran first on the base build of commit ``87e6d32`` (the layout of runs 018 and 019), then on the top rebuilt from
its clock tree stage at commit ``a533fe5``. The partition was not rebuilt.

Cause
-----

Both port buffers were leaves of the core tree, so each pin edge followed the port registers by its buffer and load.
The ``clk_dm`` buffer also hung behind a ``BUFx2`` that synthesis put in to split ``clk_core`` for the two ports, and
that cell drove 60 um of wire to the south edge. Hold of ``dm_*`` at the framer failed at FF:

.. code-block:: text

   FIGURE clk_dm_pin_minus_register_mean_ps 43.7 (func ff): pin 271.6 ps, 72 registers mean 227.9 ps, min 227.2, max 228.7
   FIGURE clk_dm_hold_slack_ps -2.7 (func ff): u_merge_packer.dm_data[11]$_DFF_P_/QN to dm_data[11]
   FAIL clk_dm/hold/ff: worst slack -2.7 ps
   FORWARDED CLOCKS (func ff) TARGET FAIL

Fix
---

The top's clock stage now removes the buffers in front of each forwarded clock's port buffer before the tree is
built, and after the tree moves each port buffer's input up the tree, one level at a time, while that brings the pin
nearer the mean arrival of its port registers at SS and FF (placement estimates). ``clk_fec`` moved from
``clknet_leaf_18`` one level up to ``clknet_6_3__f`` and ``clk_dm`` from ``clknet_leaf_22`` two levels up to
``clknet_7_0_0``:

.. code-block:: text

   clk_fec tapped at clknet_6_3__f_net2634: pin after its registers by -1.4 ps at SS and -2.8 at FF
   clk_dm tapped at clknet_7_0_0_net2634: pin after its registers by -7.4 ps at SS and -6.6 at FF

The router's own check found no DRC violation on the rebuilt top, and the flow's timing after routing stayed met
(setup 44.3 ps at SS and hold 12.6 ps at FF, against 41.6 ps and 10.2 ps on the base build).

Results
-------

Pin arrival minus mean port register arrival, flat with extracted parasitics:

==========  ==========  ==========  ==========  ==========  ==========  ==========
Clock       SS before   SS after    TT before   TT after    FF before   FF after
==========  ==========  ==========  ==========  ==========  ==========  ==========
clk_fec     +36.0 ps    +0.5 ps     +25.3 ps    -0.8 ps     +19.3 ps    -1.6 ps
clk_dm      +89.5 ps    -5.3 ps     +60.9 ps    -4.9 ps     +43.7 ps    -5.9 ps
==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst slack at the neighbour-side budgets:

==================  ==========  ==========  ==========  ==========
Check               SS before   SS after    FF before   FF after
==================  ==========  ==========  ==========  ==========
``fec_*`` setup     64.6 ps     104.0 ps    305.2 ps    328.6 ps
``fec_*`` hold      271.4 ps    239.1 ps    134.3 ps    118.5 ps
``dm_*`` setup      308.7 ps    227.5 ps    455.1 ps    413.8 ps
``dm_*`` hold       11.5 ps     118.5 ps    -2.7 ps     52.7 ps
==================  ==========  ==========  ==========  ==========

At TT the four slacks went from 222.6, 187.4, 403.1 and 2.0 ps to 252.9, 168.0, 348.3 and 75.7 ps. The sign-off
constraints and limits are unchanged.

On the rebuilt top, ``signoff run signoff/vitoria_dm.toml --only slack,clocks,electrical -j 4`` passed all three
checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 403 s
   PASS  slack        36 of 36 items passed, 403 s
   PASS  clocks       13 of 13 items passed, 708 s
   figures: period_ns=6.4 setup_slack_ns=0.046293 hold_slack_ns=0.007137

Its figures, with those of runs 017 to 019 in brackets: setup at SS 46.3 ps (49.1), hold at FF 7.1 ps (2.5), clock
latency 513 ps (515) and skew 65 ps (63). ``--only equiv,lvs`` then passed both on the same layout (equiv 6 of 6,
with ``scan_en`` at 0, and lvs 7 of 7). DRC, IR drop, power and the other sign-off checks were not run on this layout
here.

Open points
-----------

The rebuilt top has 683 more standard cells (17,313 against 16,630, without fill and taps), all hold buffers. The two
port buffers now load higher tree nets, which shifts their subtrees by a few picoseconds, and the hold repair after
routing found 84 endpoints under its 15 ps margin instead of 55 (most of them scan inputs) and inserted 2,075
buffers instead of 1,484. That cost was not worked back.

Every ``fec_*`` input passes nine or ten hold buffers (about 370 ps at SS) that the flow's hold repair added, while
the pin-based check leaves 118.5 ps of hold at FF. They cost ``fec_*`` setup at the pins and were not traced. The
offsets come from the placement estimates in the clock stage, so a later change of the tree can move them, and the
targets above are the check. Mode shift, in which both outputs carry ``scan_clk``, was not judged against the
forwarded clocks.
