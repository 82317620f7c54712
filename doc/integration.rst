=================================
vitoria-dm integration notes
=================================

``vitoria_dm`` is a hard macro of 419.364 x 447.660 um that sits between an FEC decoder on its north side and a client
framer on its south side. The DSP places twelve of them, each independent of the others, with its own register port,
resets and PLL. This document tells you how the hand-off views were made, and how to place, power, clock, time and
bring up one instance.


Views
=====

``make handoff`` builds ``build/handoff/`` with the views of both releases, and ``make signoff`` ends with it. The top
of release 1.0 comes from its final database (``8_finish``, after the post-route ECO), and the top of release 1.1 from
the final database of the release 1.1 ECO (``build/eco/top/8_finish``). The partition and the PLL are the same in both
releases. The top's files of each release stand in a folder named after it (``1.0/`` and ``1.1/``), with the same
names in both, and the partition's and the PLL's files stand at the root. ``MANIFEST.tsv`` lists every file with the
releases that it belongs to, its size, checksum, the stage that made it, the commit of the checkout and whether its
figures are estimates. The rule fails when an input is missing, when a flat timing report is older than the final
layouts of its release, or when a sign-off report was made from another layout. Nothing of the folder is committed.

==============  ============================================  ========================================================
Folder          Files                                         How they are made
==============  ============================================  ========================================================
``gds/``        ``vitoria_dm.gds`` (top of each release),     KLayout merge of the final DEF with the cells' layouts.
                ``dm_partition.gds``                          The top holds the eight partitions. The PLL and the
                                                              SRAMs are empty cells that their own layouts fill.
``lef/``        ``vitoria_dm.lef``, ``dm_partition.lef``      Abstract of the final database, from the slow corner's
                                                              session. Every layer in use is obstructed over the whole
                                                              outline.
``lib/``        ``vitoria_dm_{ss,tt,ff}.lib``,                Timing models of the final database, one session a
                ``vitoria_dm_shift_{ss,ff}.lib``,             corner with only that corner's Liberty loaded, from the
                ``dm_partition_{ss,tt,ff}.lib``               constraints of the mode without ``set_driving_cell``:
                                                              mode ``func`` at three corners, mode ``shift`` at SS and
                                                              FF. The partition has models of mode ``func``.
``netlist/``    ``vitoria_dm.v``, ``dm_partition.v``          Routed netlists of the final database.
``spef/``       ``vitoria_dm_{ss,tt,ff}.spef``,               Extraction of the final database. The kit has one set of
                ``dm_partition_{ss,tt,ff}.spef``              extraction rules, so the three files of a level are equal.
``sdc/``        ``vitoria_dm_func.sdc``,                      The block's constraints of each mode, with the reference
                ``vitoria_dm_shift.sdc``                      pin of every budget fixed from the routed layout.
``budgets/``    ``dm_partition_func.sdc``,                    The partition's constraints, with the same change.
                ``dm_partition_shift.sdc``
``pll/``        ``dm_pll.lef``, ``dm_pll_{ss,tt,ff}.lib``,    The project's PLL views, as committed.
                ``dm_pll_model.sv``
``timing/``     ``timing_{func,shift}-{ss,ff}.rpt``,          Flat timing of both levels (``make target-timing`` for
                ``ports_{ss,tt,ff}.rpt``,                     1.0, ``make eco-flat-timing`` for 1.1), port timing
                ``liberty_compare.csv``,                      against ``clk_fec`` and ``clk_dm``, and the check of the
                ``liberty_compare_shift.csv``                 top's models against flat timing.
``ir/``         ``vitoria_dm_{VDD,VSS,VDD_PLL}.rpt``,         Static IR reports of the sign-off runs of each level and
                ``dm_partition_{VDD,VSS}.rpt``,               release, the worst drop of each net and where it lies,
                ``*_ir_check.txt``, drop maps                 and the drop maps of ``make ir-maps`` (release 1.0 and
                                                              the partition).
