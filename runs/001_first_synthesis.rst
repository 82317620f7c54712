First partition synthesis
=========================

Run 001 synthesizes ``dm_partition`` at the slow corner (SS, 0.63 V, 100 C) with RVT and LVT cells, the
SRAM views last, the functional constraints and the register policy that keeps every register of the
source. It was made once for each engine count with ``make partition-synth`` and
``make partition-synth ENGINES=3 SYNTH_PARTITION=build/synth_partition_engines3``. The RTL is identified by
the first twelve digits of the SHA-256 of the ``rtl/common`` and ``rtl/partition`` sources, concatenated in
name order (``82befbba6c9b``).

Results
-------

============================  ==============  ==============
Figure                        ENGINES = 4     ENGINES = 3
============================  ==============  ==============
Cells, macros included        10,751          8,761
Registers                     2,192           1,833
Cell area, macros included    9,276.2 um2     8,989.3 um2
Standard-cell area            1,399.9 um2     1,113.0 um2
Estimated setup slack         +11 ps          +9 ps
Cells in LVT                  265 (2.5 %)     196 (2.2 %)
Cells in SLVT                 0               0
============================  ==============  ==============

The slack is synthesis's own estimate of the layout (note FLOW-040), not a timing of the netlist. The fourth
engine costs 1,990 cells and 359 registers, about a fifth of the partition's cells, while the macros stay
the same.

Notes
-----

The cell count is well below the plan's estimate of 26,000 cells for a partition. The RTL was still being
completed at this run, so the count is taken again at each later synthesis and recorded in ``runs.csv``.

SLVT was not needed, since the estimate meets the 1.0 ns clock with RVT and LVT alone.

The latest path of the estimate runs from an engine's ``result_valid`` register to ``res_index[38]``:

.. code-block:: text

   Note: [FLOW-040] 10751 cells, 2192 of them registers, area 9276.2; the clock of 1000 ps is met with 11 ps
   to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
