.. =============================================================================
.. run39_uninterrupted_signoff.rst : one make signoff from a clean checkout
.. =============================================================================

=========================================================
Runs 39 to 45: one make signoff from a clean checkout
=========================================================

``make signoff`` was run once, without a restart, on a clean clone of
commit 60ad07e with an empty build folder (run 39). The clone lay beside
the locked limits, so the lock check compared them in every sign-off run.
Since that commit the target builds the routed partition first and then
the top's rounds (11 threads) and the late change (4 threads) side by
side in one make, so no second make is started by hand as in run 33. The
base configurations are judged with the release bars (``--release``).
The whole run took 272 minutes and ended with every part passing but the
two changed-design verdicts, which are OPEN, so make exits with an error
as it must.

.. table:: Stages of run 39, timed from the stamps and the logs

   ================================  =======  =======  ===================
   Stage                             Threads  Time     Result
   ================================  =======  =======  ===================
   Partition, synthesis to final     11       28 min   0 violations
   Late change, synthesis to views   4        53 min   0 violations
   Top, synthesis to final           11       84 min   0 violations
   Top, footprint round              11       7 min    no wire changed
   Top, slew round                   11       49 min   0 violations
   Top on the changed partition      11       1 min    GDS merged
   Sign-off, partitions              7 + 7    12 min   PASS and OPEN
   Sign-off, tops                    7 + 7    41 min   PASS and OPEN
   Project checks                    3        49 min   all pass
   ================================  =======  =======  ===================

The late change ran beside the top's synthesis and route, so the flow
took 170 minutes against 222 minutes of stages in line.

Every layout is the one of run 33 again. The top's detailed route went
through the same violation counts (12,461 after the first pass, then
1,941, 1,314, 38, 5 and 0), its slew round ended with the figures of run
26, and the late change added the same 145 cells, routed the same 198
nets and needed the same keep-outs:

.. code-block:: text

   top    | value                  before   repaired      final
   top    | setup_slow                2.1        2.1        1.5
   top    | hold_fast                 6.1        6.1        6.1
   top    | slew_violations             4          0          0
   top    | rewired_nets                -          -         10
   change | [INFO FLW-0632] pass 2: 21 markers pair a rerouted net with a held one
   change | [INFO FLW-0632] pass 3: 9 markers pair a rerouted net with a held one
   change | [INFO FLW-0632] pass 4: 4 markers pair a rerouted net with a held one
   change | [INFO FLW-0632] pass 5: 0 markers pair a rerouted net with a held one
   change | routed                       18.6 27.6 184.7 5.1

Sign-off
--------

The four configurations were judged in two pairs, each run on 7 cores:

.. code-block:: text

   SIGNOFF PASS acl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN acl_partition_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mtwara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN mtwara_acl_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

The base partition (run 40) and the base top (run 42, ``-D
variant=slew``) pass with the release bars, and their figures are those
of runs 20 and 27: setup +23.5 ps and +1.5 ps at SS, hold +5.1 ps and
+6.1 ps at FF, 82.0 mW and 671.5 mW at TT. The changed partition (run 41)
is open on equiv alone, which leaves the same 50 of 3,949 hash and
SEC-DED registers undecided as run 34, so the tool row stands. The top on
the changed partition (run 43) is open on its levels item alone, which
follows that row. The lock and record checks now pass in all four runs.

The three worst paths are those of runs 33 and 36, read from the
sign-off reports of this run:

