.. =============================================================================
.. run22_top_routed.rst : top routed on the signed-off partition
.. =============================================================================

==========================================================
Run 22: the top routed on the signed-off partition
==========================================================

The top of run 21 went through detailed routing, fill and the final
stage at commit 341abcb, on 11 and 12 threads. Detailed routing took 2 h
7 min and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12461.   (first pass)
   [INFO DRT-0199]   Number of violations = 1941.
   [INFO DRT-0199]   Number of violations = 1314.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

On the extracted layout the worst setup path at SS was -24.0 ps, one
endpoint: the lookup valid of the ingress selects key or command value
at the mouth, and the selected bit then runs 390 um along the strip to
column 3's bank through three buffers, the last two BUFx3 with 148 and
96 ps of slew. The footprint ECO round (``make top-eco``) swapped those
two to SLVT and three flops of hold paths to RVT, with no wire changed:

.. code-block:: text

   place4288 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, setup slack at
     column[3].u_distribution.kb_data[100]$_DFF_P_/D -24.0 -> -2.3 ps
   place4289 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, ... -2.3 -> 14.5 ps
   3 cells swapped to a slower flavour for hold, 2 to a faster one for setup
   wires of 0 nets destroyed, 0 nets without wires

The flow's figures on a fresh extraction before and after the round are
given below.

.. table:: Routed top before and after the ECO round (flow figures)

   ===================  ==========  ==========
   Item                 Routed      ECO round
   ===================  ==========  ==========
   Setup, SS            -24.0 ps    +2.1 ps
   Hold, FF             +1.6 ps     +6.1 ps
   Slew misses          5           4
   Nets rewired         n/a         0
   ===================  ==========  ==========

The setup margin left after the round is small, and it lies on the same
kind of path: the key and command buses are selected at the mouth and
broadcast to the four banks, the farthest 390 um away. The sign-off
command's run on this layout is recorded below once it has ended.
