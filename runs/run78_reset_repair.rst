.. =============================================================================
.. run78_reset_repair.rst : repaired RTL and SRAM check derates, laid out again
.. =============================================================================

=========================================================================
Runs 78 to 93: the reset and count repairs, laid out again at every level
=========================================================================

Four faults were found at the block's ports on the RTL of release 1.0
with its late change, each on an input that the specification allows,
and the SRAM check derate was found weaker than the documents say. All
of them reach the RTL or the constraints of both levels, so both
releases were laid out again from the repaired RTL (commit 52994ae) by
a new run rather than an ECO. The machine held no build of the signed-off
databases, so an ECO would first have rebuilt them, at the cost of a new
layout.

Faults and repairs
------------------

Lookups accepted in the three cycles before ``rst_n`` fell returned the
lower partition rule (priority 10, action 1) in place of the spilled one
(priority 20, action 2). ``acl_overflow`` cleared its valids on the core
reset, at the end of cycle t + 4, while those lookups compare in cycles
t + 5 to t + 7. The valids are now cleared once the core reset has ended,
during the table clear, with no flop added.

An injection armed across ``rst_n`` was made twice when a key came in the
first cycle after it, because ``inject_taken`` was cleared by the core
reset, which is still high when that key reaches the distribution stage,
so CONTROL never disarmed. ``inject_taken`` now follows CONTROL alone.

The 11-bit resident count wrapped from 2,047 to 0 after 2,048 inserts
with raw clears, and a care mask write was then done over a resident
rule. The count now holds at 2,047 until ``rst_n``, in the RTL and in both
models. ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high one control
cycle into ``s_axi_aresetn``, because their registers were reset by the
mouth register alone. They now see the port as well.

The SRAM cells were derated with ``-cell_delay`` only, so their setup and
hold checks stayed at the typical view's 50.0 ps. The four constraint
files now lengthen them by 10% (``-cell_check``, late for setup and early
for hold), which the flow's repair and every sign-off run see.

Each of faults 1 to 4 has a directed test in the top-level testbench
(commit cddb2fe), inside the runs ``core_reset``, ``registers``, ``fill``
and ``axi_reset``, since the twelve runs of the locked runner are fixed.
On the RTL before the repair each fails:

.. code-block:: text

   BENCH FAIL command 5 ended as 7, model says 8 (test fill, cycle 190286)
   BENCH FAIL CONTROL after an injection armed across rst_n reads 00000001, expected 00000000 (test registers, cycle 4028)
   BENCH FAIL key 86529310c1f1b2d0158424c13ffa6491 tag 8: hit 1 priority 10 action 1, expected hit 1 priority 20 action 2 (test core_reset, cycle 18423)
   BENCH FAIL s_axi_bvalid 1 in cycle 2 of s_axi_aresetn low (test axi_reset, cycle 4070)

On the repaired RTL all twelve runs pass, and so do the late change's
benches on its patched copy. The fill run now takes 190,938 cycles, so
its watchdog grows by 200 cycles for each insert and raw write pair.
Layouts
-------

Every level was laid out again in one clone at commit 49b55fd, stage by
stage, on the thread counts that ``make signoff`` and ``make
signoff-1200`` use, so that both makes then found every stage built (run
78). Three settings changed on the way, each on a reading of the layout:

* Release 1.0's slew round no longer reroutes ``net3969``, which the
  layout of commit 6f3cd85 needed for a pin without an access point
  (``ECO_REROUTE_NETS``). The new layout's router met no such pin.
* Release 1.0's footprint round stopped at +0.9 ps with the slew round
  still to come. Both tops' footprint rounds now repair setup to 10 ps,
  as run 76 showed on the grade's top (commit 328c7d2).
* The late change ended its three polish passes with 9 corner spacing
  pairs (5, 2 and 9 after passes 5 to 7), which the sign-off command's
  routing and DRC checks failed (run 81). Up to eight polish passes are
  now run, and passes 8 and 9 left 4 and 0 pairs.

.. table:: Stages of run 78, timed from the stamps

   ====================================  =======  ===========  ===========================
   Stage                                 Threads  Time         Result
   ====================================  =======  ===========  ===========================
   1.0 partition, synthesis to views     11       32 min       0 violations
   Grade partition, synthesis to views   6        54 min       0 violations
   Late change, patch to views           4        82 min       9 pairs left (run 81)
   Late change, polish passes 8 and 9    4        20 min       0 pairs
   1.0 top, synthesis to final           11       110 min      0 violations
   1.0 top, footprint and slew rounds    11, 11   65 min       0 violations
   Grade top, synthesis to final         10       92 min       0 violations
   Grade top, footprint and slew rounds  12, 8    75 min       0 violations
   ====================================  =======  ===========  ===========================