``spares/``     ``vitoria_dm_spares.csv``,                    Spare cells of the final layout of each level, one row
                ``dm_partition_spares.csv``                   a cell: instance, master, kind, group, cell centre in
                                                              um and, for a flip-flop, the clock it hangs on. Written
                                                              by ``make spares-top`` and ``make spares-partition``,
                                                              which fail on the share, coverage or register limits.
==============  ============================================  ========================================================

The ``sdc/``, ``timing/`` and the top's ``ir/`` files exist in each release folder, the ``budgets/`` and ``pll/``
files only at the root. The top's ``gds/``, ``lef/``, ``lib/``, ``netlist/`` and ``spef/`` files stand in the release
folders, and the partition's in the folders of the same name at the root.

The SRAM macros have typical-only views. The partition's Liberty, the flat timing reports and the IR figures include
SRAM paths or SRAM power, so they are estimates and the manifest marks them so. The top's boundary arcs run between
its ports and spine registers, so no SRAM lies on them.

Top timing models
-----------------

The model of ``vitoria_dm`` in mode ``func`` differs from a plain extracted model in four ways, each needed to match
flat timing:

* ``clk_core`` starts at the PLL inside the block, so the model writer gives no arc against it. The model has an
  internal clock pin ``clk_core`` in its place, with scalar arcs measured in the same session: setup and hold of every
  ``fec_*`` input, clock-to-output delays of every ``dm_*`` output, and the delays from ``clk_core`` to the forwarded
  clock pins ``clk_fec`` and ``clk_dm``. The ``dm_*`` arcs hold the 10 fF load of the budget.
* Delay arcs hold the block's 5% on-chip variation, as the setup and hold arcs do. Exclude the instance from the
  chip's own cell derate, or its paths are derated twice (see below).
* ``rst_core_n`` and ``rst_reg_n`` carry no arc. They are asynchronous, so treat them as such in the chip's run.
* The scan pins have no arcs in it. The model of mode ``shift`` below times them.

In the chip's timing run, create the clocks as the block's constraints do, and keep the chip's derate off the block.
The example is for 1.0 GHz. For the 1.25 GHz grade the period of ``clk_core`` is 800.

.. code-block:: tcl

   create_clock -name clk_core -period 1000 [get_pins u_dm/clk_core]
   create_generated_clock -name clk_fec -source [get_pins u_dm/clk_core] -divide_by 1 [get_pins u_dm/clk_fec]
   create_generated_clock -name clk_dm -source [get_pins u_dm/clk_core] -divide_by 1 [get_pins u_dm/clk_dm]

   set_timing_derate -early -cell_delay 1.0 [get_cells u_dm]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_dm]

The register port's arcs are against the ``clk_reg`` pin. The check in ``make handoff`` compares each boundary figure
of the model (setup and hold of every FEC and register input, both delays of every client and register output, and the
forwarded clock delays, 446 figures a corner) with flat timing of both levels from the same constraints, and fails
above 5 ps. In run 027 the largest difference was 2.0 ps at SS and 0.9 ps at FF, on ``reg_rdata[21]``, from the
interpolation of the model's load table at 10 fF (run 024 gave 1.8 ps and 0.8 ps on an earlier layout). Before the
delay arcs were derated, the ``reg_rdata`` delays came out up to 39 ps short of flat timing.

