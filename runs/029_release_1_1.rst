==========================================
029: release 1.1 sign-off on a fresh clone
==========================================

Run
---

``make signoff`` and then ``make release`` ran on a fresh clone of commit ``b4d9561`` with an empty build folder and
an empty home, at 8 sign-off jobs per configuration. ``make signoff`` started at 01:39:52. By 02:00 it had rebuilt
the partition and the 1.0 top to GDS and run the realignment ECO on the 1.0 top.

.. code-block:: text

   DEF checksums of the rebuilt 1.0 layouts against release 1.0:
   764929b291f8496712edae19d80f30e2524f99c4f114cd193a7ea10166c0694f  build/partition/8_finish.def
   4a05532c6e5414da81956888410f4d806a6e9a20d70eead89a06d7753b22ad1a  build/top/8_finish.def
   build/partition/8_finish.def: OK
   build/top/8_finish.def: OK
   ECO patch: 32 cells added, 4 removed, 78 nets routed again
   ECO finish: 918497 start fillers put back, 179 covered by new cells

The ECO's final DEF (``7f09d105...``) equals that of run 028, byte for byte.

A fault of the run
------------------

The partition's run gave SIGNOFF PASS (28 checks). The two top runs then went side by side. While they were
cutting their DRC windows, a swap file was being set up on the build disk, outside the project, and the disk filled
for about a minute. Both ``drc`` items stopped with a write error:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 1298 s
           error run: signoff itself failed (RuntimeError("Write error on file: .../signoff/vitoria_dm/drc//window295.gds
           (errno=28), writing layer 50/0, writing cell 'vitoria_dm' in Cell.write"))
   SIGNOFF FAIL vitoria_dm (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL vitoria_dm_realign (not signed off): 30 passed; failed: drc; not applicable: antenna, faults, record

Every other check of both tops passed. ``make signoff`` therefore ends with status 1. The swap file was removed and
set up again with room to spare, but repeating ``make signoff`` would not have left time for the release runs. At
03:05, while ``make signoff`` was still running the project's own checks, ``make release`` was started on the same
build. Its input check found every input as ``make signoff`` had judged it:

.. code-block:: text

   PASS dm_partition: 40 inputs as make signoff judged them (verdict PASS)
   PASS vitoria_dm: 49 inputs as make signoff judged them (verdict FAIL)
   PASS vitoria_dm_realign: 51 inputs as make signoff judged them (verdict FAIL)
   release: 42 GB free, the runs go side by side

.. code-block:: text

   SIGNOFF PASS dm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 572 s
   PASS  drc          3 of 3 items passed, 6436 s
           note: the deck ran on 378 of the die's 1890 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vitoria_dm_realign: 32 passed; not applicable: antenna, faults

The three runs went side by side. The top runs' DRC windows went at about two a minute each, which would have ended
after the session's time, so at 04:19 the 1.0 top's release run was stopped, after every check but ``drc`` had passed.
The changed top's run then ended at 04:52. ``make release`` therefore ends with status 2. The 1.0 top's layouts are
those of release 1.0 (same DEF checksums), whose release run passed in run 027.

``make signoff`` went on with the project's own checks of both tops, the drop maps and the hand-off folder. Every own
check and target of both tops passed but the changed top's idle power target (Open).

Figures
-------

Changed top, from the sign-off runs and from ``make targets-realign`` and ``make checks-realign``:

=====================================================  ===========================  ===========================
item                                                   release 1.0 (run 027)        release 1.1 (run 029)
=====================================================  ===========================  ===========================
top setup, worst of SS and FF, both modes              +55.3 ps                     +55.3 ps
top hold at FF                                         +12.3 ps                     +12.3 ps
flat setup / hold (func)                               +37.6 / +12.7 ps             +37.5 / +12.7 ps
flat shift setup / hold                                --                           +656.3 / +12.7 ps
ports against clk_fec and clk_dm, setup / hold         +110.3 / +60.9 ps            +110.3 / +60.9 ps
clk_core insertion, SS, and skew                       460.6 ps, 65.7 ps            460.6 ps, 65.8 ps
clk_reg skew, SS                                       --                           11.7 ps
static IR, VDD / VSS / VDD_PLL                         1.46 / 1.38 / 1.40%          1.46 / 1.38 / 1.40%
top cells, registers                                   19,226, 3,432                19,256, 3,440
scan chains                                            16 of 1,305 stages           16 of 1,305 to 1,307 stages
coverage, lines / branches                             98.7 / 96.4%                 98.9 / 96.7%
=====================================================  ===========================  ===========================

The hand-off compared each top's Liberty with flat timing of the same ports (largest difference, limit 5 ps):

.. code-block:: text

   1.0 func:   -2.01 ps at ss, reg_rdata[21] delay_min against clk_reg
   1.0 shift:   2.84 ps at ss, scan_out[0] delay_max against scan_clk
   1.1 func:   -2.01 ps at ss, reg_rdata[21] delay_min against clk_reg
   1.1 shift:   2.83 ps at ss, scan_out[0] delay_max against scan_clk

Arrivals of the new registers at SS (clock target, E-3):

.. code-block:: text

   u_realign_sender.request         416.6 ps   clk_core mean 431.0, spread 394.9 to 460.6
   u_realign_sender.pending         411.5 ps
   u_sync_acknowledge.stage1/2      418.9, 412.0 ps
   u_reg_port.u_sync_realign.stage1/2  377.4, 376.8 ps   clk_reg mean 371.5, spread 366.6 to 378.3
   u_reg_port.realign_ack           376.8 ps
   u_reg_port.error[3]              374.8 ps

Hold on the new registers' paths at FF is at least 21.7 ps (the scan hop into ``error[3]``). The bench of the changed
top (sign-off ``bench``, 17 items) judged 193 realignments, 98 reads that had to be 1 and 693 that had to be 0; the
earliest read of 1 came 16.4 ns after the realignment at 1 GHz and 21.5 ns in bypass, within the interface's 21.0 and
27.4 ns. The reset bench read ``ERROR`` as 0 after each register reset with the core in reset, on the patched RTL in four
states (522 signals known) and on the final netlist from all ones (E-2).

Open
----

* A clean ``make signoff`` followed by ``make release``, with every top run passing in one sequence, is still to be run.
* DRC read the default draw of each top: 378 of the 1,890 windows.
* The idle power target of the changed top failed: the gate-level power bench does not build from the patched bench.

  .. code-block:: text

     %Error: Internal Error: build/eco/source/tb/dm_tb.sv:2890:7: ../V3Localize.cpp:210: AstVarRef not under function
     FAIL the bench does not build, see build/targets_realign/power/build.log

  Line 2890 declares an initialized ``real`` array inside the automatic task ``run_realign``. A rebuild with
  ``-fno-localize`` stopped with another internal fault. Sign-off's own power check of the changed top passed
  (266.2 mW), on the activity of its bench.
* ``make signoff`` ended with status 1 on the two lost ``drc`` items and this target. It then wrote the hand-off
  folder with 74 files and its manifest (commit ``b4d9561-dirty``, since the run rewrites ``runs/signoff.csv``).
