==========================================
021: idle power against sign-off's method
==========================================

Run 018 gave an idle ratio of 2.36% (1.50 of 63.4 mW of standard-cell power at TT) from the own target, while the
sign-off command's ``power_mw`` for the top reads 266.4 mW. Taking the SRAMs at the specification's 69.6 mW and the
PLL at 2.8 mW from that total leaves 194 mW, about three times the target's full-load figure. This run traces the
difference. You need the figures below to judge how far the own target can be trusted at full load and at idle.

The sign-off power check was run alone on the build of the current main (``signoff run ... --only power``) for both
levels, once over the full-load window that the configurations name (``full_start_ns`` to ``full_end_ns``, 59,554.5
to 61,055.5 ns of the workload run) and once over the idle window that the bench marks (``idle_start_ns`` to
``idle_end_ns``, 61,193.5 to 63,193.5 ns), the second from a copy of each configuration that only changes the window
and is not committed. Its report.json, instances.tsv and tool scripts were read.

How sign-off counts the top
===========================

Sign-off simulates the routed netlist without cell delays in the workload run, counts every net's toggles and high
time over the window and annotates every pin (100% of 54,151 pins in the partition, 73,847 at the top). At the top
the partitions stand as their Liberty views, and each copy then gets the partition run's whole ``power_mw`` added.
Every macro also keeps its own Liberty power, and ``power.macro_mw`` is added on top of it:

====================================  ===========  ====================================================
Part of the top's 266.4 mW            mW           Source
====================================  ===========  ====================================================
spine standard cells                  9.18         top run: sequential 3.66, combinational 3.18, clock 2.34
PLL                                   5.60         Liberty 2.80 (leakage 2.10) plus ``macro_mw`` 2.80
partition standard cells, 8 copies    44.70        8 x 5.588 (sequential 2.94, combinational 1.18, clock 1.47)
SRAM Liberty power, 8 copies          137.37       8 x 17.17 (4 x 2.88, 2.83, 2.83), internal power of the views
SRAM ``macro_mw``, 8 copies           69.60        8 x 8.70, the specification's IR-drop figures
total                                 266.44       ``power_mw`` of the top in runs 018 and 019
====================================  ===========  ====================================================

The standard cells therefore take 53.9 mW at full load in sign-off, not 194 mW. The threefold gap came from reading
the specification's SRAM figures as the whole SRAM share, while sign-off adds them to 137.4 mW that the SRAM views'
Liberty already gives, and counts the PLL twice.

Old method against sign-off's annotation
========================================

The old target took the simulated activity of registers, clock gates and input ports from the RTL workload run and
let the timer propagate the rest. Group by group at full load, over the same window, netlists, parasitics and corner:

===============  ==================  ======================  ===========
Group (mW)       old method, 018     sign-off annotation     old / new
===============  ==================  ======================  ===========
sequential       27.99               27.18                   1.03
combinational    21.03               12.61                   1.67
clock            14.41               14.10                   1.02
total            63.43               53.88                   1.18
===============  ==================  ======================  ===========

Register and clock tree power agree within 3%, so the clock network was counted and the window was the same. The
difference is combinational: the timer's propagation of register activity through the logic gives 1.67 times the
toggles that the gate-level simulation sees. Sign-off's simulation has no cell delays, so neither figure holds glitch
power.

Idle and full load under sign-off's annotation
==============================================

Over the idle window the partition's clock stands still behind its root gate in the spine, so each copy keeps only
leakage (0.0040 mW), and the spine's always-running logic takes 1.40 mW:

=================  ==============  ==============  ==============  ==============
Group (mW)         old full        old idle        new full        new idle
=================  ==============  ==============  ==============  ==============
sequential         27.99           0.467           27.18           0.442
combinational      21.03           0.520           12.61           0.482
clock              14.41           0.513           14.10           0.510
standard cells     63.43           1.499           53.88           1.435
idle / full                        2.36%                           2.66%
=================  ==============  ==============  ==============  ==============

The new columns are the sum of the top's own cells and eight times the partition copy that sign-off measures
(``u_partition0``), as sign-off itself adds them. The report lines behind them::

    vitoria_dm full: sequential_power_mw 3.663, combinational_power_mw 3.180, clock_power_mw 2.337, macro 5.602
    vitoria_dm idle: sequential_power_mw 0.435, combinational_power_mw 0.463, clock_power_mw 0.505, macro 5.602
    dm_partition full: sequential 2.940, combinational 1.178, clock 1.470, macro 25.869, 100 % of 54151 pins
    dm_partition idle: sequential 0.0009, combinational 0.0024, clock 0.0007, macro 9.473, 100 % of 54151 pins

Idle standard-cell power is 2.66% of full load, well inside the specification's 15%. The old ratio was 0.3 points
low because its full-load figure was 18% high, not because its idle figure missed power.

The own target on the simulated netlists
========================================

``make target-power`` now measures the routed netlists with the activity of a gate-level simulation, the way
sign-off's power check does. It runs these steps:

#. Zero-delay cell models are written from the typical Liberty for every cell that the netlists use.
#. The workload bench is built on the routed top netlist with the routed partition in ``u_partition0``. The other
   seven copies stay RTL, as at sign-off's top. The SRAMs and the PLL run on their behavioural models.
#. The workload runs once and must end in ``BENCH PASS``. Its ``full_start_ns``, ``full_end_ns``, ``idle_start_ns``
   and ``idle_end_ns`` figures give the windows.
