.. =============================================================================
.. run28_partition_eco_clear.rst : late change with new cells clear of held wires
.. =============================================================================

==================================================================
Run 28: the late change with new cells clear of held wires
==================================================================

Run 25 left the late change with one M2 short and 27 corner spacing
markers between rerouted and held wires, and with 232 rerouted nets
against the goal of 200. The shorts and the extra nets had one cause:
the legalizer put the new cells under held M2 wires, whose nets then
had to be released before the router could reach the new pins (25 on the
cells' own shapes and 19 from the first pass's markers). The corner
spacing markers had another: the router holds its wires to the spacing
of special wires but not to their corner spacing, so a rerouted wire end
could stop diagonally next to a held wire end. This run changes three
things in ``make eco-partition``.

.. table:: Changes of the stage

   ==================================  =========================================
   Change                              Script
   ==================================  =========================================
   Each new cell is moved, within 10   ``eco_clear.py``, called from
   rows and 80 sites, to the free      ``eco_change.tcl`` after the last
   place where the fewest held nets    legalization
   run over it on M2 or with a via
   to M1 or M3, a net counting as 5
   um of its nets' half perimeter
   The router runs in passes, each a   ``eco_route.tcl``, ``eco_passes.tcl``
   session of its own, up to
   ``ECO_ROUTE_PASSES`` (4); a pass
   releases the held nets named in
   the last pass's markers, and a
   first pass that ends clean is
   kept
   The spliced layout is checked       ``eco_finish.tcl``
   (``check_drc``) around the
   rerouted nets; a corner spacing
   marker between a rerouted and a
   held net becomes a keep-out of
   the rerouted wires for the next
   pass, and any other such marker
   releases the held net
   ==================================  =========================================

The keep-outs are obstructions in the router's session only. The splice
takes just the routed nets' wiring into the patched layout, so they do
not reach the database or the GDS.

First attempt
-------------

The first attempt (commit d7b2f96, 4 threads) moved the new cells by the
count of held nets and the distance alone. The held nets over the new
cells fell from 177 to 19, 5 were released on the cells' own shapes, and
the first routing pass ended clean after four iterations, so no net was
released for pin access. The check of the spliced layout then found 15
corner spacing pairs, 4 after the second pass, 1 after the third and none
after the fourth, with 193 nets rerouted.

Setup at SS, however, fell to -38.9 ps on the error counter, from a way's
uncorrectable flag through 13 new cells to ``u_engine.error_count[14]``.
The same path had +26.9 ps in the layout of run 25's rerun. Each of the
counter's cells had moved 1.5 to 5 um, and their nets came to 5 to 20 um
of half perimeter, timed before routing on their capacitance alone. The
finish step then stopped on a variable that it shared with the footprint
round, so no database was written.

The fix weighs each move by the half perimeter that the cell's nets gain
or lose, so that a move away from a net costs as much as it lengthens
it. On the same placement the held nets over the new cells then come to
28, with 76.8 um less half perimeter in all. The setup margin of the
resizer before routing is raised from 10 to 30 ps, with sizing and
flavour swaps only, because new buffers would add nets to reroute.

Second attempt and the polish stage
-----------------------------------

The second attempt (commit 4969204, 4 threads, 74 minutes) moved the new
cells with the half perimeter in the cost, and the resizer reached its
30 ps aim on every new path with five cells resized (4 flavour swaps,
one size up). The passes went as follows:

.. code-block:: text

   held nets over new cells: 177 before, 28 after, -76.8 um of half perimeter
   [INFO FLW-0623] pass 1: 23157 unchanged nets held for the router, 7 released on new cells' shapes
   [INFO FLW-0624] pass 1: 3 held nets to release: _01277_ _08758_ _09400_
   [INFO FLW-0632] pass 2: 19 markers pair a rerouted net with a held one
   [INFO FLW-0632] pass 3: 7 markers pair a rerouted net with a held one
   [INFO FLW-0632] pass 4: 3 markers pair a rerouted net with a held one
   [INFO FLW-0632] pass 5: 0 markers pair a rerouted net with a held one
   [INFO FLW-0627] 198 routed nets spliced into the patched DEF

