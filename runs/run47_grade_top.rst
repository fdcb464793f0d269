.. =============================================================================
.. run47_grade_top.rst : the 1.2 GHz top, first and second pass
.. =============================================================================

==========================================
Runs 47 and 51 to 53: the 1.2 GHz top
==========================================

The grade's top was built at 833.3 ps on the grade partition's views, in
the grade's flow build folder, with release 1.0's die, pins, partition
placement, grid and bumps. Run 39's top timed at 833.3 ps had read -54.0
ps on ``u_ingress.valid`` to the far column's key bank, -51.1 ps on the
AXI read address and -40.0 ps on the overflow probe (specification 11.2).

Run 47: a valid copy per column
-------------------------------

Run 47 (commit 51dfc10, run 46's partition views, 8 threads) gave each
column's distribution bank its own copy of the valid register. Synthesis
first trimmed the four equal bits of one register to one
(``Removed top 3 bits (of 4) from FF cell``), so each copy became a
process of its own. After the tree the class read +2.1 ps against a
repair margin of zero, with the bank of column 3 clocked 61 ps before the
copy. Global routing then spent more than 30 extra iterations on
overflow and dropped the non-default rule of the clock trunk
(``GRT-0273``), against 10 iterations in run 39. The four multiplexers
had different selects and were no longer merged: the kb_data registers
read 512 distinct inputs against 128 in run 39, so the key and the
command value, 256 bits, ran the length of the strip. After the tree,
the cell area east of x = 200 um was 1,764 um2, against 827 um2 in run
39. The run was stopped in
global routing.

Run 51: a select copy for the shared multiplexer
------------------------------------------------

The grade's patch now adds one register, ``select_key``, that selects
only the shared key bus multiplexer (``grade/key_select.patch``), and
repair aims 40 ps above zero (``SETUP_SLACK_MARGIN``), because run 39's
top lost 46 ps from the tree (+22.1 ps) to the routed layout (-24.0 ps).
Run 51 (commit 9a5e9d8, run 48's partition views, 10 threads) went as
follows:

.. code-block:: text

   3_9_place_report   setup_wns_ps_slow  43.5   cells 20685   slvt_pct 7.9
   4_cts_report       setup_wns_ps_slow  42.2   hold_wns_ps_fast 14.1   2,189 hold buffers
   5_1_grt            4 extra iterations, 0 overflow, WNS 15.765 after repair
   5_2_route          8605 1611 1140 41 25 21 6 4 2 2 2 0 violations, 86 min
   6_final_report     setup_wns_ps_slow  -21.1   setup_tns_ps_slow -78.5   hold_wns_ps_fast 8.8

Five endpoints missed after routing: two of the overflow match registers,
whose probe key register drives 21 fF through an SDFHx1 (169.7 ps at a
slew of 269 ps) into two RVT gates, and three bits of column 3's key
bank. The footprint round (``make top-eco``) swapped threshold flavours
on those paths and changed no wire:

.. code-block:: text

   value                  before   repaired      final
   setup_slow              -21.1        4.1        4.1
   hold_fast                 8.8        8.8        8.8
   slew_violations             8          8          8

The sign-off command's run on that layout (run 52, ``-D variant=eco``)
passed slack at every corner and mode, setup +4.1 ps at SS
(``u_overflow.probe_key[108]`` to ``match[0]``, then ``select_key`` to
``column[3].u_distribution.kb_data[116]`` at +5.1 ps) and hold +8.8 ps at
FF, and failed only on the slew of 8 pins (worst 0.366 ns at SS against
0.32 ns). The slew round (``make top-slew``) was run on it as for
release 1.0.

The project's checks on run 52's layout and run 49's partition all
passed: flat timing in both modes at SS and FF (setup +4.1 ps inside the
top and +17.3 ps through the partition pins, on the reset into
``u_part3``; hold +8.8 ps, +10.9 ps inside each copy and +13.5 ps through
the pins), and the clock report (every partition's pin registers within
18.0 ps of the top's mean at SS, against 41.7 ps). The scan hop that run
39's layouts missed flat at 833.3 ps no longer leads the boundary list.

Run 51's slew round and run 53
------------------------------

The slew round ran the resizer on the footprint round's layout with
extracted parasitics and routed the 16 nets that it changed:

.. code-block:: text

   value                  before   repaired      final
   setup_slow                4.1        4.1        2.0
   hold_fast                 8.8        8.8        8.7
   slew_violations             8          0          0
   route_violations            -          -          0
   rewired_nets                -          -         16

Run 53 is the sign-off command's run on that layout (``-D variant=slew
--record``).
It ended SIGNOFF PASS with 30 checks passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 99 s
   PASS  slack        30 of 30 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mtwara_acl_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures before and after the grade's means are listed below, for the
top of run 39 timed at 833.3 ps and for runs 52 and 53.

.. table:: The top at 833.3 ps

   =======================================  ============  ========  ========
   Figure                                   Run 39 timed  Run 52    Run 53
   =======================================  ============  ========  ========
   Setup at SS                              -54.0 ps      +4.1 ps   +2.0 ps
   ``valid`` or ``select_key`` to banks     -54.0 ps      +5.1 ps   met
   AXI read address to ``s_axi_rdata``      -51.1 ps      met       met
   Hold at FF                               +6.1 ps       +8.8 ps   +8.7 ps
   Pins over the slew limit                 0             8         0
   Placed cells                             25,280        25,089    25,093
   SLVT share of logic cells                7.5%          7.2%      7.2%
   Power at TT (estimate)                   671.5 mW      718.4 mW  718.4 mW
   =======================================  ============  ========  ========

The three worst setup paths of run 53 at SS are ``probe_key[108]`` to
``u_overflow.match[0]`` (+2.0 ps), ``select_key`` to
``column[3].u_distribution.kb_data[116]`` (+6.4 ps) and ``probe_key[53]``
to ``match[10]`` (+8.4 ps). The worst hold paths at FF are a scan hop
between overflow entries (+8.7 ps) and ``u_merge.capture_code[50]`` to a
key bank register (+9.0 ps).
The project's checks pass on run 53 with run 49's partition: flat timing
(setup +2.0 ps, +17.3 ps through the partition pins; hold +8.7 ps, +10.9
ps inside each copy, +12.0 ps through the pins), the drop sum (VDD
2.05%, VSS 2.11%), the clock report (pin registers 9.0 to 18.4 ps from the
top's mean at SS), the scan shift through all 20 chains (1,074 s) and the
floorplan rules. The command's run on the same layout with the release
bars (run 54) ended SIGNOFF PASS with 31 checks passed. Not made in these
runs: one ``make signoff-1200`` from a clean checkout.
