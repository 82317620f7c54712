=================================================
020: outline and die fixed at their freeze values
=================================================

Cause
-----

Up to run 019 the partition floorplan sized its width from the synthesized cell area at every run (53% of cells,
taps and macros over a core 108 um high), and the top floorplan took its die width from the partition view and an
80 um spine. Any change of the partition netlist therefore moved the partition outline and both dies, while the top
floor, the channels and the sign-off goals on die area (18,400 um2 for the partition, 188,000 um2 for the top) are
planned around one outline.

Fix
---

The outline that run 018 derived is now a setting: ``PARTITION_WIDTH`` and ``PARTITION_HEIGHT`` (169.668 x 108.000 um)
and ``TOP_DIE_WIDTH`` and ``TOP_DIE_HEIGHT`` (419.364 x 447.660 um), passed to the floorplan stages as ``DIE_AREA``.
*vitoria-dm floorplan and clocking* (sections Outline and Die and spine) derives both once and states them, with a
utilization band of 52% to 55%, in table rows. The partition floorplan stage prints the utilization that the netlist
gives in the outline and stops outside the band. The top floorplan stage stops when the partition view is not the
planned outline, the spine comes out under 80 um, or the four rows do not fit the die height. ``make partition-check``
reads the rows and compares the placed die, the flow's ``DIE_AREA`` and the placed utilization with them, and the top's
floorplan target compares the routed die and all eight partition instances.

Run
---

The build folder was seeded from the build of commit ``87e6d32`` (``99c8889`` changes only the locked limits), and
``make THREADS=4 partition-floorplan``, ``partition-place``, ``partition-check top-floorplan`` and
``target-top-floorplan`` ran on it. Synthesis was not redone, since its stamp matched.

.. code-block:: text

   Outline 169.668 x 108.000 um, 3142 sites by 400 rows
   Utilization 52.95% (cells 1728.1, taps 97.5, macros 7876.3 um2, core 18324.1 um2), band 52% to 55%
   PASS outline: die 169.668 x 108.000 um from (0.000 0.000), documented 169.668 x 108.000 um
   PASS outline_setting: flow setting DIE_AREA '0 0 169.668 108.0'
   FIGURE placed_utilization_pct 53.41
   PASS utilization: 53.41% (cells 1813.1, taps 97.5, macros 7876.3 over a core of 18324.1 um2), band 52% to 55%
   FLOORPLAN CHECK PASS
   partition 169.668 x 108.000 um, channel 5.040 um, spine 80.028 um, die 419.364 x 447.660 um
   PASS outline/die: die 0.000 0.000 419.364 447.660, documented 0 0 419.364 447.660
   FIGURE top_die_area_um2 187732.5
   TOP FLOORPLAN TARGET PASS

The settings change every stage's stamp, so every stage from the floorplan to the finish was redone at both levels.
Each database, DEF and netlist came out byte for byte as in the seed build: the partition from ``2_floorplan`` to
``8_finish`` with its LEF and Liberty views, and the top from ``2_floorplan`` to ``8_finish`` with its SPEF and
supply sources. The base build and its sign-off therefore stand for this commit.

=======================  =============================================  ==========================================
Figure                   Before (run 018)                               After (run 020)
=======================  =============================================  ==========================================
partition outline        169.668 x 108.000 um, from synthesis           169.668 x 108.000 um, set
top die                  419.364 x 447.660 um, from the partition view  419.364 x 447.660 um, set
utilization, floorplan   52.95%, not judged                             52.95%, band 52% to 55%
utilization, placed      53.41%, 53% within 2 points                    53.41%, band 52% to 55%
=======================  =============================================  ==========================================

Checks seen to fail
-------------------

Each bad input below was given to the same scripts, through the same make variables, and each run failed:

==================================================  ==========================================================
Bad input                                           Result
==================================================  ==========================================================
placed DEF with ``DIEAREA`` 169.722 um wide         ``FAIL outline`` and ``FAIL core``, FLOORPLAN CHECK FAIL
document row ``partition outline`` 169.722 um       ``FAIL outline``, ``FAIL outline_setting``, CHECK FAIL
document row ``utilization band`` 54% to 55%        ``FAIL utilization_band``, ``FAIL utilization``, CHECK FAIL
``PARTITION_WIDTH=169.722`` on the make line        ``FAIL outline_setting``, FLOORPLAN CHECK FAIL
document without the ``utilization band`` row       stops: 0 rows 'utilization band'
document row written "169.668 by 108.000 um"        stops: the row does not end with its value
document file missing                               stops: input is missing
floorplan stage with ``UTILIZATION_LOW=54``         stops at 52.95%, no database written
floorplan stage in a 172.800 um wide outline        stops at 51.99%, no database written
floorplan stage in a 169.700 um wide outline        stops: off the site width of 0.054 um
top floorplan with ``PARTITION_WIDTH=169.722``      stops: partition view is 169.668 x 108.000 um
top floorplan with ``TOP_DIE_HEIGHT=447.390``       stops: four partition rows need 447.600 um
top floorplan with ``TOP_DIE_WIDTH=419.310``        stops: spine of 79.974 um
document row ``top die`` 419.418 um wide            ``FAIL outline/die``, TOP FLOORPLAN TARGET FAIL
==================================================  ==========================================================

Not run or not checked
----------------------

The sign-off command was not run on this commit, so its die area goals were not read from it here. The outline is
the one that runs 018 and 019 signed off, and the layouts are byte for byte the same. The check reads the outline
rows of the document, not the arithmetic that derives them. The placement stage's own slack report (-5.8 ps before
the clock tree, as in the seed build) was not judged.