The models ``vitoria_dm_shift_{ss,ff}.lib`` time the block while the chains shift, for the chip's scan timing. The
scan clock enters at the ``scan_clk`` pin, so every arc is against that pin: setup and hold of every ``fec_*``,
``reg_*`` and ``scan_in`` input, both delays of every ``dm_*``, ``reg_*`` and ``scan_out`` output, and combinational
arcs from ``scan_clk`` to ``clk_fec`` and ``clk_dm``, which carry the scan clock in this mode. The mode holds
``test_mode`` and ``scan_en`` at 1, ``rst_core_n`` and ``rst_reg_n`` at 1 and ``clk_reg`` at 0, so these pins have no
arcs, and the chip's scan constraints must hold them the same way. In the 1.25 GHz grade the block is closed in
this mode with the functional inputs (``fec_*`` and the ``reg_*`` inputs) changing no sooner than 100 ps after
the scan clock, since no register captures them while the chains shift; the scan inputs may change at the edge. The
chip's tester program must keep that 100 ps on the functional inputs, or hold them steady while shifting. The delay arcs hold the block's 5% on-chip
variation, as in mode ``func``. The timer passes no clock edge through a clock gate whose enable is constant 1, which
would leave the capture and merge registers, and every FEC and client arc, out of the model. The test enable of each
gate that the mode holds at 1 is therefore set to 0 before the model is written, and flat timing does the same.

In the chip's scan run, keep the chip's derate off the block as above, propagate the clocks, and create the forwarded
clocks on the chip's scan clock. Take the chip's own scan clock pin as their source (``scan_clk`` below): with the
block's pin ``u_dm/scan_clk`` as the source, ``report_checks`` in OpenSTA did not end within five minutes. With ideal
clocks the timer takes the block's internal clock latency off its output delays.

.. code-block:: tcl

   create_generated_clock -name clk_fec -source [get_ports scan_clk] -divide_by 1 [get_pins u_dm/clk_fec]
   create_generated_clock -name clk_dm -source [get_ports scan_clk] -divide_by 1 [get_pins u_dm/clk_dm]
   set_propagated_clock [all_clocks]

The same check compares the shift model's 510 figures a corner (every FEC, client, register and scan pin, and the
forwarded clocks) with flat timing of mode ``shift``. On the layouts of run 027 the largest difference was 2.8 ps at
SS, on the late delay of ``scan_out[0]``, and 1.3 ps at FF, on that of ``scan_out[1]``, again from the interpolation of
the load table at 10 fF. Flat timing gives the forwarded clocks' rising edge, the one that the neighbours time against,
so only the model's rising-edge tables of those arcs are compared.

Partition timing model
----------------------

The partition's model is the one that the top was built and signed off with. Its delay arcs leave out the derates, and
the top's constraints apply them, so read it with the same 5% cell and net derate. Its clock pin ``clk_core`` carries
the partition's tree latency.


Placement and power
===================

Place the block unrotated (``R0``), so that its north edge faces the FEC decoder. The signal pins lie on M5 within the
spine, north between x = 171.8 and 247.7 um and south between x = 204.2 and 219.6 um. The block uses M1 to M9, with
power on M8 and M9, so no chip-level signal may route over it. The obstructions reach 0.023 um past the outline at the
north and south edges, so keep that much more than the layer spacing to an abutted neighbour.

The block has three supply nets. ``VDD`` and ``VSS`` are fed from a 6 x 8 bump array at a 60 um pitch with 16 um pads.
``VDD_PLL`` is at core voltage and is fed from the two array sites nearest the PLL, which carry nothing else. The block
draws 4 mA from ``VDD_PLL`` at 1.0 GHz, and an estimated 5 mA in the 1.25 GHz grade. The bump centres in block coordinates are:

============  ====================================  ====================================  ==============
y (um)        ``VDD`` at x (um)                     ``VSS`` at x (um)                     ``VDD_PLL``
============  ====================================  ====================================  ==============
13.808        119.696, 239.696, 359.696             59.696, 179.696, 299.696
73.808        59.696, 179.696, 299.696              119.696, 239.696, 359.696
133.808       119.696, 239.696, 359.696             59.696, 179.696, 299.696
193.808       59.696, 299.696                       119.696, 239.696, 359.696             179.696
253.808       119.696, 359.696                      59.696, 179.696, 299.696              239.696
313.808       59.696, 179.696, 299.696              119.696, 239.696, 359.696
373.808       119.696, 239.696, 359.696             59.696, 179.696, 299.696
433.808       59.696, 179.696, 299.696              119.696, 239.696, 359.696
============  ====================================  ====================================  ==============

