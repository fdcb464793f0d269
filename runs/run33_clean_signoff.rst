.. =============================================================================
.. run33_clean_signoff.rst : make signoff from a clean checkout
.. =============================================================================

==========================================================
Runs 33 to 35: make signoff from a clean checkout
==========================================================

``make signoff`` was started on a clean clone of commit 36a370d with an
empty build folder (run 33). The partition's flow ran on 8 threads up to
placement and on 11 from the clock tree on, the top's flow on 11, and
the late change, which needs only the routed partition, in a make of its
own on 4 threads beside the top. The checkout was pulled to commit
4d03e98 before the step that merges the changed partition into the top,
and ``make signoff`` was started again there. No stage input had
changed, so every finished stage kept its stamp. The changes up to that
commit are in the makefiles (the four sign-off runs as two pairs side by
side, the views check as a part of the run, the merge step's log
folder), the pending file and the documents. For run 38 the checkout was
pulled to 3120e28, whose new script reran only the top's late change
stage.

.. table:: Stages of run 33

   ==============================  ===========  =======  ===================
   Stage                           Threads      Time     Result
   ==============================  ===========  =======  ===================
   Partition, synthesis to route   8, then 11   28 min   0 violations
   Late change, route and polish   4            47 min   0 violations
   Top, synthesis to route         11           70 min   0 violations
   Top, footprint round            11           10 min   no wire changed
   Top, slew round                 11           40 min   0 violations
   ==============================  ===========  =======  ===================

The step that merges the changed partition's GDS into the top
(``make top-late-change``) then stopped, because the flow writes the
step's log into a folder of the variant that only the full flow makes.
The stage now makes that folder (commit 4d03e98), and ``make
top-late-change`` on the pulled checkout ran only that step, with every
other stage kept by its stamp.

The partition is the layout of run 16 again. Its sign-off run (run 35,
``signoff run signoff/acl_partition.toml -j 4``, 13 minutes) ended
SIGNOFF PASS with the figures of run 20: setup +23.5 ps at SS, hold
+5.1 ps at FF, 20,219 synthesized cells, 82.0 mW at TT. The top's
detailed route went through the same violation counts as run 22 (12,461
after the first pass, then 1,941, 1,314, 38, 5 and 0), and its footprint
and slew rounds ended with the figures of runs 22 and 26:

.. code-block:: text

   value                  before   repaired      final     (slew round)
   setup_slow                2.1        2.1        1.5
   hold_fast                 6.1        6.1        6.1
   slew_violations             4          0          0
   route_violations            -          -          0
   rewired_nets                -          -         10

Late change in one go
---------------------

Run 28 was the route stage at commit 4969204 with the polish stage at
6fa706f, rerun after a fix to the marker reader. Run 33 builds the
change from the fixed scripts in one ``make eco-partition-polish``. The
new cells land where they did in run 28 (177 held nets over them before
the move, 28 after), the resizer resizes the same start cell, and every
pass routes the same 198 nets. Because the reader now finds the
register nets under their escaped names from the first check on, the
passes see more pairs early and fewer late:

.. code-block:: text

   [INFO FLW-0632] pass 2: 21 markers pair a rerouted net with a held one
   [INFO FLW-0632] pass 3: 9 markers pair a rerouted net with a held one
   [INFO FLW-0632] pass 4: 4 markers pair a rerouted net with a held one
   (polish stage)
   [INFO FLW-0632] pass 5: 0 markers pair a rerouted net with a held one

.. table:: Late change, run 28 against run 33 (flow figures on a fresh extraction)

   ===============================  ============  ============
   Item                             Run 28        Run 33
   ===============================  ============  ============
   Held nets over new cells         28            28
   Unchanged nets rerouted          10            10
   Nets rerouted (goal 200)         198           198
   Router markers left              0             0
   Pairs found by the check         0             0
   Routing passes                   7             5
   Setup, SS                        +18.4 ps      +18.6 ps
   Hold, FF                         +5.1 ps       +5.1 ps
   Cells added and removed          145 and 1     145 and 1
   Start cells resized or moved     1 and 0       1 and 0
   ===============================  ============  ============

