.. =============================================================================
.. run56_release_1_1.rst : release 1.1 from one make signoff-1200
.. =============================================================================

=================================================================
Runs 55 to 65: release 1.1, and release 1.0 rebuilt beside it
=================================================================

``make signoff-1200`` was run once, without a restart, on a clean clone of
commit 6f0802e with an empty build folder (run 56). The clone lay beside
the locked limits, so the lock check compared them in every sign-off run.
The target built the grade's partition and top, each stage on the thread
count of the run whose layout it repeats, and release 1.0's partition and
top beside them on 11 threads, as ``make signoff`` builds them. It then
judged both grade configurations, first as built and then with the
release bars, and ran the project's checks on the grade beside the top's
release run. The whole run took 267 minutes and ended with every part
passing, so make exited without an error. Release 1.1 is made from its
layouts at commit 6f0802e.

A first attempt on commit 08c5abe stopped after 37 minutes in its 1.0
branch: the partition's views copied the pin insertion files before the
step that writes them had run. The views targets of both releases now
depend on that step (commit becfc30), and the build was started again
from an empty folder.

.. table:: Stages of run 56, timed from the stamps and the logs

   ===================================  =======  ===========  =====================
   Stage                                Threads  Time         Result
   ===================================  =======  ===========  =====================
   Grade partition, synthesis to final  6        44 min       0 violations
   Grade partition views                1        4 min        one corner a session
   Grade top, synthesis to final        10       100 min      0 violations
   Grade top, footprint round           12       4 min        no wire changed
   Grade top, slew round                8        61 min       0 violations
   1.0 partition, synthesis to views    11       33 min       0 violations
   1.0 top, synthesis to slew round     11       134 min      0 violations
   Grade sign-off, partition            7        11 min       SIGNOFF PASS
   Grade sign-off, top and partition    7 + 7    27 min       SIGNOFF PASS twice
   Grade top release and checks         7 + 3    24 min       SIGNOFF PASS, checks pass
   ===================================  =======  ===========  =====================

Both branches held up to 21 threads on 15 cores while they routed, and
the late change's build below added 4 more for an hour, so the times are
longer than those of runs 48 and 51.

