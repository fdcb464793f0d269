.. =============================================================================
.. run26_top_slew_round.rst : slew round on the routed top
.. =============================================================================

==============================================
Run 26: slew round on the routed top of run 22
==============================================

Run 24 left the top SIGNOFF OPEN on one item, the slew at four pins at
the slow corner (worst 0.392 ns against 0.32 ns). Each sits at the end
of a wire of about 115 um driven by a BUFx2 or BUFx3 repeater that
placement had sized on estimated wires:

.. code-block:: text

   column[3].u_distribution.kb_data[81]$_DFF_P_/D    0.320000    0.391599   -0.071599 (VIOLATED)
   _29024_/A1                                        0.320000    0.352095   -0.032095 (VIOLATED)
   _16958_/B                                         0.320000    0.339954   -0.019954 (VIOLATED)
   column[2].u_distribution.kb_data[81]$_DFF_P_/D    0.320000    0.333899   -0.013899 (VIOLATED)

The footprint round cannot size a driver, so ``make top-slew`` runs the
resizer on the footprint round's layout (variant ``eco``) with the
extracted parasitics, places only the new cells with every other cell
locked, and routes the nets that it changed (variant ``slew``). It is
the first routed trial of the resizer mode (``ECO_MODE=resize``).

Attempts
========

Four attempts ran on the same database, at commits db61ebc to this
record's, on 8 and then 10 threads. The table below gives what each
changed and where it ended.

.. table:: Attempts of the slew round

   =======  ===============================================  =============================================
   Attempt  Round                                            End
   =======  ===============================================  =============================================
   1        repair to 10% under the limit: 11 buffers in     DRT-1231 at u_overflow.entry[5].zeros[127]/D
            10 nets, 21 nets routed                          after 34 minutes of the router's first pass
   2        as 1, new cells one site clear of others and     DRT-1231 at the same pin
            9 neighbours' nets routed afresh
   3        as 2, repair to the limit itself: 4 buffers      DRT-1231 at the same pin; the access check
            in 3 nets, 7 nets routed                         before routing had passed every pin
   4        as 3, that pin's net (net3969) routed afresh     see below
   =======  ===============================================  =============================================

The router stopped at the same pin whether or not the round had changed
its net, so the fault lies with the old wire of ``net3969`` (the overflow
array's write data bit 127, twelve loads) and not with the new cells. The
sign-off command's notes on ECOs give the remedy, to route such a net
afresh, which the fourth attempt does through ``ECO_REROUTE_NETS``. The
pin access check that now runs ahead of the router (FLW-0536) found an
access point at every pin in attempts 3 and 4, so it does not catch this
case.

The router's first pass at the top takes about 40 minutes however small
the change, because it visits every region with a route; the first
attempt's pass found 454 violations at 90%, against 8,613 in the route
from scratch of run 22.

Result
======

The fourth attempt (commit 708874a's scripts, on 10 threads) routed
clean. The router's first pass ended with 304 violations after 33
minutes, against 12,461 in the route from scratch of run 22, and its
fourth pass with none, after 1 h 34 min in all. The round's own summary,
the flow's timing on a fresh extraction of the routed result, is given
below.

.. code-block:: text

   value                  before   repaired      final
   setup_slow                2.1        2.1        1.5
   hold_slow                18.2       18.2       18.2
   setup_fast              264.3      264.3      263.7
   hold_fast                 6.1        6.1        6.1
   slew_violations             4          0          0
   cap_violations              0          0          0
   route_violations            -          -          0
   rewired_nets                -          -         10

The four slew misses are gone at the cost of 0.6 ps of setup at SS, on
the column 3 key paths that the new buffers lengthen. Ten nets were
rewired: the three that the resizer split, their four new halves,
``net3969`` and the two nets of the cells beside the new buffers.

Sign-off (run 27)
=================

The sign-off command judged the round's layout at commit ac5b01c with
``-D variant=slew --record`` (the layout changed, so its figures were
recorded anew). Its first start still listed the slew as pending, and
the electrical check failed on that row alone ("nothing fails under the
pending row"), so the row was removed and the run started again. It
took 40 minutes and ended as follows (the worst slew, at
``_18842_/A2``, is 0.314 ns at SS, and the drop 1.33% and 1.43%):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        30 of 30 items passed, 167 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  lvs          7 of 7 items passed, 755 s
   PASS  drc          3 of 3 items passed, 2116 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mtwara_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The three worst setup paths at SS and hold paths at FF, from its reports
(``scripts/worst_paths.py``), are given below.

.. code-block:: text

   setup, func, SS
   u_ingress.valid -> column[3].u_distribution.kb_data[71]   +1.5 ps  depth 8  launch 638.2  capture 518.4
   u_ingress.valid -> column[3].u_distribution.kb_data[76]   +3.1 ps  depth 8  launch 638.2  capture 516.4
   u_ingress.valid -> column[3].u_distribution.kb_data[100] +13.8 ps  depth 8  launch 638.2  capture 517.5
   hold, func, FF
   u_merge.column_source_code[25] -> u_merge.source_code[8]   +6.1 ps  depth 3  launch 326.2  capture 396.5
   u_merge.source_code[48] -> u_overflow.result_code[3]       +7.5 ps  depth 3  launch 328.4  capture 398.1
   u_merge.column_priority[39] -> u_merge.east_rank[6]        +8.5 ps  depth 2  launch 329.0  capture 397.3

The setup margin still sits on the key broadcast to column 3, whose bank
is clocked about 120 ps before the mouth's ingress register; it is the
next place to gain margin, by the tree or by a register stage.

The project's checks then ran on the folders of runs 27 and 20, all
passing:

.. table:: Project checks on the signed-off base

   =========================  ==================================================================
   Check                      Result
   =========================  ==================================================================
   ``make flat-timing``       boundaries setup +36.5 ps at SS and hold +6.8 ps at FF, hold
                              inside each copy +5.1 ps, design +1.5 ps setup, input ports
                              +12.0 ps hold at FF, in func and shift
   ``make ir-sum``            VDD 1.94%, VSS 2.02% against 3.0%
   ``make clock-report``      pin registers of every copy within 25.8 ps of the top's mean
                              (589.2 ps at SS), against 44.4 ps
   ``make floorplan-final``   every rule passes on the routed databases
   ``make scan-shift``        all 20 chains of the sign-off netlists of runs 27 and 20 flushed,
                              the partition's in all eight places (511 s)
   =========================  ==================================================================

Not checked here: how many untouched nets the router moved while it
repaired its first pass's violations, and a ``make signoff`` from a clean
checkout, which would rebuild both levels and run these checks in one go.
``make floorplan-final`` reads the top's base variant, whose placement the
round changed by four buffers.

