=====================================
033: figures for the next release
=====================================

Run
---

These figures plan the next release, a power and area recovery or a faster grade. They come from the layouts of run
029 (release 1.1) and from the activity that its power target simulated. ``make figures`` (``scripts/figures.mk``) read
the partition's final layout (``8_finish``, DEF ``764929b2...``), the changed top's (``build/eco/top/8_finish``, DEF
``7f09d105...``, the ECO of run 028 on the 1.0 top ``4a05532c...``) and every earlier stage's DEF of both. It then timed
each level alone at SS (setup, both modes) and at FF (hold, the top in both modes), both levels flat at SS in mode
``func``, and the power of every instance at TT over the workload's full-load and idle windows. No layout was made or
changed. The run took 26 minutes at 3 threads, one session at a time. The cell and stage tables and the tables below
were written again by commit ``49dd683``, whose timing and power sessions are those of the full run.

The activity first used was that of run 029's power target, simulated on the 1.0 top, since the changed top's power
bench did not build then. Once it built (run 030), ``make figures`` ran again (11 minutes at 3 threads) on the build of
run 034 (release 1.1.1, the same layouts by DEF checksum) with the changed top's own activity
(``build/targets_realign/power/full.saif`` and ``idle.saif``), so that the ECO cells carry simulated activity too. The
cell, stage and timing tables came out the same line for line. The power tables below are those of the second run, whose
figures differ from the first by at most 0.04 mW a group. 94.5% of the partition's output pins and 93.6% of the top's
were annotated (at least 90% required). The partition's power is that of copy 0, counted eight times, as in the power
target. SRAM timing and power come from typical-only views and are estimates.

Cells and area
--------------

Placed cells of the final layouts, by kind (``build/figures/cells_*.tsv``). Hold buffers are the cells named
``hold*`` (the repair of the clock tree and routing stages) and ``buf*`` (the project's own hold buffers of the routing
and ECO stages). Repair buffers are those of slew, load and setup repair (``rebuffer*``, ``load_slew*``, ``split*``).
Clock buffers drive a clock net. Repair gates are the setup repair's restructured logic (``remap*``).

==============  =========  ======  =====  ======  =================  =======
kind            partition  um2     top    um2     design (8 copies)  um2
==============  =========  ======  =====  ======  =================  =======
logic           8468       923.3   9752   906.3   77496              8293.0
repair gate     51         5.1     119    13.7    527                54.2
scan flip-flop  2192       800.7   3348   1226.8  20884              7632.4
other register  0          0.0     114    31.9    114                31.9
clock gate      6          1.6     12     3.1     60                 15.7
clock buffer    133        24.1    307    58.3    1371               251.3
clock logic     0          0.0     2      0.3     2                  0.3
hold buffer     1393       113.8   2303   195.1   13447              1105.4
repair buffer   829        65.8    3036   261.3   9668               787.4
port buffer     144        10.6    250    19.3    1402               103.8
tie cell        32         1.4     13     0.6     269                11.8
tap cell        3344       97.6    5732   167.4   32484              948.5
SRAM            6          7876.3  0      0.0     48                 63010.1
PLL             0          0.0     1      1600.0  1                  1600.0
standard cells  13248      1946.3  19256  2716.8  125240             18287.3
==============  =========  ======  =====  ======  =================  =======

Threshold flavours of the standard cells (the flow offers R and L only):

=========  ======  ====  =======  ====  =====  ====  ======  ====  ==  ===  ======  ===
level      R       %     R um2    %     L      %     L um2   %     SL  %    SL um2  %
=========  ======  ====  =======  ====  =====  ====  ======  ====  ==  ===  ======  ===
partition  12126   91.5  1794.6   92.2  1122   8.5   151.7   7.8   0   0.0  0.0     0.0
top        16509   85.7  2405.9   88.6  2747   14.3  310.8   11.4  0   0.0  0.0     0.0
design     113517  90.6  16762.6  91.7  11723  9.4   1524.6  8.3   0   0.0  0.0     0.0
=========  ======  ====  =======  ====  =====  ====  ======  ====  ==  ===  ======  ===

Hold repair
-----------

