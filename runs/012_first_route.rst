First partition route
=====================

Run 012 is the first detailed route of ``dm_partition`` (``make partition-route``). It failed twice on the
floorplan before it routed clean.

Bank pins off the M4 tracks
---------------------------

The router found no access point for any pin of the four count banks:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_banks.u_bank0.u_ram/rd_out[0] (fakeram_256x128). 1068 pins have none
   ... 1068 pins of blocks lie on no track of their layer

The SRAM pins are 24 nm wide M4 shapes, and M4 tracks run every 48 nm from an offset of 12 nm. The banks stood
at y = 11.880 um, a multiple of the row height, which left every pin centre 12 nm off a track.

Class map pins on the track edge
--------------------------------

With the banks moved, the route ran but ended with 7,431 violations, nearly all at the west edge of the class
map (x = 13.1 to 13.6 um), where 521 M4 pins had to be entered off the track grid:

.. code-block:: text

   Violations left: 2828 Lef58EolKeepOut on M5, 932 Short on M5, 766 Cut Spacing on V5,
   618 Lef58EolKeepOut on M6, 525 Cut Spacing on V4, 521 RightWayOnGridOnly on M4, ...

The class map stood at y = 61.020 um, so its pin centres also missed the tracks.

Fix
---

The floorplan now snaps every macro to a grid of 8 rows (2.16 um), which is also 45 M4 tracks, so that the
macros stay on the row grid and every M4 pin centre lies on a track. The banks moved to y = 10.800 um and the
class map to y = 60.480 um. The class table at y = 0 was already on the grid.

=======================================  ==============  ==============
Figure                                   Before          After
=======================================  ==============  ==============
Bank pins without access                 1,068           0
Router violations at the end             7,431           0
Detailed wire length                     126,126 um      126,737 um
=======================================  ==============  ==============

Note that the first pass of the router in the clean run began with 1,158 violations, all gone by its fifth
pass, and that the global route ended without overflow.
