.. =============================================================================
.. integration.rst : integration notes for MTWARA-ACL
.. =============================================================================

=============================
MTWARA-ACL integration notes
=============================

1 Clocks
========

The subsystem takes one clock, ``clk``, at 1.125 GHz (888.8 ps). The control
clock ``ctl_clk`` is made inside by the clock gate ``u_ctl_clock`` from
``clk`` and the port ``ctl_clk_en``, so it is not a port. The chip must drive
``ctl_clk_en`` high in the core cycle that ends at each rising edge of its
562.5 MHz control clock, and low in the others. The AXI4-Lite master must be
clocked by that control clock, whose rising edges then coincide with those
of ``ctl_clk``. ``ctl_clk_en`` goes straight to the gate's enable and has the
key ports' input budget of 355 ps.

In shift mode ``scan_en`` holds the gate open, and both clocks run at the
shift clock of 10 ns.

2 Resets
========

Both resets are synchronous and active low. ``rst_n`` is timed against
``clk`` and must stay low for at least 16 ``clk`` cycles. ``s_axi_aresetn``
is timed against ``ctl_clk`` and must stay low for at least four ``ctl_clk``
rising edges. They may be asserted in any order and together. After
``rst_n`` rises the tables clear for 256 cycles, during which lookups
return misses and the AXI ready outputs stay low.

3 Port timing
=============

The port budgets below count from the mean clock arrival at the port
registers, which all sit at the strip's mouth on the west edge.

.. table:: Port budgets

   ==========================  ========  =========================================
   Ports                       Clock     Budget outside the subsystem
   ==========================  ========  =========================================
   ``key_*``, ``ctl_clk_en``,  ``clk``   input delay 355 ps
   ``rst_n``, test ports
   ``res_*``                   ``clk``   output delay 400 ps
   ``s_axi_*``                 ctl_clk   input and output delay 980 ps
   every port, shift mode      ``clk``   3.0 ns each way
   ==========================  ========  =========================================

Inputs are timed with a BUFx2 driver and outputs with a 5 fF load.

4 Floorplan and pins
====================

The partition's columns run from west to east as listed below, in the
partition's own frame with the pin edge at the north.

.. table:: Partition columns

   ======  ==========  =====================================================
   Column  Width (um)  Contents
   ======  ==========  =====================================================
   A       16.72       value SRAMs of ways 0 (north) and 1 (south), MY, pins
                       east
   L       18.00       read registers, SEC-DED and compare of ways 0 and 1
   B       8.93        meta SRAMs of ways 0 and 1, R0, pins west
   spine   22.212      pin registers, mask, hashes, Bloom SRAM, way select,
                       insert engine, readback
   C       8.93        meta SRAMs of ways 2 and 3, MY, pins east
   R       18.00       read registers, SEC-DED and compare of ways 2 and 3
   D       16.72       value SRAMs of ways 2 (north) and 3 (south), R0, pins
                       west
   ======  ==========  =====================================================

The partition is 109.512 um by 182.25 um. The top places the south row
(``u_part4`` to ``u_part7``) R0 at y 0 and the north row (``u_part0`` to
``u_part3``) MX above the 39.96 um strip, on a pitch of 117.936 um, in a die
of 463.32 um by 404.46 um.

The pin orders are in ``pins/``, one file per level. The subsystem's ports
lie on its west edge, key bit 0 northmost, then the result and the control
ports. The partition's ports lie on its north edge in the order of the
interface specification, section 4.1.

5 Power
=======

The partition's power pins are its M6 straps (``VDD`` and ``VSS``). The top
carries power on M7, M8 and M9 and joins the partitions' M6 straps from M7.
Power enters through 16 um bump pads on a 40 um grid for each rail.

Each rail has its own 40 um grid of 110 bump pads. A pad is centred
between two M9 straps of its rail, so it covers two of them. The VSS grid
lies 20 um north of the VDD grid and 15 um east of it, the nearest place
between two VSS straps. Sign-off feeds each pad at three points on each
strap under it: the pad's middle and 3 um inside its north and south
edges. ``make top-bumps`` writes these points from the top's grid into
``signoff/mtwara_acl.bumps.toml``.
