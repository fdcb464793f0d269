.. =============================================================================
.. run25_partition_eco.rst : the late change as an ECO on the partition
.. =============================================================================

=====================================================================
Run 25: the late change as an ECO on the signed-off partition
=====================================================================

The late change of the plan's section 9 was landed on the routed layout of
run 16, signed off in run 20, by ``make eco-partition`` at commit c34b414
on an empty ECO build folder, with ``ECO_BASE_BUILD`` naming the flow build
folder of run 16 and ``NUM_CORES=4``. The stage synthesized the patched
RTL, patched the routed database register by register, placed only the new
cells with every base cell locked, stitched the 16 counter flops into
chain 1, routed the changed nets with every other net held, and wrote the
final report and the GDS. It took 58 minutes. The stage's own lines:

.. code-block:: text

   [INFO FLW-0604] patch: 135 cells added, 1 removed
   [INFO FLW-0612] 16 flops inserted into chain 1 after u_engine.ur_data\[28\]$_SDFF_PN0_
   [INFO FLW-0625] 6 start nets pass their far new loads through a buffer
   [INFO FLW-0631] 0 hold buffers on new flop inputs
   [INFO FLW-0621] wires of 43 nets destroyed, 145 new or unrouted nets
   [INFO FLW-0623] pass 1: 23139 unchanged nets held for the router, 25 released on new cells' shapes
   [INFO DRT-0199]   Number of violations = 23.          (pass 1, fifth iteration)
   [INFO FLW-0624] 44 held nets to release: ...
   [INFO FLW-0623] pass 2: 23120 unchanged nets held for the router, 44 released in all
   [INFO DRT-0199]   Number of violations = 1.           (pass 2, 64th iteration)
   [INFO FLW-0627] 232 routed nets spliced into the patched DEF

The patch adds 135 cells and removes the placement buffer ``place3904``,
which fed only the old hit inputs of the priority select. Six start nets
whose new loads lie over 20 um from their driver feed them through a new
buffer beside the driver, and repair added four (one net of the counter, split for slew) more. No base cell
moved, and the footprint round found nothing to swap.

Routing only the changed nets
-----------------------------

A plain incremental route, as in the first trials of the stage, rerouted
73 untouched nets beside the new cells (252 rerouted nets in all). Every
unchanged net is therefore held for the router as a special net, with its
wires copied to special wires, in a session read from the DEF. The faults
met on the way and their fixes are given below.

.. table:: Faults of the held-net route

   ======================================  ==========================================
   Seen                                    Fix
   ======================================  ==========================================
   Every held net lost its wires in the    The routed nets are spliced into the
   router (FLW-0626 on 23,159 nets)        patched DEF, where every held net keeps
                                           its own wiring
   The three clock trunk nets under the    Their wires are held from their DEF text,
   non-default rule were left free, and    since the wire path iterator crashes on
   the router took them into 21 markers    their tapered pin segments
   A second route in the same session      Each pass is a session of its own
   left the released nets unrouted
   14 shorts in the GDS (sign-off LVS)     Held nets whose wires up to M2 lie within
   between held M2 wires and the pins of   spacing of a new cell's pins or
   new scan flops, which the router does   obstructions are released before routing
   not report
   The core area moved by one row, taken   The base's core area is set again
   from the DEF's rows (sign-off frozen
   outline)
   ======================================  ==========================================

The first pass routes the changed nets for five iterations and names the
held nets in its remaining markers. The second pass routes those and the
changed nets again from the base's DEF. New cells are legalized with four
free sites on each side, which took the blocking nets of a trial from 23
to 20. In all 44 unchanged nets are rerouted beside the 188 that the
change itself touches, so the goal of 200 rerouted nets is missed.

Figures
-------

The flow's figures on a fresh extraction of the changed layout and the
sign-off command's are given below, against the base of run 20.

.. table:: Partition before and after the late change

   ==========================  ===============  ===============  ===============
   Item                        Base, run 20     ECO, flow        ECO, sign-off
   ==========================  ===============  ===============  ===============
   Setup, func, SS             +23.5 ps         +17.8 ps         +17.8 ps
   Hold, func, FF              +5.1 ps          +5.1 ps          +5.1 ps
   Cells added                 n/a              145              145
   Cells removed               n/a              1                1
   Cells resized or moved      n/a              0                0
   Nets rerouted               n/a              232              232 (goal 200)
   Router markers              0                1 (M2 short)     see below
   ==========================  ===============  ===============  ===============

The worst setup path is now way 0's gated hit into the priority select,
and the base's worst (the insert engine's command decode, +23.5 ps) is
second. The worst hold path is still the base's, the SRAM write data at
+5.1 ps at FF.

The SRAM read, compare and select slack of each way at SS, on each
database's own extraction (``make eco-partition-paths``), is given below.
Ways 0 and 2 sit at the pin edge, ways 1 and 3 at the far edge. The select
path runs from a way's P5 hit and flag registers to the result registers.

.. table:: SRAM-to-compare slack per way at SS (ps), run 20 base against run 25

   ===  =====  ==========  ==========  ==========  ==========  ==========  ==========
   Way  Place  Value read  Value read  Compare     Compare     Select      Select
                base        ECO         base        ECO         base        ECO
   ===  =====  ==========  ==========  ==========  ==========  ==========  ==========
   0    near   544.0       544.0       93.8        93.8        74.7        17.8
   1    far    541.9       541.9       148.2       148.2       157.3       24.0
   2    near   530.2       529.5       141.2       141.4       117.1       19.7
   3    far    545.1       545.1       166.3       166.3       178.3       69.5
   ===  =====  ==========  ==========  ==========  ==========  ==========  ==========

