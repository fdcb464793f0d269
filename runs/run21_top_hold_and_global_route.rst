.. =============================================================================
.. run21_top_hold_and_global_route.rst : top hold buffers and global route
.. =============================================================================

=====================================================================
Run 21: the top's hold buffers, distribution banks and global route
=====================================================================

Run 17 rebuilt the top on the signed-off partition and added 8,020 hold
buffers after the tree, a third of its cells. Its setup after global route
fell to +3.1 ps, and global route ended with two overflows that only an
``-allow_congestion`` setting let through. This run found a cause for
each and rebuilt the top from synthesis through global route at commit
21c6dbf, on 8 threads.

Hold buffers
------------

``make top-hold-census`` (``flow/scripts/hold_census.tcl``) reads the
database after the tree, takes the hold buffers out again, reads every
hold endpoint under the repair margin at FF, and classes it by its launch
and capture registers. The first census, on run 17, read the clock wires
at the platform's default resistance, so its slacks are rough, and the
later ones at the stage's own M5 values. The classes with the most
buffers are given below.

.. table:: Hold endpoints and buffers after the tree at FF (flow figures)

   ===============================  =============  =============  =============
   Class                            Run 17         Restitched     Run 21
   ===============================  =============  =============  =============
   Scan hops between branches       3,084 / 5,587  512 / 912      509 / 732
   Partition pins to top registers  216 / 451      211 / 451      204 / 404
   Input ports                      216 / 375      216 / 375      297 / 387
   Scan hops inside one branch      674 / 623      96 / 96        139 / 139
   Control and AXI                  223 / 7        223 / 7        216 / 27
   Data paths between branches      328 / 71       201 / 89       177 / 113
   Hold buffers in all              8,020          2,704          2,641
   Hold buffers per scan flop       1.30           0.44           0.39
   ===============================  =============  =============  =============

Each cell gives endpoints and buffers. The partition, on the same cells
and corner, has 0.27 hold buffers per scan flop (``make
partition-hold-census`` on run 16). The scan hops between branches were
the cause: the chains were stitched by location before the tree, and the
overflow array's 22 gated branches and the four column taps interleave
in the strip, so most hops crossed branches whose arrivals differ by up
to 20 ps. A hop under one leaf driver rarely needs a buffer (one of
them came under the 15 ps margin after restitching). The chains are now stitched again
once the tree is built (``flow/scripts/scan_restitch.tcl``): each leaf's
flops stay together, the leaves follow the bands of the first stitch,
and the chain ends stay at the mouth. The remaining hops between branches
are one per leaf (799 leaves). The partition-pin class follows from the
balance, which matches the partitions' pin registers to the top's mean at
SS and leaves the top's capture registers 5 to 15 ps late at FF; it was
left as it is.

Setup after the tree
--------------------

The worst setup path after the tree was a clock-gating check at the
overflow array's entry gates, -1.3 ps at SS. The gates were clocked 320
ps before their registers, because each gated branch was balanced behind
its gate, and their enables run four gates deep from the update
controller. The balance now puts seven tenths of the least delay that a
column's gated branches lack ahead of the gates, on the column's gate net
(9 buffers). After the tree the top's setup reads +22.1 ps at SS and hold
+12.6 ps at FF (flow figures, run 21).

Distribution banks
------------------

The four distribution banks of the strip hold equal registers, and
synthesis merged them into the first column's bank: the netlist of run 17
held ``column[0].u_distribution.kb_data`` and no bank of columns 1 and 2.
The merged bank's outputs then crossed the strip to every column. The
top's synthesis now sets ``keep`` on every distribution register
(``flow/mtwara_acl/synth_keep.tcl``, 32 word-level registers), and each
column has its own bank.

Global route
------------

With the banks apart, global route still ended with 9 overflows after 30
extra passes. The congestion reports showed the first pass spilling the
strip's bottom rows into the partitions on M6, 3 to 10 um inside their
pin edges, where the only way back up is M7. There the top's supply
straps stand in pairs of 0.544 um, 0.48 um apart, and leave no M7 track
in the GCell between them, which are the GCells of no capacity that run
17 ended on. Two trials of the first pass alone on the database of this
run located it:

.. table:: First pass of global route, overflows

   ======================================  =========
   Trial                                   Overflow
   ======================================  =========
   Run 17 database as built                22,916
   Partitions kept out of M6 as well       545
   Supply wires taken out (trial only)     9
   ======================================  =========

Every partition is now covered by routing obstructions on M2 to M6 apart
from its pin band, so the top's nets cross partitions on M7 only. Global
route then ended with no overflow (M6 18.4% and M7 0.2% used), and the
``-allow_congestion`` setting is removed. Its repair found three setup
misses, the worst -44.9 ps from ``scan_en`` to ``u_part7``, a path that
only the flow times (sign-off holds ``scan_en`` by case analysis in
func mode), and mended them to +0.5 ps; it added 301 hold buffers. With
placement parasitics on the global-route database, the worst functional
setup path is +25.5 ps (AXI read data, two core cycles) and the worst
hold +13.1 ps.

Not yet checked: the detailed route, the ECO round and the sign-off run
of this layout, which follow in the next record.
