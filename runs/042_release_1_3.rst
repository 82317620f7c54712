=====================================================
Run 042: release 1.3, spare cells and a tie-drawn ID
=====================================================

Release 1.3 is commit ``dc64a31``. On a fresh clone with an empty build folder and an empty home, ``make signoff``
ran from 11:27 to 12:12 UTC with status 0 (SIGNOFF PASS, ``dm_partition`` 28 checks, ``vitoria_dm`` 30). The first
``make release`` (12:12 to 12:26) ended with status 2: the kernel killed the top's release run for memory, with two
rehearsal sign-off runs and the top's DRC draws beside it. ``make release`` ran again alone from 12:49 to 13:31 with
status 0 (29 and 31 checks). Jobs were 9 + 3 x 2 and 5 + 10. The hand-off names ``dc64a31``.

A development ``make signoff`` of the same flow (commit ``ad17331``, 10:39 to 11:21) gave the same final DEFs at both
levels, byte for byte but for the header, and SIGNOFF PASS at both levels. Its status was 2 only because the idle
power target could not read the spare cells' power from the instance report, which commit ``d7b4462`` fixed.

Spares
------

=========  ======  ================================  =====  ==============  ===================================
level      groups  cells                             share  worst distance  registers of own clock and kind
=========  ======  ================================  =====  ==============  ===================================
partition  22      330 (15 a group)                  2.46%  28.94 um        none listed
top        35      510 (18 a group, 3 a flop group)  2.67%  39.96 um        223 of 223, worst 21.28 um
=========  ======  ================================  =====  ==============  ===================================

The top's 35 groups are 5 at the control units, 20 on the spine's lattice, 2 fill groups and 8 flip-flop groups.
The spine group has 18 cells, not the plan's 22, because 22 cells gave 3.2% of the final cells.
``make spares-fault`` (partition, one group removed: 57.90 um) and the top's ``clk_ref`` group removed (50
registers without a spare) both fail as they must. The 32 ID tie pairs are intact in the final netlist
(``make id-ties``).

Results
-------

=============================================  ==========================  ==========================
figure                                         release 1.2.1 (run 041)     release 1.3 (run 042)
=============================================  ==========================  ==========================
partition setup (SS) / hold (FF)               +23.5 / +15.5 ps            +31.4 / +15.0 ps
top setup (SS) / hold (FF)                     +26.8 / +12.7 ps            +32.9 / +13.2 ps
flat setup (func SS) / hold (func FF)          +18.4 / +12.7 ps            +7.0 / +13.2 ps
flat hold, shift FF                            +14.0 ps                    +14.3 ps
clock insertion / skew, SS                     437.0 / 54.2 ps             429.7 / 68.1 ps (22,034 regs)
idle power                                     2.38%                       2.72% (spares 0.092 mW idle)
drop, sign-off, partition / top                0.78 / 1.64%                0.93 / 1.66%
placed cells, partition / top                  12,822 / 17,926             13,418 / 19,136
partition utilization at floorplan             53.41%                      53.41% + 0.19 spares = 53.60%
latency, directed worst case (gates, 0.8 ns)   43                          43
=============================================  ==========================  ==========================

Flat setup fell to +7.0 ps on ``fec_valid`` into the input capture, an input port path that the top's own run reads
at +32.9 ps. Hold buffers counted by name in the final DEFs are 556 in the partition and 1,135 at the top, limits 696
and 1,151; the count by cause (``make figures``) was not run, so the top's figure is an upper bound that includes the
repair's own buffers.

Rehearsals (not released)
-------------------------

On the base of this run, from ``make eco-NAME``, each judged by a ``signoff run --record`` of its frozen
configuration (base layers, ports, pins, pin order and outline kept):

==============  ===================================  ====  ===========  ====  =====================
rehearsal       cells used                           nets  stage time   scan  sign-off
==============  ===================================  ====  ===========  ====  =====================
ID 0x444D_01FF  14 tie pins moved, no spare           7    162 s        16    SIGNOFF PASS, 31 checks
ERROR[3]        7 spares of f07 and g12, 3 retired    18   98 s         16    SIGNOFF PASS, 31 checks
res_valid       2 spares of g09, 3 retired            8    31 s         4     SIGNOFF PASS, 29 checks
==============  ===================================  ====  ===========  ====  =====================

The scan shift and the three four-state reset runs pass on each changed netlist (the ID's with copies of the reset
bench that expect the new value). ``make eco-open-chain-fails`` disconnects one spare's scan input and passes only
because the scan shift check then fails on one of four chains.

Not run or open
---------------

- The top's DRC draws with seeds 2 and 3 were stopped at about half their windows when memory ran out, and were not
  run again; the partition's draws ran (no violation). The top has only sign-off's default draw.
- ``make mtbf``, the own drop estimate and ``make figures`` were stopped for the same reason and not run on this
  release. The synchronizers are those of release 1.2.1, and no spare is connected.
- The rehearsals' patches name a few gates of this base (``_18131_``, ``_17638_``, ``_18251_``); a rebuilt base needs
  them traced again.
- Rebuilding a ``res_*`` port register on a spare takes most of its slack (the stage read -0.1 ps at the port before
  sign-off's mean-arrival budget), since the spare is an RVT x1 flip-flop.
