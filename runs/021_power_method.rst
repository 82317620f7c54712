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

Own target on the simulated netlists
====================================

A first version of the own target was built and run by hand, outside make. It simulates the bench's workload with
the routed top netlist and the routed partition netlist in ``u_partition0`` (the other seven copies stay RTL, as at
sign-off's top), with zero-delay cell models written from the typical Liberty, records one SAIF file for each window
that the bench marks and reads it with ``read_saif -scope`` into each level's netlist and parasitics at TT. The bench
passes on it (``BENCH PASS``, 2,507 blocks checked), the build takes 7 minutes, each run 8 to 10 s and each level's
power about a minute. At full load it agrees with sign-off within 2%:

=====================  ==============  ==============
Level, full load (mW)  own SAIF        sign-off
=====================  ==============  ==============
top cells              9.026           9.180
partition cells        5.655           5.588
=====================  ==============  ==============

It is not yet in ``make target-power``, which still runs the old method, because two faults remain:

- The timer gives pins fed straight from the clock port (the partition's root clock buffers, 107 registers and the
  four count banks' clock pins) the clock's own activity instead of the file's. At idle, when the spine has stopped
  the partition's clock, that adds 0.47 mW per copy (3.8 mW in all), so the prototype reads 9.6% at idle. The same
  holds in ``sta`` and in ``openroad``, and ``set_power_activity -pins`` on those pins did not change it in ``sta``.
  Only 93.6% of the partition's pins and 94.7% of the top's keep the file's activity, under the 95% that the target
  must ask. The rest are these clock pins, the SRAM outputs and the cell inputs that the SRAM outputs drive.
- The simulator writes the whole run's length as the file's duration, while it counts toggles and high time only
  from the start of recording. The window's own length must be written into the file before it is read.

A second trial read the same files under one virtual clock of 1 ns (no clock network for the timer), so that every
clock pin keeps the file's activity. That removes the first fault: the partition copy reads 5.643 mW at full load and
0.0073 mW at idle, the top 8.940 and 1.411 mW, so the whole design reads 54.08 and 1.469 mW, an idle ratio of 2.72%
(sign-off's annotation: 53.88 and 1.435 mW, 2.66%). The timer then books the clock tree under combinational power,
so only the standard-cell total compares. Annotation stays at 94.0% (partition) and 94.8% (top), because the SRAM
outputs and the inputs they drive still take the timer's own activity, so the 95% rule would still fail it.

Not checked: glitch power (neither method has cell delays), and the seven partition copies other than
``u_partition0``, which both sign-off and the figures above take as equal to it.
