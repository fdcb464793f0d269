.. =============================================================================
.. run17_top_trunk_balance.rst : top on the run 16 partition, stopped in routing
.. =============================================================================

================================================================
Run 17: top on the run 16 partition, trunk against pin registers
================================================================

Run 15 left two clock faults at the top. The clock report found the pin
registers of the four west partitions 54 ps after the top's mean arrival
at SS, against 44.4 ps, and three scan hops between columns missed hold
at FF by up to 6.4 ps, with 64 ps between their clock arrivals. Run 17
rebuilt the top's tree on the views of the run 16 partition, at commit
9492bbf, on 10 threads, from the placement of the keep-out run.

Cause
=====

The flat timing of run 15 put the west partitions' clock pins 38 ps after
the east ones (308 against 270 ps at SS). The hold report shows the whole
difference in the trunk's two halves:

.. code-block:: text

   clk_east_0_buf/Y     7.3 fF   0.0173 ns     clk_west_0_buf/Y    19.8 fF  0.0236 ns
   clk_east_split_buf/Y 21.6 fF  0.0173 ns     clk_west_split_buf/Y 46.2 fF  0.0333 ns

The west split drove six branch buffers against the east's four, because
only the two west columns hold clock gates. Its net and the one before it
were also routed on M6 between signal wires, with 12 of their 17 fF as
coupling, while the east half ran on M4 with 0.5 of 5 fF. The tree had
been balanced on placement estimates, which see neither.

The partitions' pin registers were also clocked later than the top
allowed for. The top counted each partition branch with the midpoint of
the model's clock tree path (202 ps for run 10), while flat timing put the
pin registers 246 to 257 ps behind the clock pin.

Fix
===

- Each trunk half now feeds one buffer per column, which drives the
  column's partition, gate and register branches, so both halves carry two
  loads.
- The 13 trunk and column nets get a non-default rule from M4 up.
- The partition's flow measures the mean clock arrival at its pin
  registers on the routed partition, one corner a session, with the port
  driver of its own constraints (``make partition-insertion``). Measured so
  on run 10, it matched run 15's flat timing within 1.5 ps at both
  corners. For run 16 it reads 292.0 ps at SS and 162.5 ps at FF, against
  the model's midpoint of 221 ps. The top's branch balance counts each
  partition branch with it.

Result
======

After the tree, the partition branches lie within 4 ps of each other and
the registers' mean arrival sits 10 to 19 ps after the partitions' pin
registers (flow figures, placement parasitics). In run 15 the pin
registers came 54 ps after the mean, on the routed layout.

.. table:: Clock tree and routing, run 14 against run 17 (flow figures)

   ===================================  ================  ==========================
   Item                                 Run 14            Run 17
   ===================================  ================  ==========================
   Partition clock pins at SS           286 to 329 ps     332.6 to 341.1 ps
   Partition insertion counted          202 ps (model)    292.0 ps (pin registers)
   Register arrival at SS               511 to 575 ps     620.9 to 663.8 ps
   Delay buffers on the branches        94                184
   Hold buffers, tree and global route  5,835 and 647     8,020 and 330
   Setup after global route             +47.8 ps          +3.1 ps
   Global route overflow                0                 1
   Router violations, iteration 0       10,396            11,388
   Router violations, iteration 6       n/a               87 (54 rect-only on M5)
   ===================================  ================  ==========================

The rule of run 17 doubled the width as well as the spacing. The kit's
width tables allow only 24 nm and then 120 nm and up on M4 and M5, so a
48 nm wire is illegal there, and the router ended iteration 6 with 54
rect-only errors on M5 that six iterations had not moved, after 2 h 35 min
of routing. The run was stopped there. The rule now doubles the spacing
only.

Global route ended with one overflow on M7, in a single GCell of zero
capacity just inside u_part5's pin band, on a buffered strip net, which
its extra iterations could not move. The flow now lets global route end
so and leaves the net to the detailed router.

Setup after global route fell to +3.1 ps, and the hold buffers after the
tree rose from 5,835 to 8,020. The paths behind
either figure were not read in this run. The likely causes are the top's
registers, which now launch about 45 ps later against the partitions' pin
registers and so take that time from paths into a partition, and the
longer branch delays, which no two columns share and which lose 5% of
their delay to OCV on every hop between columns.

The rerun with the spacing-only rule, at commit 80cce31 on 12 threads,
repeated the tree exactly (same figures after the tree, which are taken
on placement parasitics) and ended global route with two overflows of the
same kind, on ``column[0].u_distribution.kb_data[107]`` and ``up_data[7]``,
each in an M7 GCell of zero capacity 3 to 4 um inside the pin edge of
u_part5 and u_part1. Its detailed route had not finished when this record
was written.