The SRAM read and compare paths of each way, timed at SS on each layout's
own extraction by ``make eco-partition-paths``, are given below. The
change gates each way's hit with its uncorrectable flag ahead of the
priority select, so only the select path loses margin. The read and
compare paths are within 1 ps of the base.

.. table:: SRAM-to-compare slack per way at SS, base against run 33

   ====  =====  ==========  ==========  ========  ========  ========  ========
   Way   Place  Value read  Meta read   Compare   Compare   Select    Select
                (both)      (both)      base      ECO       base      ECO
   ====  =====  ==========  ==========  ========  ========  ========  ========
   0     near   +544.0      +569.5      +93.8     +93.8     +74.7     +18.6
   1     far    +541.9      +555.2      +148.2    +148.2    +157.3    +46.1
   2     near   +530.2      +572.5      +141.2    +141.3    +117.1    +38.7
   3     far    +545.1      +548.0      +166.3    +166.3    +178.3    +53.2
   ====  =====  ==========  ==========  ========  ========  ========  ========

The views of the changed partition were written one corner a session,
and the pin listing of the changed layout equals the base's (262 pins,
``cmp`` in ``make eco-partition-views``).

Sign-off of the late change (run 34)
------------------------------------

``signoff run signoff/acl_partition_eco.toml -j 4`` on run 33's layout
took 13 minutes. It ends SIGNOFF OPEN with 28 checks passed, on the
equivalence item alone, which the pending file holds as a tool row:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 420 s
         error registers: 50 of 3949 registers' next states are undecided:
         bloom_row_p1[0], bloom_row_p1[1], bloom_row_p1[2], bloom_row_p1[3],
         bloom_row_p1[4] and 45 more [open: tool: ...]
   SIGNOFF OPEN acl_partition_eco (not signed off): 28 passed; open: equiv;
   not applicable: lock, antenna, rebuilt, levels, faults

The command leaves 50 registers undecided here, against 55 in runs 25
and 29, all of them hash and SEC-DED registers. ``make eco-cones`` then
proved the 50 points of this run and all 36 hash registers on run 33's
netlists (14 s and 27 s). The three worst setup paths at SS and hold
paths at FF of the changed partition, from the sign-off reports:

.. code-block:: text

   setup, func, SS
   u_way0.hit -> rs_priority[2]  +18.6 ps  depth 14  launch 315.3  capture 276.4
   u_way0.hit -> rs_priority[1]  +25.4 ps  depth 14  launch 315.3  capture 276.2
   u_way0.hit -> rs_action[7]    +33.8 ps  depth 14  launch 315.3  capture 274.1
   hold, func, FF
   word_p1[14] -> u_way0.u_meta_ram     +5.1 ps  depth 3  launch 142.7  capture 173.9
   key_p1[94]  -> u_way2.u_value_ram    +5.7 ps  depth 2  launch 146.3  capture 189.7
   row_west_p1[1] -> u_way0.u_value_ram +7.0 ps  depth 1  launch 150.2  capture 182.5

The lock check is not applicable in a clone that has no locked folder
beside it. ``signoff lock`` in the working checkout compares the two
locked files equal.

Sign-off runs of make signoff (runs 36 and 37)
----------------------------------------------

``make signoff`` then ran the command on the partitions side by side
(15 minutes, 7 cores each), with the results of runs 35 and 34 again,
and on the two tops side by side (50 minutes). The base top (run 36,
``-D variant=slew``) ended SIGNOFF PASS with 29 checks passed and the
figures of run 27: setup +1.5 ps at SS, hold +6.1 ps at FF, 19,096
synthesized cells, drop 1.33% and 1.43% against the top's 2.0% share,
671.5 mW at TT. Its three worst paths are those of run 27:

.. code-block:: text

   setup, func, SS
   u_ingress.valid -> column[3].u_distribution.kb_data[71]   +1.5 ps  depth 8  launch 638.2  capture 518.4
   u_ingress.valid -> column[3].u_distribution.kb_data[76]   +3.1 ps  depth 8  launch 638.2  capture 516.4
   u_ingress.valid -> column[3].u_distribution.kb_data[100] +13.8 ps  depth 8  launch 638.2  capture 517.5
   hold, func, FF
   u_merge.column_source_code[25] -> u_merge.source_code[8]  +6.1 ps  depth 3  launch 326.2  capture 396.5
   u_merge.source_code[48] -> u_overflow.result_code[3]      +7.5 ps  depth 3  launch 328.4  capture 398.1
   u_merge.column_priority[39] -> u_merge.east_rank[6]       +8.5 ps  depth 2  launch 329.0  capture 397.3

