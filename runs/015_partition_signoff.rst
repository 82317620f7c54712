================================
015: partition whole sign-off
================================

The whole sign-off of ``dm_partition`` ran on commit ``d6ee712`` (RTL unchanged since ``1ba5fd0``) with the routed
layout of run 014, the bench that judges outputs only after reset, and ``--record``. It ended in SIGNOFF PASS with
27 checks passed and frozen, antenna, rebuilt, levels, goals and faults not applicable. The figures are in
``runs/signoff.csv``.

Report lines::

    PASS  slack        36 of 36 items passed, 657 s
    PASS  drc          3 of 3 items passed, 1993 s
            note: the deck ran on 38 of the die's 187 windows; --seed draws others
    PASS  gatesim      22 of 22 items passed, 2002 s
    PASS  mutants      2 of 2 items passed, 2236 s
    SIGNOFF PASS dm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ================  ===================
Figure                      Run 014           Run 015
==========================  ================  ===================
gatesim                     0 of 22           22 of 22
setup slack (SS)            +104.4 ps         +104.4 ps
hold slack (FF)             +9.6 ps           +9.6 ps
clock latency, skew         190 ps, 21 ps     190 ps, 21 ps
utilization                 54.27%            54.27%
static IR drop (VDD)        0.75%             0.75%
coverage lines, branches    not recorded      99.7%, 99.4%
mutants all, control        96.7%, 90%        96.7%, 90%
power at full load (TT)     31.5 mW           31.5 mW (25.9 mW SRAMs)
==========================  ================  ===================

Gate simulation failed in run 014 because the bench judged ``dm_valid`` before reset had acted; the bench now waits
for the seventh core edge of the reset path. Two mutants survive within the bars: the clock gate's test enable
inverted, which only stops the engine clock in scan, and a reset of the front end's map read enable stuck off, which
no output shows after the next block. Not checked here: DRC on the 149 windows the deck did not draw, and SRAM paths
beyond their typical-only views (estimates).
