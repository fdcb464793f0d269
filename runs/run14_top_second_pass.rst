.. =============================================================================
.. run14_top_second_pass.rst : top routed on the run 10 partition
.. =============================================================================

=================================================
Run 14: top routed on the views of run 10
=================================================

The top was built again from synthesis at commit f77f307, on 8 threads, on
the views of the run 10 partition, with the fixes that runs 11 and 12
called for.

- The strip's grid is cut back from the west-edge ports. Across the band
  of ports (178.0 to 226.6 um), supply shapes on M3 to M6 and vias from M2
  to M7 end 2.2 um from the edge (434 vias and 151 strap pieces at the
  floorplan).
- Repair aims 30% under the slew limit and 20% under the capacitance
  limit, against run 12's 67 slew misses at SS.
- Hold repair after the tree aims 15 ps over hold. At 20 ps it stopped at
  repair_timing's buffer limit (RSZ-0060) with 6,167 endpoints short,
  nearly all scan hops; the limit is now 40% of the instances.

.. table:: Run 11 against run 14 (flow figures, SS setup and FF hold)

   ==================================  ==================  ==================
   Item                                Run 11              Run 14
   ==================================  ==================  ==================
   Setup after the tree                +62.2 ps            +59.4 ps
   Hold after the tree                 +8.8 ps             +13.1 ps
   Hold buffers, tree and global route 4,069 and 401       5,835 and 647
   Setup after global route            +13.2 ps            +47.8 ps
   Global route overflow               0                   0
   Router violations, iteration 0      10,797              10,396
   Router violations, iteration 3      119                 32
   Router violations at the end        1 (short at u_part5) 0
   Detailed route time                 2 h 13 min          2 h 00 min
   Setup, final                        +13.2 ps            +15.2 ps
   Hold, final                         -2.9 ps             -6.4 ps, 3 endpoints
   ==================================  ==================  ==================

The router spent its last 40 iterations of run 11 on one short, and about
as many in run 14, each time against a wire of the partition on M4 some
way inside a partition. The abstract keeps the partition's real metal as
obstructions, so the top's router threads strip nets through the gaps
between them. The next top run covers each partition with routing
obstructions on M2 to M5, except a 1 um band along its pin edge.

The three hold misses are scan hops in the merge and the distribution
(``u_merge.source_code[52]`` to ``source_code[48]/SI``, -6.4 ps), whose
clock arrivals differ by 64 ps at FF. They lost about 21 ps between global
and detailed routing. The next top run aims 25 ps over hold.

Clock latency at SS runs 511 to 575 ps at the top's registers and 286 to
329 ps at the partition clock pins, whose registers follow 202 ps later by
the partition's timing model. The layout picture ``mtwara_acl_routed.png``
is of this run.