The top on the changed partition (run 37) ended SIGNOFF FAIL on four
checks, with timing, DRC, LVS, routing, the bench and the drop passing:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 8 s
         error run: frozen.start is the final layout itself
   FAIL  macros       6 of 7 items passed, 260 s
         fail lef/acl_partition: 11 differences from the LEF that the layout
         was made with: the obstructions on LVTN, the obstructions on LVTP, ...
   OPEN  levels       0 of 1 items passed, 0 s
         fail acl_partition: build/signoff/acl_partition_eco/report.json says
         OPEN [open: listed at the block's level]
   ERROR goals        5 of 6 items passed, 0 s
         error cells_added: this run measured no figure cells_added
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for mtwara_acl_eco

The variant had copied the slew round's database, so the frozen check
found its start and its final layout to be one file, and the goal on
added cells had no figure. That database also still held the base
partition's abstract, whose obstructions differ from the changed
partition's on the implant layers and on M2 to M6 (the rerouted nets):

.. table:: Abstract obstructions, base against changed partition

   ======  ===========  ==========  ===============  ==============
   Layer   Base shapes  ECO shapes  Only in base     Only in ECO
   ======  ===========  ==========  ===============  ==============
   M2      676          680         6                10
   M3      1,195        1,186       46               37
   M4      1,508        1,485       75               52
   M5      1,015        1,027       21               33
   M6      440          451         4                15
   ======  ===========  ==========  ===============  ==============

The fix reads the top's database again from the slew round's DEF with
the changed partition's abstract, and takes the core area, which a DEF
does not carry, from the slew round's database
(``flow/scripts/late_change_odb.tcl``, commits 19ad721 and 3120e28). A
probe of the frozen and macros checks on that database passed both
before the stage was rerun. The record check wants a committed row of
the configuration's figures, so the next run is made with ``--record``.
The levels item is open because the changed partition's run is open on
its tool row; the command carries that over without a row of its own.

Top on the changed partition again (run 38)
-------------------------------------------

``make top-late-change`` on the pulled checkout reran only that stage,
and ``signoff run signoff/mtwara_acl_eco.toml --record -j 14`` took 21
minutes. It ends SIGNOFF OPEN with 28 checks passed and only the levels
item open, which follows the changed partition's tool row:

.. code-block:: text

   PASS  macros       7 of 7 items passed, 116 s
   PASS  frozen       6 of 6 items passed, 124 s
   PASS  drc          3 of 3 items passed, 1211 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail acl_partition: build/signoff/acl_partition_eco/report.json says
         OPEN [open: listed at the block's level]
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN mtwara_acl_eco (not signed off): 28 passed; open: levels;
   not applicable: lock, antenna, rebuilt, faults, record

Its figures equal run 36's but for power (671.8 mW against 671.5 mW at
TT, with the changed partition's 82.03 mW a copy): setup +1.5 ps at SS
and hold +6.1 ps at FF on the same three worst paths, no cell added,
drop 1.33% and 1.43%. The frozen check keeps the base top's ports, pins,
pin order, outline, placement and netlist. The figures went to
``runs/signoff.csv``.

Project checks
--------------

Every project check of ``make signoff`` passed on run 33's layouts, on
the folders of runs 35 and 36 for the base and of runs 34 and 37 for the
change. The scan shift, flat timing, drop sum and clock report of the
change were run again on the folder of run 38 with the arguments that
``make signoff`` gives them, and passed with the figures below. ``make views-check`` found the same pins and outline in the base and
changed partition's views.

.. table:: Project checks of run 33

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
   Cone proof of the undecided registers    n/a                     50 and 36 proved
   =======================================  ======================  ======================

``make views`` then wrote the hand-off views of base and change from run
33's build (GDS, netlist, SPEF per corner, SDC per mode and pin order per
level, with the partition's LEF, Liberty per corner and pin register
insertion), and its check found the same 262 pins, outline and 264 LEF
pin shapes in both partitions.