The stage's fourth and last pass left three corner spacing markers,
which its check found but could no longer act on. The polish stage
(``make eco-partition-polish``, commit f2dafde, 30 minutes) checked the
routed change again and ran a fifth pass with all 29 keep-outs, after
which its check found no pair. A partial sign-off run on that layout
still found two corner spacing markers, both with a held register net
(``eco_net_172`` to ``key_p1[124]`` on M2, ``_00138_`` to
``row_east_p1[7]`` on M3). The check's marker reader looked nets up by
the names that the report prints, without the escapes that such a
register net carries in the database, and dropped them. With that fixed
(commit 6fa706f) the polish stage was run again with ``make -o
eco-partition eco-partition-polish``, so that the routed stage was kept:
its check found the two pairs, the sixth pass four others and the
seventh none (38 minutes). Every pass after the first routed the same
198 nets: the 188 that the change itself touches, 7 whose wires lay on
new cells' shapes and the 3 that the first pass found blocking pin
access.

Because the fix changed a script of the routed stage, that stage's
inputs no longer match its stamp, and the next build reruns the whole
change with the fixed reader from the start. That rebuild has not been
run, so the layout judged below is the one of the stage at 4969204 with
the polish stage at 6fa706f.

.. table:: Late change, run 25 against run 28 (flow figures on a fresh extraction)

   ===============================  ============  ============
   Item                             Run 25        Run 28
   ===============================  ============  ============
   Held nets over new cells         137           28
   Unchanged nets rerouted          44            10
   Nets rerouted (goal 200)         232           198
   Router markers left              1             0
   Pairs found by the check         not checked   0
   Setup, SS                        +17.8 ps      +18.4 ps
   Hold, FF                         +5.1 ps       +5.1 ps
   Cells added and removed          145 and 1     145 and 1
   Start cells resized or moved     0 and 0       1 and 0
   ===============================  ============  ============

The resized start cell is a flavour swap on a setup path through start
cells, which the frozen placement allows. The worst setup path is way
0's gated hit into the priority select (``u_way0.hit`` to
``rs_priority[2]``, +18.4 ps), as in run 25, and the worst hold path is
still the base's SRAM write data at +5.1 ps.

Sign-off (run 29)
-----------------

The sign-off command ran on this layout at commit 6fa706f with
``signoff run signoff/acl_partition_eco.toml --record -j 6`` in 20
minutes. The pending file then held one row, the equivalence item as a
tool row. It ends as follows:

.. code-block:: text

   PASS  frozen       6 of 6 items passed        (placement: frozen.except allows 1 changes)
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  equiv        5 of 6 items passed        (55 of 3949 registers undecided, tool row)
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN acl_partition_eco (not signed off): 28 passed; open: equiv;
   not applicable: antenna, rebuilt, levels, faults, record

.. table:: Figures of run 29

   ========================  ==================  ==================
   Item                      Required            Run 29
   ========================  ==================  ==================
   Setup, SS                 >= 0                +18.4 ps
   Hold, FF                  >= 0                +5.1 ps
   Cells added               <= 160              145
   Nets rerouted             <= 200              198
   Cells moved               0                   0
   Drop, partition share     1.0%                0.61%
   Power at TT               reported            82.0 mW
   ========================  ==================  ==================

The equivalence check leaves the same 55 registers undecided as in run
25, the hash and SEC-DED registers. ``make -o eco-partition eco-cones``
then proved all 55 and the 36 hash registers on this layout's netlist
against the resynthesized patched RTL (42 s each, no register undecided),
and the scan shift passed through both chains of the final netlist (203
s). The rtl check passes, with the same registers resting on random
cycles.

Not checked
-----------

The SRAM read and compare slack per way (``make eco-partition-paths``)
and the partition's views were not written again for this layout, so
the per-way table of run 25 still stands for the old layout only. The
top has not been timed on this partition. The layout has not been
rebuilt from the scripts at 6fa706f in one ``make eco-partition``.
