.. =============================================================================
.. run02_outline.rst : partition outline from the placed cell area
.. =============================================================================

========================================
Run 2 to 5: partition outline re-derived
========================================

The first placement of the partition at the planned outline of 106.002 um
by 177.12 um met setup but missed the starting utilization. The floorplan
check reported::

   FAIL  acl_partition  start_util  56.3% of the core (cells, taps and macros), target 52 to 54%

Synthesis gave 20,771 cells, on the estimate of 21,000, but with scan
flops, taps and placement buffers the cells took 3,220 um2 against the
planned 2,650 um2. The outline was therefore derived again from 7,352 um2
of SRAM and 3,220 um2 of cells at 53%, which gives 19,950 um2, or 109.512
um by 182.25 um at a ratio of 0.6. The columns keep their widths and the
spine takes the difference, from 18.702 um to 22.212 um. The top grew to
462.186 um by 404.46 um, with channels of 149 sites (8.046 um) so that
every partition starts on a site.

.. table:: Partition placement before and after

   ========================  ================  ================
   Figure                    Run 2             Run 5
   ========================  ================  ================
   Outline (um)              106.002 x 177.12  109.512 x 182.25
   Utilization at floorplan  56.3%             52.9%
   Setup WNS at SS (ps)      +41.1             +71.6
   Cells                     21,228            21,250
   SLVT share                11.9%             11.9%
   ========================  ================  ================

The layout picture of run 5 shows the far ways' compare logic placed near
the middle of the channels rather than beside the far SRAMs, because the
insert engine and the pins pull it north. Setup is met, so this is left as
it is until the clock tree and routing show whether it matters.
