First top synthesis
===================

Run 003 synthesizes ``vitoria_dm`` with ``make top-synth`` at the slow corner (SS, 0.63 V, 100 C) with RVT
and LVT cells and the functional constraints. The eight partitions and the PLL are black boxes, read as the
placed partition's slow view (``build/partition/dm_partition_ss.lib``, outline 169.614 x 108.000 um) and
the PLL's slow view. The port-only PLL module of ``rtl/spine`` is left out, so the view defines the cell.
The RTL is identified by the first twelve digits of the SHA-256 of the ``rtl/common`` and ``rtl/spine``
sources that synthesis reads, concatenated in name order (``d05e3b0128e9``).

Results
-------

============================  ==============
Figure                        Run 003
============================  ==============
Standard cells                12,936
Registers                     3,432
Standard-cell area            1,887.9 um2
Cells in LVT                  385 (3.0 %)
Cells in SLVT                 0
Estimated setup slack         +4 ps
============================  ==============

The slack is synthesis's own estimate of the layout (note FLOW-040). Its latest path runs from a result
queue's read pointer into the count of another queue, through the packer's selection:

.. code-block:: text

   Note: [FLOW-046] the latest path runs from gen_queue[7].u_result_queue.read_pointer[0]$_DFFE_PP_/QN
   to gen_queue[6].u_result_queue.count[2]$_DFF_P_/D