Up to 30 threads shared the 15 cores, with a clean clone's ``make check``
beside them at a low priority, so the times are longer than the flow
alone needs. The flow's own figures after each round are given below.

.. code-block:: text

   1.0 top    footprint round  setup_slow  -9.1 -> 10.7   hold_fast 5.3
   1.0 top    slew round       setup_slow  10.7 -> 11.3   hold_fast 5.4   13 nets rewired
   grade top  footprint round  setup_slow  -9.8 -> 12.0   hold_fast 3.2 -> 7.5
   grade top  slew round       setup_slow  12.0 -> 11.7   hold_fast 7.5   4 nets rewired
   late change                 setup_slow  31.4 -> 1.5    hold_fast 6.7 -> 6.5
                               156 cells added, 1 removed (place3790), 17 resized, 217 nets rerouted

Release 1.0's first slew round was stopped once the footprint round's
margin was raised, and run again from the new footprint round. A second
slew round started in the same folder by ``make signoff-1200`` while the
first one ran was stopped before it wrote a database; the stamps were
checked afterwards and every stage read as built.

Sign-off
--------

Release 1.0's partition was judged by hand with ``--record`` (run 79),
then ``make signoff`` ran with every configuration recording (run 84,
runs 85 to 88), and ``make signoff-1200`` with its runs as built
recording (run 89, runs 90 to 93). The grade's partition was also judged
by hand first (run 80), and so was the late change, before and after its
last polish passes (runs 81 and 82).

.. code-block:: text

   SIGNOFF PASS acl_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN acl_partition_eco (not signed off): 26 passed; open: equiv, routing, goals
   SIGNOFF FAIL mtwara_acl (not signed off): 28 passed; failed: clocks
   SIGNOFF FAIL mtwara_acl_eco (not signed off): 28 passed; failed: clocks; open: levels
   SIGNOFF PASS acl_partition_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acl_partition_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mtwara_acl_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.0's top fails one item at the typical corner in both modes:

.. code-block:: text

   fail slew/func/TT: 83.63 ps (at most 60), u_overflow.probe_key[85]$_DFF_P_/CLK; 2 of 6692 pins over

Two of the 128 clock pins behind the gated overflow probe key register
see 83.6 ps of slew at TT, while the slow and fast corners pass and the
grade's top, on the same floorplan and tree scripts, passes. The tree of
the previous layout passed. The item was found after the layout was
finished and stands in ``signoff/pending`` unrepaired. The late change
keeps its equiv row (48 of 3,949 registers undecided, 50 before) and
adds two: 217 nets rerouted against the goal of 200, and four router
markers where the held base net ``_00139_`` ends beside the new flop
``u_engine.error_count[11]`` on M2. The change's passes release held
nets only at markers that pair them with a rerouted net, so that wire
was never rerouted. Releasing a held net at a marker with a new cell
released ``_00139_`` in a clone (run 83), which was stopped after two
passes so that the sign-off runs had the cores.

.. table:: Sign-off figures before and after the repair

   ===========================  ==============  ==============
   Figure                       Runs 39 and 66  Runs 85 to 93
   ===========================  ==============  ==============
   1.0 partition setup, hold    +23.5, +5.1     +31.4, +6.7
   1.0 top setup, hold          +1.5, +6.1      +13.5, +5.4
   Late change setup, hold      +18.6, +5.1     +1.5, +6.5
   Late change cells, nets      145, 198        156, 217
   Grade partition setup, hold  +21.1, +10.9    +8.7, +10.7
   Grade top setup, hold        +2.0, +8.7      +11.7, +7.5
   1.0 block power at TT (mW)   671.5           673.7
   ===========================  ==============  ==============

Slacks are in ps, setup at SS and hold at FF, and the hold figures after
the repair include the lengthened SRAM hold checks.

The project's checks that had finished when this record was written all
passed: in run 84 scan shift, the four-state run, the floorplan rules
(SLVT 13.0% and 7.4%), flat timing of both levels in both modes at SS and
FF, the IR drop sum (VDD 1.92%, VSS 2.02% against 3%), the clock report,
and on the late change scan shift, the four-state run, the floorplan
rules and the cone proof; in run 89 every part: scan shift, the
four-state run, the floorplan rules (SLVT 9.7% and 6.7%) and their
failing case, flat timing, the IR drop sum (VDD 2.05%, VSS 2.12%), the
clock report and the views check.

Not finished at the time of this record: the grade top's run with the
release bars (run 93), and the late change's flat timing, drop sum and
clock report and the views check of run 84. The release bars on release
1.0's base were not run, since ``make signoff`` judged the base with
``--record`` in their place. The grade's top reads 719.7 mW at TT.