Each bump lands on the M9 straps of its net under its pad: three straps for ``VDD`` and ``VSS``, five for ``VDD_PLL``.
The IR analysis fed each net at one point on every such strap, at the bump's height, which gives 66 points for
``VDD``, 72 for ``VSS`` and 10 for ``VDD_PLL``. The sign-off configuration of the top lists them under ``[power]``
sources. The LEF gives the same strap pieces as the supply pins, one port a bump. The drop budgets are given in
*vitoria-dm floorplan and clocking*, section Power grid and IR drop, and they take the bumps as ideal sources.


Clocks and timing
=================

You supply ``clk_ref`` (156.25 MHz), ``clk_reg`` (200 MHz, the host's clock) and, in test, ``scan_clk`` (100 MHz). The
three are asynchronous to each other and to ``clk_core``, which the block makes in its PLL.

The FEC decoder must launch ``fec_*`` from ``clk_fec``, and the client framer must capture ``dm_*`` on ``clk_dm``. The
budgets at the pins and the forwarded clock relation are given in *vitoria-dm interface*, section Port timing. The
model gives these figures against the PLL's clock edge, before the chip's own wires:

============================================  ====================  ====================
Figure                                        SS                    FF
============================================  ====================  ====================
``clk_fec`` at its pin, early and late        376.6 ps, 443.1 ps    215.5 ps, 251.2 ps
``clk_dm`` at its pin, early and late         358.5 ps, 421.7 ps    206.5 ps, 240.8 ps
``fec_*`` setup, worst pin                    19.4 ps               -29.1 ps
``fec_*`` hold, worst pin                     212.1 ps              138.7 ps
``dm_*`` delay, latest                        737.1 ps              388.2 ps
``dm_*`` delay, earliest                      518.6 ps              291.1 ps
============================================  ====================  ====================

At SS the FEC decoder therefore has 508 ps from the ``clk_fec`` edge at the pin to its data at the ``fec_*`` pins
(1000 ps less 30 ps of uncertainty, the setup and the late ``clk_fec``). The earliest ``dm_*`` change comes 96.9 ps
after the late ``clk_dm`` edge at the pins at SS and 50.3 ps after it at FF, without removal of the common clock path,
so the framer's clock wire may exceed its data wires by that much less its hold time. These figures come from run 027.

For a flat chip run, read both netlists, each partition copy's parasitics with ``read_spef -path``, and the SDC of the
mode. Its budget lines name fixed reference pins, so it needs none of the block's procedures. Drop its ``set_driving_cell`` and
``set_load`` lines and the budgets of ports that the chip connects, whose paths the chip then times.

The partition's port budgets (``budgets/``) are the ones that every copy was signed off against, as given in
*vitoria-dm interface*, section Partition ports.


Resets and test
===============

``rst_core_n`` and ``rst_reg_n`` can be asserted at any time and act through synchronizers, so ``clk_ref`` and
``clk_reg`` must run while either pin is low. Keep ``rst_reg_n`` low for at least 12.8 ns and ``rst_core_n`` for at
least 10 ns, so the PLL control and the register port both see the pulse. The block synchronizes both releases
itself. After ``rst_core_n`` rises, ``fec_*`` is accepted from the 19th rising ``clk_fec`` edge, as *vitoria-dm
specification*, section Core reset, derives.

Tie ``test_mode`` to a pad that pulls it low, and keep ``scan_en`` low in functional mode. The block has 16 scan chains
on ``scan_in`` and ``scan_out``. Enter and leave test mode in the order given in *vitoria-dm specification*, section
Test mode, with ``clk_ref`` running.


Bring-up
========

The host brings the block up through the register port:

#. Power up with ``rst_core_n`` and ``rst_reg_n`` low, then release both.
#. Read ``ID`` and check for ``0x444D_0101`` (releases 1.1 to 1.3) or ``0x444D_0100`` (release 1.0).
#. Write ``PLL_CTRL`` with ``0x0005_2000`` (reset 0, bypass 0, fb_div 32, ref_div 5), or with ``0x0005_2800``
   (fb_div 40) to run a part of the 1.25 GHz grade at 1.25 GHz.
#. Poll ``PLL_STATUS`` until bit 0 (lock) and bit 3 (core ready) are 1 and bit 4 (busy) is 0.
#. Load the count banks, the class map and the class table, each word lowest part first.
#. Read ``ERROR`` and check that it is 0, then clear it. In release 1.1, bit 3 reports a frame cut short by a
   realignment from then on.
#. Start the FEC traffic. The first frame must carry ``fec_block_start``.

After any core reset, and after any ``PLL_CTRL`` write (which resets the core), poll ``PLL_STATUS[3]`` before you
write the tables again. If ``ERROR[2]`` is set, reload all three tables. A register reset alone also leaves the PLL in
reset, so repeat the steps from step 3.

The tables survive every reset, so you need not reload them after a core reset unless ``ERROR[2]`` is set.

The core reset reaches every register within 7 ``clk_core`` edges of being asserted, also at bring-up, when the core
is held only by the PLL's condition while its clock starts (*vitoria-dm specification*, section Core reset).


The 1.25 GHz grade
==================

Release 1.2 is the same block closed with ``clk_core`` at 0.8 ns, so one instance carries 25% more amplitudes per
second. Its ports, pins, outline, bump sites and register map are those of release 1.1, and the FEC and framer
budgets stay at 0.45 ns and 0.40 ns (*vitoria-dm specification*, section The 1.25 GHz grade).

PLL output
----------

The grade needs ``clk_out`` at 1.25 GHz, 8 times the 156.25 MHz reference with ``fb_div`` 40 and ``ref_div`` 5. The
PLL views state it in their headers. The project's PLL simulation model runs at any nonzero divider ratio, and nothing else
in the project shows that the PLL reaches 1.25 GHz. These items are for the PLL's owner to confirm:

* ``clk_out`` locks at 1.25 GHz with ``fb_div`` 40 and ``ref_div`` 5 at SS, TT and FF.
* The ``VDD_PLL`` current at 1.25 GHz stays within the 5 mA that the drop estimate below assumes.
* The control input window (200 ps setup, 50 ps hold to the reference) and the lock behaviour are the same at
  ``fb_div`` 40.

PLL programming
---------------

``PLL_CTRL`` resets to ``fb_div`` 32 and ``ref_div`` 5, which gives 1.0 GHz. Software runs the grade by writing
``fb_div`` 40 while the PLL is in reset, after every ``rst_reg_n`` and every test-mode exit, because ``rst_reg_n``,
which is low at every test-mode exit, returns ``PLL_CTRL`` to its reset value. One write of ``0x0005_2800`` does
this, since the PLL control applies the dividers under the PLL reset. Software that only releases the PLL reset runs
the part at 1.0 GHz without an error.
*vitoria-dm interface*, section PLL programming, gives the register values.

``ID`` reads ``0x444D_0101`` on both grades, because it names the function and the register map, which the grade
keeps. The grade belongs to the chip that carries the block, so software must take it from the chip's own
identification. 1.0 GHz is a safe setting for a part of either grade, so software that cannot tell the grade should
write ``fb_div`` 32.

Supply
------

The grade's drop is checked with the PLL at an estimated 5 mA on ``VDD_PLL`` and the SRAMs' power scaled with the
clock, beside sign-off's own power. Scaled from release 1.1.1 (run 034), the ``VDD_PLL`` drop is planned at about
1.75% of the 2% limit, an upper estimate. The two ``VDD_PLL`` bump sites stay as they are. The grade's figures
replace these once its drop run exists.


Release 1.2.1
=============

Release 1.2.1 is the 1.25 GHz grade with its derived worst-case latency brought within the target. The chip-level
ports, pins, outline, bump sites, register map and ``ID`` are those of release 1.2, and so are the FEC and framer
budgets. You integrate it as you would release 1.2, with these differences.

Latency
-------

The latency from a block's first amplitude at ``fec_*`` to the ``dm_*`` word that holds its last index bit is derived
register by register in *vitoria-dm specification*, section Latency and throughput. The derived worst case is 43
cycles against the target of 44. Release 1.2 derived 45, because the partition held each result a cycle before the
index add and the spine counted a result a cycle after its write. Release 1.2.1 announces each result a cycle ahead
of its index on the partition pin ``res_early`` and adds the index without the hold.

The worst case needs a gap in the input that is not a multiple of 5 cycles, which makes later blocks wait 4 cycles for
an engine slot, followed by short indices that leave a word to the 3-cycle timeout. ``make latency-worst`` drives that
case at the ports on the RTL at 0.8 ns and 1.0 ns, in sweeps of 2-bit indices and of mixed 40-, 2- and 0-bit indices
after gaps of 1 to 4 cycles at every frame phase, and of two gaps in a row. It checks every block's bits against the
reference model and fails on any block over 44 cycles. ``make latency-worst-gates`` runs it on the final netlists at
0.8 ns, and ``make latency-worst-release`` shows release 1.2's RTL failing at 45 cycles. The figures of release 1.2.1
are those of run 041. The take delay of a result behind earlier ones is kept out of the sum by an exhaustive search
of the packer's states (``make latency-take-delay``). After two gaps in a row no proof covers it, only the sweep.

Synchronizers and resets
------------------------

The synchronizers into ``clk_core`` whose source can change in every cycle of its clock have three stages: the PLL's
hold, lock and bypass, the realignment acknowledge and the table write pointer. ``rst_core_n`` keeps two. What you can
see of this at the ports:

* After ``rst_core_n`` rises, ``fec_*`` is still accepted from the 19th rising ``clk_fec`` edge. After the PLL locks,
  or bypass is applied, the core leaves reset one ``clk_core`` cycle later than in release 1.2. ``PLL_STATUS[3]``
  shows it as before.
* A table write reaches its SRAM one ``clk_core`` cycle later. The rule for blocks ranked with new content is
  unchanged at 0.8 ns and 1.0 ns. In bypass a block needs about 21 ns after the acknowledge (*vitoria-dm
  interface*, section Writing tables).
* With a handshake in flight, ``ERROR[3]`` is set at most 10 ``clk_core`` and 12 ``clk_reg`` cycles after the
  realignment, 2 ``clk_core`` cycles later than in release 1.2 (*vitoria-dm interface*, section Frame realignment
  flag).

The bring-up sequence does not change. The core reset is asserted from the PLL synchronizer's second stage and
released from its third, so its depth stays within the 7 ``clk_core`` edges above. Bring-up on the final netlist from
all ones, all zeros and with the realignment request high is run by ``make reset-ones``, with run 041's figures. The
synchronizers' MTBF is given in *vitoria-dm floorplan and clocking*, section Synchronizers.

The partition has one more pin, ``res_early``, with the budget of the other result ports.


Metal-only revisions
====================

Release 1.3 is built so that a later fix or revision change can be made in metal and vias alone, on spare cells and
tie cells that both levels already hold (*vitoria-dm floorplan and clocking*, section Spare cells).

What a metal-only change alters
-------------------------------

A metal-only change rewires the base's cells. It changes the metal and via layers of the GDS, and nothing else there.
The cells, their places and orientations, the fill, the pins, their order and the outline stay, so the base layers of
the mask set are reused. The views change as follows:

==================  ==================================================================================================
View                After a metal-only change
==================  ==================================================================================================
GDS                 new metal and via layers, base layers unchanged
LEF                 unchanged, since the pins and the obstructions over the outline stay
Liberty             written again from the changed layout, and it can change, because the changed nets' wires do
netlist, SPEF       changed on the rewired nets and on the cells taken out of use, whose inputs are tied
==================  ==================================================================================================

The ECO stage below writes no timing views, so write the level's Liberty from its layout as for the base. The top
instantiates one partition layout eight times, so a change to the partition reaches all eight copies. The top must
then merge the new partition GDS, be timed with the partition's new views, and be signed off again with them, even
where none of its own nets changed.

Making a change
---------------

A change is a patch, ``eco/NAME/metal.tcl``, applied to a level's final routed database. You list it in
``METAL_ECOS`` in ``scripts/eco.mk`` with its level (``NAME_ECO_LEVEL``, ``top`` or ``partition``). The patch names
cells and nets of the final layout and uses these commands:

============================================  =========================================================================
Command                                       Action
============================================  =========================================================================
``eco_connect INST PIN NET``                  puts a pin on a net and takes it off the net it was on (a new name makes
                                              a new net, and a supply net is refused)
``eco_disconnect INST PIN``                   takes a pin off its net
``eco_move INST PIN NEW_INST NEW_PIN``        moves the net on one pin to another pin
``eco_tie INST PIN`` (``-high``)              ties an input to the nearest spare group's tie-low (tie-high) net
``eco_retire INST``                           takes a cell out of use, with its inputs on the nearest spare tie-low net
                                              and its unloaded outputs freed (a flip-flop's clock, scan input and scan
                                              enable stay on their nets)
``eco_rename INST NEW_NAME``                  renames a cell, so that a register rebuilt on a spare keeps the name that
                                              equivalence matches
``eco_net_of INST PIN``                       gives the name of the net on a pin
============================================  =========================================================================

A register rebuilt on a spare flip-flop must use a spare of its own clock and kind, because the change cannot move a
clock pin to another tree. The spare list of the hand-off gives each spare's group, place and clock.

``make eco-NAME`` applies the patch to a copy of the level's final database in ``build/eco/NAME/layout/``. The stage
records every cell's master, place, orientation and status, sources the patch, and stops if any cell was added,
removed, resized or moved. It destroys the wires of the changed nets and routes only those nets again, globally and
in detail. It then extracts the wires and judges the paths through the changed nets at SS and FF, at the top in
both modes. An endpoint under the repair's hold margin gets the nearest free spare ``BUFx2`` in front of it, and the
changed nets are routed again, for at most three rounds. The stage repairs no setup, since spare buffers only add
delay, so a changed path must meet setup as routed. Last, it fills only the sites left open, so the base's fill
stays, joins the supplies, and stops on a supply that is not joined, a fault in the wires or a marker of the router.
It writes the DEF, netlist, parasitics and GDS (at the top with the partition GDS merged in) and
``eco_summary.txt``, which lists the spare cells used, the cells taken out of use, the renames, the nets routed again
and the time of each pass.

Equivalence compares functional mode only, so scan and reset must be checked on the changed netlist too.
``make eco-checks-NAME`` runs the scan shift through every chain and the four-state reset runs (from all ones, from
all zeros and with the realignment request high) on the change's netlist. Where the change alters what the reset
bench reads, ``NAME_ECO_RESET_PLUSARGS`` gives it the new value.

Signing off a change
--------------------

A metal-only change is signed off with a configuration of its own, with the same locked limits as its level. It
includes the level's ``signoff/NAME.common.toml``, which holds the level's settings and limits, and names the
change's own files:

* ``[frozen]`` with ``start`` at the base's final DEF and ``keep = ["base_layers", "ports", "pins", "pin_order",
  "outline"]``, so that the same cells stand in the same places, fill included, and the ports, pin shapes, pin order
  and outline are those of the base.
