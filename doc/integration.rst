.. =============================================================================
.. integration.rst : integration notes for MTWARA-ACL
.. =============================================================================

=============================
MTWARA-ACL integration notes
=============================

MTWARA-ACL is delivered as one hard block, ``mtwara_acl``, of 463.32 um by
404.46 um in ASAP7. It contains the top logic in a central strip and eight
placed copies of the hardened partition ``acl_partition``. All 324 signal
ports lie on the block's west edge. Signals are routed on M2 to M7 inside
the block, and M7 to M9 carry its power.

1 Clocks
========

The block takes one clock, ``clk``, at 1.125 GHz (888.8 ps). The control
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

Both resets are synchronous and active low, and each is registered once at
the strip's mouth. They may be asserted in any order and together. Their
minimum lengths are given below.

.. table:: Minimum reset lengths

   =================  =============  ================
   Reset              Timed against  Minimum low
   =================  =============  ================
   ``rst_n``          ``clk``        16 cycles
   ``s_axi_aresetn``  ``ctl_clk``    4 rising edges
   =================  =============  ================

After ``rst_n`` rises the tables clear for 264 cycles. Lookups return
misses meanwhile, and the AXI ready outputs stay low until the clear ends.

3 Port timing
=============

The port budgets below count from the mean clock arrival at the block's own
registers. The port registers all sit at the strip's mouth on the west
edge, within 44.4 ps of that mean for ``clk`` and 88.9 ps for ``ctl_clk``
(14.0 ps and 7.0 ps at SS in sign-off run 103).

.. table:: Port budgets of the block

   ==========================  ===========  =========================================
   Ports                       Clock        Budget outside the block
   ==========================  ===========  =========================================
   ``key_*``, ``ctl_clk_en``,  ``clk``      input delay 355 ps
   ``rst_n``, test ports
   ``res_*``, ``scan_out``     ``clk``      output delay 400 ps
   ``s_axi_*``                 ``ctl_clk``  input and output delay 980 ps
   every port, shift mode      both         3.0 ns each way
   ==========================  ===========  =========================================

Inputs are timed with a BUFx2 driver and outputs with a 5 fF load. The
minimum delay is 0 for every port.

Each partition port meets a register at the partition's pin edge. Inside the
block the partition's own constraints give the top 60% of the period
(533.3 ps) outside every partition port in both directions, and 3.0 ns in
shift mode, counted from the mean clock arrival at the partition's
registers.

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

The partition is 109.512 um by 182.25 um. The copies are placed in two rows
of four on a pitch of 117.936 um around the 39.96 um strip, as listed
below. The north row is mirrored about the x axis (MX), so that its pin
edge faces the strip as the south row's does and one pin order serves both.

.. table:: Partition copies

   ===========  =====  ===========  ======================
   Instance     Row    Orientation  Lower left corner (um)
   ===========  =====  ===========  ======================
   ``u_part0``  north  MX           0, 222.21
   ``u_part1``  north  MX           117.936, 222.21
   ``u_part2``  north  MX           235.872, 222.21
   ``u_part3``  north  MX           353.808, 222.21
   ``u_part4``  south  R0           0, 0
   ``u_part5``  south  R0           117.936, 0
   ``u_part6``  south  R0           235.872, 0
   ``u_part7``  south  R0           353.808, 0
   ===========  =====  ===========  ======================

The block's ports lie on its west edge within the strip, key bit 0
northmost, then the result and the control ports, on alternating M4 and M6
tracks. The partition's ports lie on its north edge on M5, in the order of
the interface specification, section 4.1, with ``clk`` at the middle of the
edge. ``make views`` writes both pin orders from the routed layouts
(``acl_partition.pins.txt`` and ``mtwara_acl.pins.txt``). Each line gives
the pin, its edge, its layer and the position of its centre, from the west
end of a north or south edge and from the north end of a west or east
edge, in the order along the edge.

5 Power
=======

The block's supply pins are its M9 straps (``VDD`` and ``VSS``), 1.6 um
wide on a 10 um pitch and running north to south over the whole die. The
partition's supply pins are its M6 straps, which the block joins from M7.
The block carries power on M7, M8 and M9.

Power enters through 16 um bump pads on a 40 um grid for each rail, 110
pads per rail. A pad is centred between two M9 straps of its rail, so it
covers two of them. The VSS grid lies 20 um north of the VDD grid and 15 um
east of it, the nearest place between two VSS straps. Sign-off feeds each
pad at three points on each strap under it: the pad's middle and 3 um
inside its north and south edges. ``make top-bumps``
(``scripts/gen_bump_sources.tcl``) writes these points from the block's
grid into ``signoff/mtwara_acl.bumps.toml``. The drop figures hold only
for pads at those positions.

The static drop limit of 3% per rail is shared out as 1.0% in the
partition and 2.0% in the block's own grid.

6 Partition timing model
========================

The partition's Liberty model is written for each corner (slow, typical and
fast) from the routed partition, with the port driver of its constraints
left out. Its clock tree path spans every register of the partition, which
puts it about 50 ps early against flat timing. The top therefore balances
each partition branch against the mean clock arrival at the partition's
pin registers, measured on the routed partition in a session per corner
(``make partition-insertion``) and written beside the model. The figures
below were measured on release 1.0's partition of run 78, the layout
signed off in run 79.

.. table:: Clock insertion at the partition's pin registers, run 78

   ========  ==============
   Corner    Insertion (ps)
   ========  ==============
   slow      277.9
   fast      153.2
   typical   not measured
   ========  ==============

The model's clock path does not carry these figures, so paths through the
partition's pins that are timed on the model are estimates, and the flat
timing of both levels is the reference for them.

7 Hand-off views
================

``make views`` writes the views of the base design to ``build/views/base``
and those of the late change to ``build/views/eco``, each with one folder
per level, as listed below, where NAME is ``acl_partition`` or
``mtwara_acl``. The top's views come from the layout that the block's
sign-off judges. After the late change the block keeps its layout,
netlist and extraction, and only its GDS takes the changed partition.

.. table:: Hand-off views per level

   ==================================  =========  ==============================================
   File                                Level      Content
   ==================================  =========  ==============================================
   ``NAME.gds``                        both       layout, the block's with the partitions in it
   ``NAME.v``                          both       routed netlist
   ``NAME.CORNER.spef``                both       parasitics for slow, typical and fast
   ``NAME.MODE.sdc``                   both       constraints for func and shift
   ``NAME.pins.txt``                   both       pin order from the layout (section 4)
   ``acl_partition.lef``               partition  abstract with the real obstructions
   ``acl_partition_CORNER.lib``        partition  timing model for slow, typical and fast
   ``acl_partition_CORNER.insertion``  partition  pin-register insertion in ps, slow and fast
   ==================================  =========  ==============================================

The ASAP7 platform has one RC rule set, so the three SPEF files of a level
hold the same extraction. The constraints count port budgets from the mean
clock arrival and read it through the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which must be present where they are read.

``make views`` fails unless the partition's pin order, its LEF outline and
its LEF pins are the same in base and ECO.

8 Estimates
===========

The SRAMs have typical-only timing views. At every corner the constraints
derate their delays by 10% each way and lengthen their setup and hold
checks by 10%. Every slack of the block and every figure of
the partition's timing model therefore rests on them and is an estimate.
The SRAM power is estimated as 6 mW per 256x128, 2 mW per 256x34 and 1.5 mW
per 64x64 SRAM, so the block's power (673.7 mW at the typical corner in
run 103) and the drop figures that follow from it are estimates too.