Buffers that each stage added, removed or resized, from the stage DEFs (``7_patch`` to ``8_finish`` of the changed top
follow the 1.0 top's ``8_finish``):

=========  ==============  ==========  =======  =======  ============  =======  =======
level      stage           hold added  removed  resized  repair added  removed  resized
=========  ==============  ==========  =======  =======  ============  =======  =======
partition  5_place                                       887
partition  6_cts           1137                          27            85       255
partition  7_route         12
partition  7_eco_pass1     243
partition  7_eco           1
top        5_place                                       2307
top        6_cts           2061                          40            24       534
top        7_route         196         23       538      735           23       514
top        7_eco_pass1     68
top        7_repair_pass1  1                             1
=========  ==============  ==========  =======  =======  ============  =======  =======

Each endpoint in the fanout of a hold buffer was timed at FF, the partition with ``scan_en`` free as its repair had it.
An endpoint counts where a hold buffer stands on its worst hold path, and each buffer is booked to the cause of most
of those endpoints. The cause is the endpoint's pin (``SI`` of a scan flip-flop, an SRAM input) or else the path's
start or end (a partition pin, a chip port, two registers). The slack, buffer delay and skew columns are medians over
the endpoints. Skew is the capture clock's arrival less the launch clock's, with the common path's pessimism given
back. Power is per partition copy or for the spine, at TT.

=========  ====================  =========  =======  =====  =======  =======  ========  =========  =======
level      cause                 endpoints  buffers  um2    full mW  idle mW  slack ps  buffer ps  skew ps
=========  ====================  =========  =======  =====  =======  =======  ========  =========  =======
partition  scan shift path       444        468      34.1   0.051    0.0002   23.6      15.5       16.2
partition  SRAM input pin        476        897      77.0   0.013    0.0005   24.3      33.5       11.9
partition  register to register  111        0        0.0    0.000    0.0000   98.4      33.4       0.0
partition  on no worst path      0          28       2.7    0.000    0.0000   --        --         --
partition  all                   1031       1393     113.8  0.065    0.0007   24.5      24.1       12.7
top        scan shift path       224        307      24.4   0.016    0.0001   25.4      16.1       16.0
top        partition pin         246        402      31.6   0.008    0.0001   19.6      24.0       -55.6
top        chip port             115        1046     89.1   0.314    0.3132   65.8      111.3      49.9
top        register to register  128        236      20.3   0.000    0.0001   66.3      18.3       0.0
top        other                 12         22       1.6    0.000    0.0000   21.8      28.2       -4.9
top        on no worst path      0          290      28.0   0.000    0.0001   --        --         --
top        all                   725        2303     195.1  0.338    0.3136   26.5      20.5       0.3
=========  ====================  =========  =======  =====  =======  =======  ========  =========  =======

===============  =========  =======  =========
chip port        endpoints  buffers  buffer ps
===============  =========  =======  =========
fec_amp          64         661      112.5
fec_block_start  1          8        95.8
fec_valid        1          8        93.1
reg_ack          1          5        61.8
reg_addr         5          43       192.7
reg_rdata        32         240      100.5
reg_wdata        6          75       195.9
reg_write        5          6        72.6
===============  =========  =======  =========

.. code-block:: text

   Hold buffers' share of the partition's standard-cell power: 1.2% at full load, 9.8% idle
   Hold buffers' share of the top's standard-cell power: 3.9% at full load, 22.4% idle

Almost all hold repair happens at the clock tree stage (1,137 of the partition's 1,393 buffers, 2,061 of the top's
2,303). In the partition, two thirds of the buffers (897, 77.0 um2) hold the SRAM input pins, and the rest the scan
hops between flip-flops. The 111 register pins of the partition share buffers that SRAM pins needed and keep 98 ps
of hold slack, so no functional register path there needed a buffer of its own. The spine's largest group holds the
chip ports, whose minimum budgets are 0 ps. The 66 FEC inputs take 677 buffers and about 110 ps of delay each.
These buffers switch with the amplitudes, which the workload keeps driving while ``fec_valid`` is low, so they take 22%
of the spine's idle standard-cell power. Hold at the partition pins comes from the partition's view, whose hold arc at
``blk_amp`` is 54 to 111 ps at FF because it carries the partition's own tree. The skew column stops at the partition's
clock pin there. The spine's register-to-register hold endpoints have a median skew of 0 ps, so their paths are short
at FF, not skewed. 290 buffers of the top (28.0 um2) stand on no endpoint's worst hold path at FF.

Setup at SS
-----------

Setup slack of every ``clk_core`` endpoint, of each level alone and flat (mode ``func``):

==========  =========  ====  =====
slack ps    partition  top   flat
==========  =========  ====  =====
< 0         0          0     0
0 to 50     0          0     1
50 to 100   0          5     11
100 to 150  12         78    195
150 to 200  127        285   905
200 to 300  428        896   4291
300 to 500  1486       1602  12794
>= 500      3244       4079  30036
endpoints   5297       6945  48233
==========  =========  ====  =====

Period at which the first path of each clock fails with the same OCV and uncertainty (the period less the worst slack),
over every path and over register-to-register paths:

=========  =====  ========  =========  =========  ========  ==============  ==============================  =====  =======  =======  ======================
level      mode   clock     paths      period ps  slack ps  fails below ps  path                            cells  wire ps  skew ps  limit
=========  =====  ========  =========  =========  ========  ==============  ==============================  =====  =======  =======  ======================
partition  func   clk_core  all        1000.0     104.3     895.7           engine to u_banks               15     2.1      -26.2    logic depth (15 cells)
partition  func   clk_core  registers  1000.0     104.3     895.7           engine to u_banks               15     2.1      -26.2    logic depth (15 cells)
partition  shift  scan_clk  all        10000.0    7665.3    2334.7          u_front_end to scan_out         5      18.4     -14.5    port budget
partition  shift  scan_clk  registers  10000.0    9104.3    895.7           engine to u_banks               15     2.1      -26.2    logic depth (15 cells)
top        func   clk_core  all        1000.0     55.7      944.3           fec_amp to u_input_capture      11     4.5      -68.5    port budget
top        func   clk_core  registers  1000.0     93.0      907.0           gen_queue to gen_queue          24     5.9      -22.9    logic depth (24 cells)
top        func   clk_ref   all        6400.0     5672.9    727.1           u_pll_control to u_pll_control  11     8.2      -5.9     logic depth (11 cells)
top        func   clk_ref   registers  6400.0     5672.9    727.1           u_pll_control to u_pll_control  11     8.2      -5.9     logic depth (11 cells)
top        func   clk_reg   all        5000.0     275.1     4724.9          scan_lockup to u_table_fifo     1      0.0      -109.2   clock-tree imbalance
top        func   clk_reg   registers  5000.0     2334.1    2665.9          u_table_fifo to scan_lockup     1      3.3      -0.6     logic depth (1 cells)
top        shift  scan_clk  all        10000.0    4705.3    5294.7          u_table_loader to scan_lockup   5      47.0     -31.4    logic depth (5 cells)
top        shift  scan_clk  registers  10000.0    4705.3    5294.7          u_table_loader to scan_lockup   5      47.0     -31.4    logic depth (5 cells)
top        shift  clk_ref   all        6400.0     5672.9    727.1           u_pll_control to u_pll_control  11     8.2      -5.9     logic depth (11 cells)
top        shift  clk_ref   registers  6400.0     5672.9    727.1           u_pll_control to u_pll_control  11     8.2      -5.9     logic depth (11 cells)
flat       func   clk_core  all        1000.0     37.5      962.5           fec_amp to u_input_capture      11     4.5      -86.7    port budget
flat       func   clk_core  registers  1000.0     93.0      907.0           gen_queue to gen_queue          24     5.9      -22.9    logic depth (24 cells)
flat       func   clk_ref   all        6400.0     5672.9    727.1           u_pll_control to u_pll_control  11     8.2      -5.9     logic depth (11 cells)
flat       func   clk_ref   registers  6400.0     5672.9    727.1           u_pll_control to u_pll_control  11     8.2      -5.9     logic depth (11 cells)
flat       func   clk_reg   all        5000.0     275.1     4724.9          scan_lockup to u_table_fifo     1      0.0      -109.2   clock-tree imbalance
flat       func   clk_reg   registers  5000.0     2334.1    2665.9          u_table_fifo to scan_lockup     1      3.3      -0.6     logic depth (1 cells)
=========  =====  ========  =========  =========  ========  ==============  ==============================  =====  =======  =======  ======================

The worst ``clk_reg`` and ``scan_clk`` paths of the top are half-cycle hops into or out of scan lockup latches,
for which the period less the slack is no limit.

Twenty worst flat setup paths (a port's start is named by the port; ``partition/`` marks a unit inside a partition
copy, here copies 5, 2, 6 and 0 in ranks 17 to 20):

====  ========  ================  =================  =====  =======  ==============  =======  =======  ======================
rank  slack ps  start             end                cells  cell ps  hold buffer ps  wire ps  skew ps  limit
====  ========  ================  =================  =====  =======  ==============  =======  =======  ======================
1     37.5      fec_amp           u_input_capture    11     370.4    351.8           4.5      -86.7    port budget
2     76.8      fec_amp           u_input_capture    11     329.9    307.7           4.7      -86.7    port budget
3     79.6      fec_amp           u_input_capture    11     326.8    308.4           4.5      -90.3    port budget
4     82.3      fec_amp           u_input_capture    11     323.0    304.6           3.7      -91.5    port budget
5     91.0      fec_valid         u_input_capture    10     310.1    200.7           5.5      -91.6    port budget
6     93.0      gen_queue         gen_queue          24     826.7    0.0             5.9      -22.9    logic depth (24 cells)
7     93.1      fec_amp           u_input_capture    9      313.2    292.6           4.0      -90.5    port budget
8     95.2      fec_valid         u_input_capture    10     306.9    229.4           5.6      -94.5    port budget
9     96.1      gen_queue         gen_queue          23     812.9    0.0             5.9      -22.9    logic depth (23 cells)
10    97.7      fec_amp           u_input_capture    11     310.9    287.8           4.4      -88.4    port budget
11    98.2      fec_amp           u_input_capture    11     307.1    277.4           5.5      -90.1    port budget
12    99.0      fec_amp           u_input_capture    9      307.8    286.3           4.6      -90.1    port budget
13    100.2     gen_queue         u_merge_packer     22     823.8    0.0             4.4      -22.4    logic depth (22 cells)
14    100.3     fec_amp           u_input_capture    10     305.2    284.0           3.5      -91.6    port budget
15    101.5     fec_amp           u_input_capture    10     305.3    282.5           3.7      -90.3    port budget
16    103.0     fec_amp           u_input_capture    11     300.5    272.0           5.2      -90.2    port budget
17    104.3     partition/engine  partition/u_banks  15     806.1    0.0             2.1      -26.2    logic depth (15 cells)
18    104.3     partition/engine  partition/u_banks  15     806.1    0.0             2.1      -26.2    logic depth (15 cells)
19    104.3     partition/engine  partition/u_banks  15     806.1    0.0             2.1      -26.2    logic depth (15 cells)
20    104.3     partition/engine  partition/u_banks  15     806.1    0.0             2.1      -26.2    logic depth (15 cells)
====  ========  ================  =================  =====  =======  ==============  =======  =======  ======================

No path fails at 1.0 GHz, and no ``clk_core`` endpoint of the partition has less than 100 ps. The first register path
fails below 907 ps (1.10 GHz): the result queue's count and pack mode, 22 to 24 cells deep. The partition follows at
896 ps (1.12 GHz) with the engines' bank address into ``u_banks``, a 15-cell chain of full adders. Wires add at most
6 ps to any of these paths, and clock skew costs 23 to 26 ps after the common path's credit. The worst flat path is an
FEC input, which fails below 963 ps. 352 of its 370 ps of cell delay are hold buffers that the 0 ps minimum budget
required, so at the FEC port the budget sets the limit, not the logic.

Power at TT
-----------

Power of every instance, by group. The clock tree's buffers carry the power of the clock nets they drive, and each
flip-flop the power of its own clock pin.

======  ===================  ==============  ========  ======  ======  =====
window  group                partition copy  8 copies  spine   design  %
======  ===================  ==============  ========  ======  ======  =====
full    clock tree           1.457           11.66     2.258   13.92   7.3
full    registers            2.948           23.58     3.671   27.26   14.2
full    clock gates          0.013           0.10      0.026   0.13    0.1
full    combinational logic  0.918           7.34      1.231   8.57    4.5
full    hold buffers         0.065           0.52      0.338   0.85    0.4
full    repair buffers       0.183           1.46      1.118   2.58    1.3
full    SRAMs                16.924          135.39    0.000   135.39  70.7
full    PLL                  0.000           0.00      2.803   2.80    1.5
full    total                22.507          180.06    11.446  191.50  100.0
idle    clock tree           0.001           0.01      0.519   0.52    5.0
idle    registers            0.002           0.01      0.445   0.46    4.4
idle    clock gates          0.000           0.00      0.004   0.00    0.0
idle    combinational logic  0.003           0.02      0.115   0.14    1.3
idle    hold buffers         0.001           0.01      0.314   0.32    3.1
idle    repair buffers       0.001           0.01      0.003   0.01    0.1
idle    SRAMs                0.773           6.19      0.000   6.19    59.2
idle    PLL                  0.000           0.00      2.802   2.80    26.8
idle    total                0.780           6.24      4.201   10.44   100.0
======  ===================  ==============  ========  ======  ======  =====

Clock gate enables in the full-load window, from the activity of each gate's ``ENA``, ``CLK`` and ``GCLK`` pins (high
time as a fraction, toggles per 1 ns cycle). Every enable is low through the idle window.

