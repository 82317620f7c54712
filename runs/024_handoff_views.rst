===================================
024: hand-off views and their check
===================================

``make handoff`` ran on the build of commit ``87e6d32`` (layouts of runs 018 and 019: the final DEFs of both levels
have the same checksums as run 019's), with the new rules of ``scripts/handoff.mk``. It wrote the top's LEF and its
Liberty at SS, TT and FF for the first time, the constraints of each mode for the chip's timing run, and the hand-off
folder with its manifest. ``THREADS=4`` throughout, flat timing at 4 threads.

Top model against flat timing
-----------------------------

The first top model had no arc on any ``fec_*`` or ``dm_*`` pin, and none on ``clk_fec`` or ``clk_dm``: those ports are
timed against ``clk_core``, which starts at the PLL inside the block, and the model writer only relates arcs to clock
ports. The model now has an internal clock pin ``clk_core`` with scalar arcs measured in the same session, which
OpenSTA reads back and times with a clock on ``u_dm/clk_core`` and generated clocks on the two forwarded pins.

The comparison (``scripts/handoff/compare_liberty.py``) then failed twice on real faults of the model:

.. code-block:: text

   missing in the flat timing: rst_core_n setup against clk_reg
   missing in the flat timing: rst_reg_n setup against clk_reg
   FAIL ss: 0 figures missing in the Liberty, 2 in the flat timing

   FIGURE liberty_difference_ps -38.74 (ss, reg_rdata[25] delay_max against clk_reg, 446 figures)
   FAIL liberty against flat: largest difference -38.74 ps at ss, reg_rdata[25] delay_max against clk_reg (limit 5.0 ps)

The reset pins are bounded by ``set_max_delay`` without clock latency, and the model writer had turned that bound into
a setup arc against the synchronizer's clock less its latency (-225 ps at SS), a check that the block does not make.
Those arcs are now taken off. The register outputs' clock-to-output arcs came out without the 5% derate, while every
setup and hold arc held it: 725.8 ps against 761.4 ps flat on ``reg_ack``, 5% exactly. The constraints derate cells
and wires alike on every path, so the delay tables are now scaled by the early and late derates.

==========================================  ===============  ===============
Largest difference, model against flat      SS               FF
==========================================  ===============  ===============
before (underated delay arcs)               -38.7 ps         not run
after                                       -1.8 ps          -0.8 ps
==========================================  ===============  ===============

Both remaining figures are on ``reg_rdata[25]`` and come from interpolating the model's load table (points at 5.76 and
46.08 fF) at 10 fF. The FEC, client and register inputs agree to 0.01 ps.

Other findings
--------------

* The abstract writer panicked on the routed top as it stands (index out of bounds) and wrote the LEF once every bump
  had been made a supply pin of its net, ``VDD_PLL`` included, which had no terminal before.
* The earliest ``dm_*`` change comes 9.9 ps before the late ``clk_dm`` edge at the pins, at SS and at FF, taken
  without common path pessimism removal. The framer's side of that relation belongs to the port timing against the
  forwarded clocks.

Inputs left out
---------------

The port timing reports against ``clk_fec`` and ``clk_dm`` and the IR drop maps are made by rules that this branch
does not hold yet, so ``make handoff`` failed on them as it must, and was then run with
``HANDOFF_PORT_REPORTS= HANDOFF_WAIVE="IR_drop_maps port_timing_reports"``, which the manifest records. The IR reports
and ``report.json`` of both levels were taken from run 019's sign-off folders; the manifest's check confirmed that
each report read the same final DEF.

The folder then held 39 files (361 MB) and ``MANIFEST.tsv``:

.. code-block:: text

   gds/        vitoria_dm.gds  dm_partition.gds
   lef/        vitoria_dm.lef  dm_partition.lef
   lib/        vitoria_dm_{ss,tt,ff}.lib  dm_partition_{ss,tt,ff}.lib
   spef/       vitoria_dm_{ss,tt,ff}.spef  dm_partition_{ss,tt,ff}.spef
   netlist/    vitoria_dm.v  dm_partition.v
   sdc/        vitoria_dm_func.sdc  vitoria_dm_shift.sdc
   budgets/    dm_partition_func.sdc  dm_partition_shift.sdc
   pll/        dm_pll.lef  dm_pll_{ss,tt,ff}.lib  dm_pll_model.sv
   timing/     timing_{func,shift}-{ss,ff}.rpt  liberty_compare.csv
   ir/         vitoria_dm_{VDD,VSS,VDD_PLL}.rpt  dm_partition_{VDD,VSS}.rpt  {vitoria_dm,dm_partition}_ir_check.txt

Flat timing gave the figures of run 018 in every scene: setup +23.7 ps (func SS), hold +10.6 ps (func FF), setup
+577.6 ps and +797.8 ps in mode shift at SS and FF, hold +35.2 ps and +10.6 ps.

Times: flat timing took 38 min 40 s for the four scenes, the three top model sessions 16 s each, the two flat port
sessions 46 s each, the four constraint sessions 18 s together, and the copy and manifest 8 s.