The grade's layouts are those of runs 48 and 53 again. The partition's
routed database and netlist are equal byte for byte to run 48's, and its
parasitics differ only in the date line. The top's detailed route went
through the same violation counts as run 51 (12,263 after the first pass,
then 1,984, 1,328, 41, 25, 21, 6, 4, 2, 2, 2 and 0; run 51's record gives
the router's progress lines of the same passes, 8,605, 1,611 and 1,140),
and its rounds ended with run 51's and run 53's figures, the slew round's
database equal byte for byte to run 53's:

.. code-block:: text

   grade | value                  before   repaired      final
   grade | setup_slow              -21.1        4.1        4.1
   grade | hold_fast                 8.8        8.8        8.8
   grade | slew_violations             8          8          8
   grade | value                  before   repaired      final
   grade | setup_slow                4.1        4.1        2.0
   grade | hold_fast                 8.8        8.8        8.7
   grade | slew_violations             8          0          0
   grade | rewired_nets                -          -         16

Release 1.0's branch repeated run 39's layouts as well. The top's route
went through 12,461, 1,941, 1,314, 38, 5 and 5 violations to none, as in
run 39, and its slew round ended at +1.5 ps setup at SS and +6.1 ps hold
at FF. The routed top is equal byte for byte to run 39's, and the
partition's DEF, netlist and parasitics are equal to run 39's.

Sign-off of the grade (runs 57 to 60)
-------------------------------------

The partition was judged first (run 57), then the top on it (run 58)
beside the partition with the release bars (run 59), and last the top
with the release bars (run 60) beside the project's checks:

.. code-block:: text

   SIGNOFF PASS acl_partition_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mtwara_acl_1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS acl_partition_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mtwara_acl_1200: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the four reports equals that of runs 49, 53, 50 and 54
on the same configurations, except the RTL simulation time, so the record
check passes without a new record. The three worst paths at each level
are those of runs 48 and 53:

.. code-block:: text

   acl_partition_1200, setup, func, SS
   u_engine.state[1] -> h2_p1[9]                               +21.1 ps  depth 14
   u_engine.state[1] -> bloom_row_p1[4]                        +21.8 ps  depth 14
   clearing -> row_east_p1[2]                                  +25.3 ps  depth 14
   acl_partition_1200, hold, func, FF
   word_p1[3] -> u_way3.u_meta_ram                             +10.9 ps
   word_p1[19] -> u_way2.u_meta_ram                            +11.4 ps
   key_p1[93] -> u_way2.u_value_ram                            +11.4 ps
   mtwara_acl_1200, setup, func, SS
   u_overflow.probe_key[108] -> u_overflow.match[0]            +2.0 ps   depth 9
   u_ingress.select_key -> column[3].u_distribution.kb_data[116]  +6.4 ps  depth 8
   u_overflow.probe_key[53] -> u_overflow.match[10]            +8.4 ps   depth 10
   mtwara_acl_1200, hold, func, FF
   u_overflow.entry[9].zeros[36] -> u_overflow.entry[8].ones[123]  +8.7 ps
   u_merge.capture_code[50] -> column[3].u_distribution.kb_data[1]  +9.0 ps
   u_overflow.entry[10].ones[9] -> u_overflow.entry[3].zeros[16]   +10.0 ps

The grade's levels against release 1.0's, from the sign-off reports of
runs 57, 58, 62 and 64 and the floorplan rules on the signed-off layouts,
are given below. Power rests on the estimated SRAM power of each period
and on typical-only SRAM views, so both power rows are estimates.

.. table:: The grade against release 1.0

   ==============================  ==================  ==================
   Figure                          Grade (833.3 ps)    1.0 (888.8 ps)
   ==============================  ==================  ==================
   Partition setup at SS           +21.1 ps            +23.5 ps
   Partition hold at FF            +10.9 ps            +5.1 ps
   Partition placed cells          24,088              22,654
   Partition SLVT share            10.5%               11.2%
   Partition power at TT           87.7 mW             82.0 mW
   Partition drop, VDD and VSS     0.63% and 0.67%     0.61% and 0.59%
   Top setup at SS                 +2.0 ps             +1.5 ps
   Top hold at FF                  +8.7 ps             +6.1 ps
   Top placed cells                25,093              25,280
   Top SLVT share                  7.2%                7.5%
   Top power at TT                 718.4 mW            671.5 mW
   Top drop, VDD and VSS           1.42% and 1.44%     1.33% and 1.44%
   ==============================  ==================  ==================

Project checks of the grade
---------------------------

Every part of the target passed, with the figures of the checks made by
hand on runs 49 and 53:

.. code-block:: text

   signoff-acl_partition_1200 PASS
   signoff-mtwara_acl_1200  PASS
   signoff-acl_partition_1200.release PASS
   scan-shift               PASS
   bench-icarus             PASS
   floorplan-final          PASS
   flat-timing              PASS
   ir-sum                   PASS
   clock-report             PASS
   views-check              PASS
   signoff-mtwara_acl_1200.release PASS

.. table:: Project checks of run 56

   =======================================  ==========================================
   Check                                    Result
   =======================================  ==========================================
   Flat timing, setup at SS                 +2.0 ps inside the top, +17.3 ps through the pins (reset into u_part3)
   Flat timing, hold at FF                  +8.7 ps inside the top, +10.9 ps inside each copy, +12.0 ps through the pins
   Flat minus alone, hold inside a copy     0.0 ps
   Drop sum VDD and VSS (3.0%)              2.05% and 2.11%
   Pin registers off the top's mean (41.7)  9.0 to 18.4 ps at SS
   Scan shift                               20 chains
   Four-state run on the grade's RTL        first result at cycle 28, 342 results
   Floorplan rules, both routed levels      pass, SRAMs and partitions at release 1.0's origins
   Partition views against release 1.0's    262 pins in the same order, 264 LEF pins with the same shapes
   =======================================  ==========================================

The floorplan part read the top's routed database before its footprint
and slew rounds (the base variant, 7.1% SLVT of 25,089 cells), not the
layout that sign-off judged. The rules were then run by hand on the
signed-off layouts of both releases' tops in the same build, and passed
(7.2% SLVT of 25,093 cells in the grade, 7.5% of 25,280 in release 1.0).
The floorplan parts of ``make signoff`` and ``make signoff-1200`` read the
signed-off variant since commit 3bac500.

Release 1.0 again (runs 61 to 65)
---------------------------------

The late change's partition was built in the same clone once release
1.0's partition was routed, by the command that ``make signoff`` runs
for it (``make eco-partition-views eco_base_stage= NUM_CORES=4``, 61
minutes), because the grade's make does not build it. When release
1.0's slew round was done, ``make signoff`` was started in the clone
(run 61, 78 minutes). It found the inputs of every stage unchanged, built
only the top on the changed partition, and judged the four
configurations of release 1.0 (runs 62 to 65) beside the grade's
sign-off:

.. code-block:: text

   SIGNOFF PASS acl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN acl_partition_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mtwara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN mtwara_acl_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

Every figure of the four reports equals run 39's (runs 40 to 43) except
the RTL simulation time. The base configurations pass with the release
bars, the changed partition is open on the same 50 undecided registers,
and every project check passed, so make ended with an error on the two
open verdicts alone, as in run 39.

The late change's equiv item (run 55)
-------------------------------------

Before the rebuild, the sign-off command at version 1.6d judged the
equiv group alone on run 39's changed partition. It left the same 50 of
3,949 registers undecided as runs 34 and 41 (429 s), so the tool row in
``signoff/pending`` stands.

Failing cases and what was not checked
--------------------------------------

After both makes, ``make checks-bad`` ran in the same clone, and each of
the project's checks failed on its bad input as it must:

.. code-block:: text

   floorplan_slvt_bad       PASS (failed as it must: FAIL.*slvt_share)
   ir_sum_bad               PASS (failed as it must: VDD: 3.19% over 3.0%)
   flat_timing_bad          PASS (failed as it must: drivers lack parasitics)
   flat_reference_bad       PASS (failed as it must: port delays of clk have 0 reference pins)
   clock_report_bad         PASS (failed as it must: clock-tree pins over)
   views_bad                PASS (failed as it must: pin order differs)
   eco_mutants_bad          PASS (failed as it must: mutants caught. 1 survived)
   cones_bad                PASS (failed as it must: DIFFERS *parity_q)

The grade's own failing cases were not run in this clone:
``grade-designs-check-bad`` is part of ``make check``, and
``grade-floorplan-check-bad`` was run by hand afterwards on the grade's
placed partition against release 1.0's layouts of this run, and failed
on the turned SRAM, the keep-outs and the swapped pins as it must. No record was written (``runs/signoff.csv``), since no figure
moved.
