.. =============================================================================
.. run46_grade_partition.rst : the 1.2 GHz partition, first and second pass
.. =============================================================================

===================================================
Runs 46 and 48: the partition of the 1.2 GHz grade
===================================================

The grade's partition was built from the patched RTL (base sources with
the late change's patches) at 833.3 ps, in a flow build folder of its own
(``build/flow1200``), on 8 and then 6 threads, with release 1.0's pins,
outline and SRAM placement. Before it, run 39's changed partition timed at
833.3 ps read -36.9 ps on ``u_way0.hit`` to ``rs_priority[2]`` and -20.0
ps on ``up_op_p0`` to ``h2_p1`` (specification 11.2).

Run 46
------

Synthesis at 833.3 ps folded the late change's gates into the four-way
select, so the class from ``u_way0.hit`` left the list, and repair after
the tree reached its 40 ps margin:

.. code-block:: text

   3_9_place_report   setup_wns_ps_slow  35.6   (run 39: 74.9 at 888.8 ps)
   4_1_cts            worst slack max 40.54   worst slack min 8.83
   5_1_grt            WNS 11.816 after repair, no overflow

The sign-off command passed slack at every corner (+12.6 ps setup at SS on
``u_engine.result_uncorrectable[0]`` to ``inject_value[9]``, +2.2 ps hold
at FF on ``word_p1[6]`` to the way 2 meta SRAM) and failed on slew:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 139 s
         fail slew/func/SS: 18 pins over; worst _25816_/A 0.3238 ns (at most 0.32)
         fail slew/func/FF: 27 pins over; worst _25816_/A 0.3355 ns (at most 0.32)

Every pin over the limit is a load of ``net4328``, which one BUFx10
(``place4329``) drives to 90 NAND2 and OA211 gates. Repair had sized it
for 80% of the limit on estimated wires (``SLEW_MARGIN`` 20). The hold of
+2.2 ps at FF was also below the 4 to 6 ps that a partition's hold reads
worse in flat timing.

Run 48
------

The grade's settings repair to 70% of the slew limit (``SLEW_MARGIN`` 30)
and to 15 ps of hold (``HOLD_SLACK_MARGIN``), and the partition was built
again from synthesis. The results of both runs are listed below, from the
sign-off command's runs on each routed layout.

.. table:: Runs 46 and 48

   ================================  ===========  ===========  ==============
   Figure                            Run 46       Run 48       Run 41 (1.0)
   ================================  ===========  ===========  ==============
   Period                            833.3 ps     833.3 ps     888.8 ps
   Setup at SS                       +12.6 ps     +21.1 ps     +18.6 ps
   Hold at FF                        +2.2 ps      +10.9 ps     +5.1 ps
   Pins over the slew limit          27           0            0
   Placed cells                      23,041       24,088       22,798
   Hold buffers after the tree       1,047        2,080        n/a (ECO)
   SLVT share of logic cells         11.1%        10.5%        11.2%
   Cell area                         3,393.8 um2  3,473.9 um2  3,381.7 um2
   Power at TT (estimate)            87.6 mW      87.7 mW      82.0 mW
   Sign-off                          FAIL         29 passed    OPEN
   ================================  ===========  ===========  ==============

The worst setup paths of run 48 at SS run from the insert engine's state
and the clear flag into the hash rows (+21.1 ps to ``h2_p1[9]``, +21.8 ps
to ``bloom_row_p1[4]``, +25.3 ps to ``row_east_p1[2]``), and the worst
hold paths at FF into the meta SRAMs' write data (+10.9 ps and +11.4 ps).
The power figures rest on the estimated SRAM power (6.4, 2.14 and 1.6 mW
in the grade) and on typical-only SRAM views, so they are estimates. The
floorplan check on run 48's routed partition passed every rule, with its
nine SRAMs at release 1.0's origins and orientations.

Run 48's only failed item was the record, whose row is written by a run
with ``--record``. Not checked in these runs: the release bars, which
came in a later run.