The metadata reads (548.0 to 572.5 ps) moved by 0.1 ps at most.

The read and compare paths from the SRAMs are unchanged within 0.7 ps,
as the plan's section 9.3 intends. The gate on the hit inputs of the
select costs the select path 57 to 133 ps, which makes it the worst path
of the partition, way 0's at +17.8 ps.

Sign-off
--------

The sign-off command ran on this layout with
``signoff run signoff/acl_partition_eco.toml -D base=PATH -j 3``, where
``PATH`` is the flow build folder of run 16, in 38 minutes. Its
report is ``build/signoff/acl_partition_eco/report.json``. It ends
SIGNOFF FAIL:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed          (27 of 30, 18 of 20)
   ERROR equiv        5 of 6 items passed
   FAIL  routing      3 of 8 items passed
   FAIL  drc          3 of 5 items passed
   FAIL  lvs          6 of 7 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL acl_partition_eco (not signed off): 24 passed; failed: equiv,
   routing, drc, lvs, record; open: goals; not applicable: antenna, rebuilt,
   levels, faults

The frozen check passes on ports, pins, pin order, outline and placement,
with the one removed buffer listed, so no start cell moved. Setup, hold,
slew, drop, power, bench, coverage, gate simulation and the rtl check
pass. The failing items
are given below, and each is listed in the pending file with its figure.

.. table:: Failing items of run 25

   =========================  ===============================================
   Item                       Figure and cause
   =========================  ===============================================
   lvs shorts, routing        one M2 short, ``_03470_`` to ``eco_net_54``,
                              the router's last marker, against a net that
                              stayed held in the second pass
   routing rules              26 corner spacing markers on M2 and M3 beside
                              the new cells, between rerouted nets and
                              their neighbours, which the router did not
                              report against held wires
   drc rules M2.S.6, M3.S.6   3 and 11 corner-to-corner spacing markers in 42
                              of 209 windows, the same cause
   routing top_layer          ``net3929`` on M7, because the DEF session had
                              lost the routing layers
   equiv registers            55 hash registers undecided between the
                              base's mapping of their cones in the layout
                              and the resynthesized patched RTL; the rtl
                              check passes them on random cycles only
   goals nets_rerouted        232 against 200 (listed before the run, so
                              open)
   record                     no row of this configuration in
                              ``runs/signoff.csv`` yet, which a passing run
                              writes with ``--record``
   =========================  ===============================================

The sign-off command reads the pending file when it starts, so the rows
added after this run for the failing items turn them into open items on
the next run. The drop is 0.61% against the partition's 1.0% share, the
power 82.0 mW at TT, and coverage 99.5% of lines and branches. The draw
of mutants is the base's (27 of 30 and 18 of 20 caught), and only one of
its mutants lies in the new logic.

The routing layers are set again in the route session since (commit
cfe06da), which has not been run. The next steps are a third routing pass
that also releases the held nets of the second pass's markers, a spacing
check of the rerouted nets against held wires before the splice, and a
placement of the new cells that avoids held M2 over their pins, which
would also bring the rerouted nets toward the goal.

Not checked
-----------

The top has not been reassembled on the changed partition, so flat
timing across both levels with the change is not measured. The views of
``make eco-partition-views`` (LEF, Liberty at SS, FF and TT, each corner
in a session of its own, GDS and pin order file) are written and their
pin listing equals the base's, but no top has read them; their Liberty
rests on typical-only SRAM views, so its figures are estimates. The
project's scan shift was run afterwards on the sign-off run's final
netlist of the changed partition, with the stage's chain report, and
passed through both chains (chain 1 now 1,983 flops, 124 s); the
four-state Icarus run on the patched RTL (``make eco-bench-icarus``)
passed with 342 results from cycle 28. The sign-off draw of mutants
holds only one mutant in the new logic, which is caught; the 15
hand-made mutants of the new logic were run on scratch copies and are not
committed. The stage ran once at commit c34b414. The earlier run of the
same patch and placement code (commit 244fede) gave the same patch and
the same placed slacks line for line, but the routed result of this
commit has not been rebuilt a second time. The second routing pass also rerouted one
clock leaf net (``clknet_leaf_203_clk``), whose wires covered a new
cell's pins.

Rerun with the routing layers set again
---------------------------------------

The stage ran a second time at commit 740904e, whose scripts set the routing
layers (M2 to M6) again in the session read from the DEF, on 4 threads in
the same build folder. Its summary differs from run 25's, because the
released nets now route under M7:

.. table:: Run 25 and its rerun (flow figures on a fresh extraction)

   ===========================  ==========  ==========
   Item                         Run 25      Rerun
   ===========================  ==========  ==========
   Setup, SS                    +17.8 ps    +8.3 ps
   Hold, FF                     +5.1 ps     +4.8 ps
   Nets rerouted                232         228
   Held nets released           44          40
   Router markers left          1           1
   Cells added and removed      145 and 1   145 and 1
   ===========================  ==========  ==========

The rerun's hold at FF lies under the base's +5.1 ps and the stage's own
10 ps aim for new paths, and one router marker is left again. Its layout
has not been judged by the sign-off command.