* ``files.synth``, the netlist synthesized from the new RTL, which ``equiv`` compares with the changed netlist.
* a design file that lists the new RTL, which ``rtl`` compares with the changed netlist, and the bench that the new
  RTL needs.

The configuration must give SIGNOFF PASS, and the scan shift and four-state reset checks above must pass on the same
netlist, since the sign-off compares scan only in functional mode.

Revision ID
-----------

``ID`` reads ``0x444D_0101``. Each bit comes from its own pair of a ``TIEHIx1`` and a ``TIELOx1`` under
``u_reg_port.gen_id[n].u_id_tie``, with the bit's net on the cell of its value and the other cell's output open.
To change bit ``n``, move its net to the other cell of pair ``n``: ``eco_move`` from the tie-low cell's pin ``L`` to
the tie-high cell's pin ``H`` sets the bit, and the reverse clears it. The two cells of a pair sit side by side, so
each bit is a short wire. For example, ``0x444D_01FF`` re-ties bits 7 to 1. Software then reads the new value, and
the bench and reset checks of the change must expect it.


Results
=======

The figures below are those of release 1.0 at 1.0 GHz. Release 1.2's figures are given in the record of run 038, and
release 1.2.1's will be given in that of run 041.

Release 1.0 (commit ``3e3241f``) was signed off in run 027: ``make signoff`` from a clean checkout gave SIGNOFF PASS at
both levels, and the hand-off folder was built from that run's layouts.
``signoff run --release`` then passed on each level. ``make release`` gives these runs on every configuration, release
1.1 included, after ``make signoff`` on the same build.

