First partition placement
=========================

Run 002 takes the netlist of run 001 (ENGINES = 4) through floorplan, power grid, scan swap and placement
with ``make partition``. Its timing is read at the slow corner in mode ``func`` with the functional
constraints (5 % derates on cells and nets, 10 % on the SRAMs, 30 ps setup uncertainty), on placement
parasitics and ideal clocks. Paths through the SRAMs rest on their typical-only views and are estimates.

Floorplan
---------

The outline is 169.614 x 108.000 um. The height is 400 rows, which the top's rows of partitions take, and
the width follows from the cell area with every flip-flop counted at its scan twin's size, the taps and
the macros at 53 % utilization. From west to east the floorplan holds the pins, a 13.4 um front-end
column, the class map over the class table, banks 0 and 1 (``MY``) with a 17 um channel between them, a
20 um engine column, and banks 2 and 3 (``R0``) with the same channel.

Results
-------

===========================  ==================
Figure                       Run 002
===========================  ==================
Cells, macros included       11,754 (3,339 taps)
Scan flip-flops              2,192 in 4 chains of 548
Utilization                  53.41 %
Setup WNS                    +60.9 ps
Setup TNS                    0 ps
Hold WNS, ideal clocks       +42.6 ps
===========================  ==================

The worst setup paths run inside the engines, from the bank address stage to the bank address register of
the count banks, and from an engine's ``result_valid`` to the result register:

.. code-block:: text

   60.9 engine[2].u_engine.u_bank_address.lead_high_q[4] -> u_banks.address_q[15]
   78.5 engine[3].u_engine.count[15] -> engine[3].u_engine.u_bank_address.gap_mid_q[0]
   80.1 engine[2].u_engine.result_valid -> res_index[38]

A global route of this placement, outside the flow, left no overflow on M2 to M6 (13.5 % of the tracks in
use, the tightest spot at 94 % beside bank 2), with a setup WNS of +63.8 ps on its parasitics.

Constraint check
----------------

The constraint check first failed on this placement. The functional constraints cut the scan ports with
full false paths, so ``check_setup`` found ``scan_in[3:0]`` without input delay, ``scan_out[3:0]`` without
output delay, and the ``SI`` pin of each chain's first flip-flop without a constraint:

.. code-block:: text

   Warning: There are 4 input ports missing set_input_delay.
   Warning: There are 4 output ports missing set_output_delay.
   Warning: There are 8 unconstrained endpoints.

The constraints now give the scan ports the relay budgets and cut only their setup checks in this mode,
so hold stays checked. With them the flow was run again and the check passed.

=======================================  ==============  ==============
Check                                    Before          After
=======================================  ==============  ==============
Ports without delay                      8               0
Unconstrained endpoints                  8               0
Setup WNS                                +60.9 ps        +60.9 ps
=======================================  ==============  ==============