=========  ================================  =========  ============  ===================
level      clock gate                        full high  full toggles  gated clock toggles
=========  ================================  =========  ============  ===================
partition  engine[0] to engine[3]            >= 0.984   0.0007        >= 1.967
partition  u_front_end.u_clock_gate          0.796      0.399         1.592
partition  u_front_end.u_buffer_gate         0.200      0.399         0.398
top        gen_root_gate[0] to [7]           1.0        0.0007        2.0
top        u_capture_gate, u_relay_gate      0.999      0.0013        1.999
top        u_merge_gate                      1.0        0.0007        2.0
top        u_table_gate                      0.0        0.0           0.0
=========  ================================  =========  ============  ===================

The standard cells take 53.3 mW at full load, the same as the changed top's power target (53.307 mW, run 034), and
1.45 mW idle. Registers and the clock tree take 41.2 mW of it (77%). Every partition root gate and engine gate is open at least
98.4% of the time at full load, so gating saves nothing there. At full load only the front end's two gates (open 20%
and 80% of the time) and the table loader's gate (closed, no table writes in the window) save clock power.

What the figures say for the next release
-----------------------------------------

* Power: the SRAMs take 71% of full load (an estimate from typical-only views). Among the standard cells, the flip-flops
  and their tree take three quarters, all clocked in nearly every cycle. Fewer or lighter flip-flops would recover more
  than any buffer clean-up. Hold and repair buffers take 3.4 mW (1.8%).