.. code-block:: text

   acl_partition, setup, func, SS
   up_op_p0[3] -> row_east_p1[7]    +23.5 ps
   up_op_p0[3] -> row_west_p1[3]    +31.8 ps
   up_op_p0[3] -> h2_p1[8]          +35.3 ps
   acl_partition, hold, func, FF
   word_p1[14] -> u_way0.u_meta_ram      +5.1 ps
   key_p1[94]  -> u_way2.u_value_ram     +6.2 ps
   row_west_p1[1] -> u_way0.u_value_ram  +6.8 ps
   acl_partition_eco, setup, func, SS
   u_way0.hit -> rs_priority[2]     +18.6 ps
   u_way0.hit -> rs_priority[1]     +25.4 ps
   u_way0.hit -> rs_action[7]       +33.8 ps
   acl_partition_eco, hold, func, FF
   word_p1[14] -> u_way0.u_meta_ram      +5.1 ps
   key_p1[94]  -> u_way2.u_value_ram     +5.7 ps
   row_west_p1[1] -> u_way0.u_value_ram  +7.0 ps
   mtwara_acl and mtwara_acl_eco, setup, func, SS
   u_ingress.valid -> column[3].u_distribution.kb_data[71]   +1.5 ps
   u_ingress.valid -> column[3].u_distribution.kb_data[76]   +3.1 ps
   u_ingress.valid -> column[3].u_distribution.kb_data[100] +13.8 ps
   mtwara_acl and mtwara_acl_eco, hold, func, FF
   u_merge.column_source_code[25] -> u_merge.source_code[8]  +6.1 ps
   u_merge.source_code[48] -> u_overflow.result_code[3]      +7.5 ps
   u_merge.column_priority[39] -> u_merge.east_rank[6]       +8.5 ps

Project checks
--------------

Every project check that ``make signoff`` runs passed, on the base and on
the changed design, with the figures of run 33:

.. code-block:: text

   scan-shift               PASS
   bench-icarus             PASS
   floorplan-final          PASS
   flat-timing              PASS
   ir-sum                   PASS
   clock-report             PASS
   scan-shift-eco           PASS
   bench-icarus-eco         PASS
   eco-cones                PASS
   flat-timing-eco          PASS
   ir-sum-eco               PASS
   clock-report-eco         PASS
   views-check              PASS

.. table:: Project checks of run 39

   =======================================  ======================  ======================
   Check                                    Base                    Late change
   =======================================  ======================  ======================
   Flat timing, setup through boundaries    +36.5 ps at SS          +35.8 ps at SS
   Flat timing, hold through boundaries     +6.8 ps at FF           +7.4 ps at FF
   Flat timing, hold inside the copies      +5.1 ps                 +5.1 ps
   Flat timing, hold from input ports       +12.0 ps at FF          +12.0 ps at FF
   Drop sum VDD and VSS (3.0%)              1.94% and 2.02%         1.94% and 2.02%
   Pin registers off the top's mean (44.4)  13.4 to 25.8 ps at SS   14.0 to 25.7 ps at SS
   Scan shift, 20 chains                    pass                    pass
   Four-state run                           pass                    pass (patched RTL)
   Floorplan rules on the routed layouts    pass                    not run
   Cone proof of the undecided registers    n/a                     50 proved
   =======================================  ======================  ======================

The floorplan rules are not run on the changed layouts, whose outline,
pins and SRAM placement the frozen check keeps equal to the base's.

Release runs of the changed design (runs 44 and 45)
---------------------------------------------------

After run 39, ``signoff run --release`` was run on the two changed
configurations at the same commit, side by side on 7 cores each, with
folders of their own. A release admits no open item, so both fail on
the items that the normal runs list as open:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 679 s
         error registers: 50 of 3949 registers' next states are undecided:
         bloom_row_p1[0], ... and 45 more [open: tool: ...]
   SIGNOFF FAIL acl_partition_eco (not signed off): 29 passed; failed: equiv;
   not applicable: antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
         fail acl_partition: build/signoff/acl_partition_eco/report.json says
         OPEN [open: listed at the block's level]
   SIGNOFF FAIL mtwara_acl_eco (not signed off): 30 passed; failed: levels;
   not applicable: antenna, rebuilt, faults

Every other check of both runs passes, so the changed design misses
release 1.0 on the tool row alone. The partition's release run took 12
minutes and the top's 44.
