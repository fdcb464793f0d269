.. =============================================================================
.. run07_sram_pin_access.rst : partition detailed route stopped at SRAM pins
.. =============================================================================

================================================
Run 7: SRAM pins off the M4 tracks stop routing
================================================

The first partition run with scan chains and a clock tree reached detailed
routing with no global-route overflow and +21.8 ps of setup slack at SS. The
router then stopped in its first iteration:

.. code-block:: text

   Failed to find a path between pin u_way0.u_value_ram.u_macro/wd_in[0] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_way0.read_value\[102\] in worker
                    of routeBox ( 15960 127680 ) ( 19950 131670 ).
   Error: detail_route.tcl, 54 DRT-0255

All eleven failures lay in one column of route boxes beside the pin edge of
the way 0 value SRAM (x = 16.0 to 20.0 um, y = 95 to 180 um). The way 1 SRAM
has the same orientation and routed cleanly. The difference was the
vertical position. The SRAM pins are M4 bars 24 nm high, and the M4 tracks
run at y = 12 nm + k x 48 nm. A way 1 SRAM at y = 0 has its pins on tracks,
while the near SRAMs at y = 98.25 um had theirs 42 nm off, so the router
found no access point on some of them.

A first retry moved the M5 straps of the partition grid from an offset of
0.3 um to 1.5 um, because one strap ran 76 nm from the same pin edge. It
failed in the same eleven places, so the straps were not the cause. The
offset was kept, since it clears the via sites beside every SRAM pin edge.

The SRAM placement script now moves each SRAM down by less than one track
pitch until its first M4 pin lies on a track. The near ways, their meta
SRAMs and the Bloom SRAM moved down by 42 nm, as shown below.

.. table:: SRAM origins before and after

   ===========================  ================  ================
   SRAM                         Before (um)       After (um)
   ===========================  ================  ================
   way 0 and 2 value and meta   y = 98.250        y = 98.208
   Bloom                        y = 140.250       y = 140.208
   way 1 and 3 value and meta   y = 0             y = 0
   ===========================  ================  ================

The same rule holds at the top, where the partition pins are M5 bars. The
partition pitch was 117.558 um, which put the pins of columns 1 to 3 off
the M5 tracks by 6, 12 and 18 nm. The channels were widened from 8.046 um
to 8.424 um, so that the pitch (117.936 um) is a multiple of both the site
and the M5 track pitch.