* Area: hold buffers are 10.7% of the cells and 6.0% of the standard-cell area (1,105 um2), and repair buffers 7.7% and
  4.3%. The largest groups are the SRAM input pins of each partition (616 um2 over eight copies), the scan hops
  (297 um2) and the chip ports (89 um2). A characterized SRAM view in place of the typical-only one with its 10%
  derate, scan order by clock leaf, and minimum port budgets from the neighbours' clock-to-output are the levers.
* Faster grade: at SS with the present OCV and uncertainty the register paths allow 1.10 GHz (result queue) and the
  partition 1.12 GHz (bank address). Both are logic depth, not wires. No cell is SLVT (up to 32% allowed) and 9.4% are
  LVT, so threshold swaps on these paths are the first step and pipelining the queue count the second. The FEC port
  needs new budgets for any faster grade.

Not read or not run
-------------------

* Flat hold, flat timing in mode ``shift`` and at FF, and setup at TT and FF were not run. Run 029's flat targets hold
  those figures.
* The hold figures are those of the finished layout, with its buffers in place. The slack that each endpoint had
  before repair was not measured. Hold of the partition in mode ``shift`` was not timed apart, because its repair
  covered the scan paths in mode ``func`` with ``scan_en`` free, as done here.
* Run 029's sign-off reports were not used for these figures. Sign-off's own per-instance power covers the top alone on
  the activity of its own bench.
* Power is at TT only, over the power bench's windows.