#. Each window is recorded in a run of its own into one SAIF file. The simulator writes the whole run's length as
   the file's duration, so the script writes the window's length in its place.
#. The timer reads each level's netlist and parasitics at TT and each file with ``read_saif -scope`` under one
   virtual clock of 1 ns.
#. The design's figure is the spine's cells plus eight times the partition copy ``u_partition0``, as sign-off adds
   them. The target fails when idle exceeds 15% of full load.

The virtual clock is needed because, with the mode's clocks, the timer gives every pin fed straight from a clock port
the clock's own rate and ignores the file. At idle that added 0.47 mW per partition copy, whose clock the spine stops.
With no clock reaching any pin, every pin's activity comes from the simulation. The timer then books the clock tree
as combinational power, so only the standard-cell total compares with sign-off's groups.

The run on the current routed build (the ECO build of both levels, seeded into the own build folder) printed::

    full: spine 8.631 mW, partition copy 5.5777 mW, 8 copies, standard cells 53.253 mW
    idle: spine 1.391 mW, partition copy 0.0071 mW, 8 copies, standard cells 1.447 mW
    FIGURE idle_power_ratio_pct 2.72 (tt)
    PASS idle_power: idle 1.447 mW is 2.72% of full load 53.253 mW, at most 15%

===========================  ==============  ==============  ==============  ==============
Standard cells at TT (mW)    old full        old idle        new full        new idle
===========================  ==============  ==============  ==============  ==============
spine                        \-              \-              8.631           1.391
partition copy               \-              \-              5.578           0.0071
whole design                 63.43           1.499           53.253          1.447
idle / full                                  2.36%                           2.72%
===========================  ==============  ==============  ==============  ==============

The old columns are run 018's ``make target-power`` on the build of main, the new ones the new target on the ECO
build, so the netlists differ slightly. On run 018's netlists the new method read 54.08 and 1.469 mW (2.72%), and
sign-off's own annotation 53.88 and 1.435 mW (2.66%).

The old figure was wrong for one reason. It annotated only registers, clock gates and input ports from the RTL
workload and let the timer propagate that activity through the logic, which gave combinational power 1.67 times what
the gate-level simulation sees (21.03 against 12.61 mW at full load). Full load was therefore 18% high and the ratio
0.3 to 0.4 points low. Idle power itself was close, because at idle the partitions' clocks stand still.

Annotation
----------

The target stops when fewer than 90% of a level's cell signal pins take their activity from the file. The run read:

===========  ===============  ====================  =======================  =========
Level        pins annotated   on nets of a macro    others                   share
===========  ===============  ====================  =======================  =========
partition    50,434 / 53,709  3,269 (SRAM outputs)  6                        93.9%
top          68,708 / 72,403  1,041                 2,654                    94.9%
===========  ===============  ====================  =======================  =========

The file does hold these pins. The likely cause, inferred from which pins are missed and not confirmed in the timer,
is that the timer sets a pin's activity only on its forward pass from the design's inputs and registers, and that pass
does not cross the SRAMs' or the partition view's output arcs. So the loads of an SRAM or
partition output are never visited, nor is a cell whose only input is such a net (inverters in the partition, and the
buffer chains that carry the partition outputs across the top). A probe of the top showed them with activity 0 and
origin ``unknown``. They take no switching or internal power in either window. The partition's outputs and the
SRAMs toggle at full load and stand still at idle, so the missing power lowers the full-load figure more than the
idle one, and the ratio errs high. The floor of 90% leaves room for this loss at its measured 94% and fails on a file
recorded with another scope (below).

Failure on bad inputs
---------------------

The whole target was run with the limit set to 1% of full load (``make target-power IDLE_POWER_LIMIT=1``). It ran
every step and ended with::

    FIGURE idle_power_ratio_pct 2.72 (tt)
    FAIL idle_power: idle 1.447 mW is 2.72% of full load 53.253 mW, at most 1%
    make: *** [scripts/targets.mk:104: target-power] Error 1

An empty file for the full-load window stopped the partition's power step before the report::

    FAIL /tmp/hp_test/empty.saif of the full window is empty

Reading the full-load file with the scope of the RTL copy ``u_partition1`` instead of ``u_partition0`` stopped it at
the annotation floor::

    full window: 0 of 53709 cell pins annotated (0.0%)
    FAIL full window of partition: only 0.0% of the cell pins annotated from build/targets/power_first/full.saif, at least 90% needed

A missing ``FIGURE`` window marker, a run that does not reach a window's start or end, a file without duration or
with another time step, and a power report without one of its group rows each stop the target with a ``FAIL`` line
as well. These checks are in the scripts but were not run.

Run time
--------

With the routed stages present and an empty target folder, one ``make target-power TARGET_THREADS=4`` took 11 minutes
16 s and gave the same figures as the first run: 7.7 minutes to build the bench, about 50 s for the three workload
runs and 3 minutes for the two power steps. With the bench built it takes about 3.5 minutes, of which 22 s write the
cell models again. The bench is built again only when the content of a netlist, a model, the bench or an option
changes.

Open
----

- The pins listed under Annotation take no activity. Their power is not counted in either window.
- Glitch power is not counted, because neither this target nor sign-off simulates cell delays.
- The seven partition copies other than ``u_partition0`` are taken as equal to it, as sign-off does.
- The other failure paths above were not run.
