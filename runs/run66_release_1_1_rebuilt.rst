.. =============================================================================
.. run66_release_1_1_rebuilt.rst : release 1.1 made again at 6f3cd85
.. =============================================================================

==================================================================
Runs 66 to 75: release 1.1 made again, with the final floorplan parts
==================================================================

Release 1.1 had been made at commit 6f0802e (run 56). Two later commits
changed what ``make signoff-1200`` and ``make signoff`` run: the
floorplan part of both now judges the top's signed-off slew layout
(3bac500), and ``make signoff-1200`` also runs the grade's floorplan
failing case, which must fail on the turned SRAM against release 1.0's
origins (6f3cd85). Neither had run inside a whole make, so the release
was built again from a clean clone of commit 6f3cd85 with an empty build
folder, beside the locked limits (run 66). Release 1.1 is made from it.

.. table:: Stages of run 66 and run 71, timed from the stamps and the logs

   ===================================  =======  ===========  =====================
   Stage                                Threads  Time         Result
   ===================================  =======  ===========  =====================
   Grade partition, synthesis to views  6        30 min       0 violations
   Grade top, synthesis to final        10       85 min       0 violations
   Grade top, footprint round           12       5 min        no wire changed
   Grade top, slew round                8        44 min       0 violations
   1.0 partition, synthesis to views    11       23 min       0 violations
   1.0 top, synthesis to slew round     11       108 min      0 violations
   Late change's partition (by hand)    4        35 min       0 violations
   Grade sign-off and checks            7 to 14  69 min       every part PASS
   ``make signoff`` (run 71)            4 to 14  87 min       base PASS, change OPEN
   ===================================  =======  ===========  =====================

``make signoff-1200`` ran 233 minutes without a restart and exited
without an error. The late change's partition was built beside it for
35 minutes, by the command that ``make signoff`` runs for it, and
``make signoff`` ran beside it for 88 minutes once release 1.0's slew
round was done, so up to 25 threads shared the 15 cores and the stage
times are longer than the flow alone needs.

Layouts
-------

Both releases' layouts are those of run 56 again. The grade partition's
routed database, netlist and DEF are equal byte for byte to run 56's,
and so is the slew round's database of the grade's top. Release 1.0's
partition netlist and DEF, its top's slew-round DEF and the late
change's netlist and DEF are equal to run 39's. The routers went through
the same violation counts as in run 56:

.. code-block:: text

   grade top  12263 1984 1328 41 25 21 6 4 2 2 2 0
   1.0 top    12461 1941 1314 38 5 5 0

Sign-off
--------

The grade's four runs (67 and 68 as built, 69 and 70 with the release
bars) and release 1.0's four runs of ``make signoff`` (run 71: 72 and 74
with the release bars, 73 and 75 on the late change) ended as follows:

.. code-block:: text

   SIGNOFF PASS acl_partition_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mtwara_acl_1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS acl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN acl_partition_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mtwara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN mtwara_acl_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

The two grade lines stand for both of their runs. Every figure that the
eight runs print equals that of the same configuration in run 56 or 61,
but the RTL simulation time. Run 73 is the sign-off command at version
1.6d on the late change again, and its equiv leaves the same 50 of 3,949
registers undecided, so the tool row in ``signoff/pending`` stands.

Project checks
--------------

Every part of the grade passed:

.. code-block:: text

   signoff-acl_partition_1200 PASS
   signoff-mtwara_acl_1200  PASS
   signoff-acl_partition_1200.release PASS
   scan-shift               PASS
   bench-icarus             PASS
   floorplan-final          PASS
   floorplan-bad            PASS
   flat-timing              PASS
   ir-sum                   PASS
   clock-report             PASS
   views-check              PASS
   signoff-mtwara_acl_1200.release PASS

The floorplan part judged the signed-off layouts, with every rule
passing and the SRAMs and partitions at release 1.0's origins:

.. code-block:: text

   PASS  acl_partition  slvt_share             10.5% of 24088 logic cells are SLVT, limit 32%
   PASS  mtwara_acl     slvt_share             7.2% of 25093 logic cells are SLVT, limit 32%

The failing case failed on the turned SRAM against release 1.0's
origin, as it must:

.. code-block:: text

   FAIL  acl_partition  macro_reference        u_way0.u_value_ram.u_macro at 16720 98208 R0, reference 16720 98208 MY

The other checks gave run 56's figures: flat setup +2.0 ps at SS inside
the top, the drop sums 2.049% (VDD) and 2.107% (VSS) against 3.0%, and
the partition pin registers 9.0 to 18.4 ps off the top's mean against
41.7 ps. In run 71 every part of release 1.0 passed but the late
change's two sign-off runs, and its floorplan part judged the top's
signed-off layout (7.5% SLVT of 25,280 cells), so make exited with an
error, as it must while the late change is open.

Other checks
------------

``make checks-bad`` ran in the clone after run 66, and each of its eight
cases failed as it must. ``make check`` ran on a clean clone of the same
commit with an empty ``HOME`` beside run 66's first stages, at a lower
priority, and passed in 7.0 minutes. ``make views`` and
``make views-1200`` then wrote the hand-off views of both releases in the
clone from its stamps, and the views check of release 1.0 passed again
(262 pins in the same order in base and changed partition, 264 LEF pins
with the same shapes).