==========================================  ==========================================  ==========
Result                                      Figure                                      Run
==========================================  ==========================================  ==========
top timing, setup at SS and hold at FF      +55.3 ps, +12.3 ps                          027
partition timing, setup and hold            +104.3 ps, +15.9 ps                         027
flat timing, mode func, setup at SS         +37.6 ps                                    027
flat timing, mode func, hold at FF          +12.7 ps                                    027
flat timing, mode shift, setup at FF        +829.0 ps                                   027
ports at the forwarded clocks' pins         setup +110.3 ps (SS), hold +60.9 ps (FF)    027
static IR drop, top                         ``VDD`` 1.46%, ``VSS`` 1.38%,               027
                                            ``VDD_PLL`` 1.40% (at most 2% each)
static IR drop, partition                   ``VDD`` 0.66%, ``VSS`` 0.72% (at most 1%)   027
top model against flat timing               2.0 ps at SS, 0.9 ps at FF (at most 5 ps)   027
top shift model against flat timing         2.8 ps at SS, 1.3 ps at FF (at most 5 ps)   027 layouts
==========================================  ==========================================  ==========


What was not checked
====================

* DRC ran on the windows that the sign-off command drew on the final layouts: 378 of the top's 1,890 and 38 of the
  partition's 187 (run 027), not on the whole die.
