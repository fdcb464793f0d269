.. =============================================================================
.. run09_top_assembly.rst : top placement against the routed partition views
.. =============================================================================

=============================================================
Run 9: clock pin access and mouth registers at the top
=============================================================

The top was first assembled from the views of a partition with a clock
tree, then from those of the routed partition (run 8). Two faults stopped
it before routing.

Clock pin access
================

Global routing of the top stopped on the partition's clock pin:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_part4/clk (acl_partition).
   [ERROR DRT-0073] No access point for u_part0/clk (acl_partition).

The router reports one instance for each orientation, so every partition
was affected. Removing the top's grid near the pin, moving the partitions
by 0.432 um and swapping two columns changed nothing. The abstract had been
written with ``-bloat_occupied_layers``, which covers M1 to M6 of the whole
partition with one obstruction that reaches 23 nm past the pin edge. The
pin access step was then run alone on the placed top (``pin_access``, 4
threads, 4 minutes) with two abstracts of the same routed partition, as
shown below.

.. table:: Pin access on the placed top

   ==============================  ==========================================
   Partition abstract              Result
   ==============================  ==========================================
   whole layers obstructed         DRT-0073 on ``clk`` in both orientations
   real obstructions               complete, no pin without access
   ==============================  ==========================================

The abstract is now written with the partition's real obstructions. Why
only the clock pin failed was not found. It is the only pin with a
neighbour three tracks away (``kb_tag[0]``), where every other pair is four
apart, because the clock pin is inserted in the middle of the order.

Mouth registers
===============

The placer drew the reset and scan mouth registers toward the partitions
they feed. ``u_test_ports.chain_out[6]`` stood at x = 413 um, and its path
to ``scan_out[10]`` missed setup by 71 ps at placement. Two remedies failed:

* A placement region at the west end of the strip made global placement
  diverge (overflow rising from 0.96 to 0.998 over 400 iterations, with a
  penalty of 1e31). The run was stopped.
* Moving the registers after global placement left the buffer chains that
  timing-driven placement had already strung across the strip. The same
  path then missed by 297 ps.

The 253 port registers of the ingress, egress, AXI slave, reset and scan
mouth modules are now put on free sites in the west 30 um of the strip
before global placement and held there, so that the placer builds their
logic around them.
