Top scan chains
===============

Run 007 stitches the sixteen top chains in the placement stage of ``make top``, after the first
timing-driven global placement, on the routed partition views (LEF ``e4a0b4f8e48b``, outline
169.668 x 108.000 um). The layout is that of run 008.

Chains
------

Each top chain starts at ``scan_in[k]``, runs through a segment of 209 spine flip-flops and then through
two chains of partition k/2 (chains 0 and 1 for even k, 2 and 3 for odd k), and ends at ``scan_out[k]``.
The partition's chains are stitched inside the partition (548 stages each), so every top chain has
1,305 stages. The flow rewires the partitions' ``scan_in`` pins, which the RTL ties low, and the top's
``scan_out`` ports, which it drives low, by database edits in the placement stage. Each partition scan
input is entered through an AND gate with ``scan_en``, so that in function it keeps the RTL's constant
and its long wire does not toggle.

=====================  =============================================================
Item                   Run 007
=====================  =============================================================
Spine scan flip-flops  3,344 (3,034 on the core clock branch, 310 on the register one)
Chains                 16 of 1,305 stages, each 209 spine and 2 x 548 partition stages
Lockup latches         22 (``DLLx1_ASAP7_75t_R``, named ``scan_lockup_*``)
Scan input gates       32 (``AND2x2_ASAP7_75t_R`` with ``scan_en``, named ``scan_gate_*``)
Chain list             ``build/top/5_place_scan_chains.txt``
``scan_en`` buffers    224, at most 44 loads each, 26 levels to 3,385 pins
=====================  =============================================================

A lockup latch follows the last flip-flop before each change of clock branch. Every chain has one in
front of its partition, which its own root gate clocks, and the three chains that take the register
port's flip-flops have two more, into and out of the register branch. The
latch is clocked by the launching flip-flop's clock and is open while it is low, so the next branch
captures half a period after the launch. It is placed at the capturing end, which leaves the long wire
on the side that has the whole period.

The register port's flip-flops are shared among the first three chains, and each of these starts and
ends its segment on the core branch, with its share of them between. The scan input ports are timed on
``clk_core`` in mode ``func``, and so are the partitions' scan inputs. Two earlier orders failed a
sign-off check. With chain 0 running from the register branch straight into partition 0, the crossing
check reported that hop as a crossing from ``clk_reg``, since it does not know a partition's scan input
as a scan path. With the register branch at the start of the chains, the constraint check reported the
hop from the scan input port into the register domain as a crossing without a bound:

.. code-block:: text

   scheme = "?"; from = ["scan_lockup_0_209"]; to = ["u_partition0.scan_in"]
   fail crossings/func: clk_core to clk_reg: no bound on the paths to u_reg_port.reg_rdata[20]$_DFF_P_/SI,
        u_table_fifo.storage[0][28]$_DFFE_PP_/SI and 1 more

The equivalence checks compare the partitions' inputs with ``scan_en`` at 0. Without the gates they
failed on all 32 partition scan inputs, which the RTL ties low and the flow rewires:

.. code-block:: text

   fail macros: 32 of 781 macro inputs differ from the synthesised netlist: u_partition7/scan_in[1], ...

Scan shift check
----------------

``make scan-shift-top`` simulates the netlist with the kit's cell models and the partition's netlist,
holds ``test_mode``, ``scan_en`` and both resets high and shifts 2,626 cycles on ``scan_clk``:

.. code-block:: text

   chain 0 (scan_in[0] to scan_out[0]): 1305 stages, inverting, 1322 bits compared, 0 mismatches (0 unknown), 0 stage errors: PASS
   ...
   SCAN SHIFT PASS: 16 chains of vitoria_dm

It passed on the placed netlist (``TOP_SCAN_SHIFT_STAGE=5_place``, 22 s) and on the final one
(``TOP_SCAN_SHIFT_STAGE=8_finish``, 95 s). With two neighbouring flip-flops of chain 3 swapped in a copy
of the chain list it failed, as it should:

.. code-block:: text

   chain 3 (scan_in[3] to scan_out[3]): 1305 stages, inverting, 1322 bits compared, 0 mismatches (0 unknown), 32 stage errors: FAIL
   SCAN SHIFT FAIL: 1 of 16 chains

Not checked
-----------

The ``scan_en`` net is buffered by repair for slew and load and is not a balanced tree. It is static in
both modes, so its arrival is not timed. No capture mode and no fault coverage were run.