* The SRAM views are typical only, so every SRAM timing, power and IR figure is an estimate.
* The PLL has no layout in the GDS. Its cell is empty until the PLL's own layout is merged.
* The PLL's 1.25 GHz output, which the grade needs, is not shown by any run of the project (`PLL output`_).
* The top's model of mode ``func`` has scalar FEC and client arcs at the 10 fF load of the budget. Both models were
  read back in OpenSTA with the clocks above, the shift model at SS only. Both modes' models were compared with flat timing at SS and FF only, and mode
  ``shift`` has no TT model. The falling-edge arcs of the forwarded clocks in the shift model are not compared.
* The ``dm_*`` relation to ``clk_dm`` above is taken without common path pessimism removal.


Limits
======

* The subsystem has no backpressure. The FEC decoder may send 32 amplitudes in every cycle, and the framer must take
  a word in every cycle.
* A change of a class length while blocks of that class are in flight can leave those blocks with either length, so
  the stream can lose its alignment. Change lengths only with the traffic stopped or with the class unused.
* A table rewrite during traffic is exact only for blocks that start after the write is acknowledged. A count bank
  write can also spoil the index of one block per partition in flight.
* With ``ENGINES = 3`` the block does not take full-rate input and misses the latency target. The hand-off is built
  with 4.
