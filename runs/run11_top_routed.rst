.. =============================================================================
.. run11_top_routed.rst : first routed top
.. =============================================================================

==========================
Run 11: first routed top
==========================

The top was built from commit 2358936 on the views of the run 8 partition
(``make -o partition-abstract top-final``, 8 threads). The second partition
pass (run 10) finished while the top was being routed, so the top still
carries the run 8 partition. The figures below are the flow's, at SS for
setup and FF for hold, with both corners in one session.

.. table:: Run 11 by stage

   ===================  ==========  ==========  ==========================================
   Stage                Setup (ps)  Hold (ps)   Note
   ===================  ==========  ==========  ==========================================
   placement            +137.3      -23.4       ideal clocks; 19,294 cells, SLVT 8.2%
   clock tree           +62.2       +8.8        registers 531 to 557 ps, partition pins
                                                310 to 318 ps at SS
   global route         +13.2       n/a         overflow 0; 401 hold buffers in repair
   final                +13.2       -2.9        TNS -5.2 ps, u_merge source codes
   ===================  ==========  ==========  ==========================================

Detailed routing took 2 hours 13 minutes beside other runs and went from
10,797 violations after the first iteration to one after the 64th. Most of
the early ones were shorts between the west-edge ports and VSS:

.. code-block:: text

   violation type: Short
        srcs: net:key_data[118] net:VSS
        bbox = (0.2480, 207.3600) - (0.3520, 207.3720) on Layer M4
   violation type: Short
        srcs: net:s_axi_awaddr[9] net:VSS
        bbox = (0.2640, 200.4480) - (0.2990, 200.4570) on Layer M6

The top's strip grid puts an M5 strap at x = 0.3 um, whose M2 to M5 via
stacks land M4 pads on the ports' M4 tracks, and it runs M6 straps across
the west edge where every second port is an M6 bar. The router worked
round most of them. The next top pass moves the first M5 strap away from
the edge and keeps the strip's M6 straps clear of the port band.

After routing, the partition clock pins spread from 284.6 ps (column 3) to
328.4 ps (column 1) at SS, against 310 to 318 ps after the tree, because
the trunk was rerouted around the strip's logic. The top's registers
spread from 507.3 to 570.4 ps. The flow's final report also read a static
drop of 1.23% on VDD at SS with its own feed, which is not the sign-off
figure.

The top's logic sits in the west half of the strip (``mtwara_acl_routed.png``),
beside the ports and the overflow array. The east half holds only the
distribution and capture registers of columns 2 and 3.

The sign-off run on this layout was started at the end of the session.
What it reported is in the README and in the pending list.
