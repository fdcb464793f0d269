.. =============================================================================
.. run08_partition_signoff.rst : first full sign-off run of the partition
.. =============================================================================

==================================================
Run 8: first routed partition and its sign-off run
==================================================

The partition was built from commit 06f1da7 through scan stitching, the
clock tree, routing and fill to GDS, with ORFS on 8 threads. Detailed
routing took 66 minutes and ended with no violations. The sign-off command
then ran every check of ``signoff/acl_partition.toml`` (6 threads, 22
minutes). The verdict was SIGNOFF FAIL. Most failing checks failed only
because the pending list still held rows for checks that now pass. The real
misses are listed below, with the lines that the command printed.

.. code-block:: text

   fail connected/VSS: 20 pins and shapes are cut off: PHY_EDGE_ROW_0_3_Left_355/VSS, ...
   fail drop/VDD: 2.0969 % (at most 1), 14.7 mV at hold5524 (49.815, 182.25)
   fail setup/func/SS: -0.017761 ns (at least 0), u_way3.priority_level[10]$_DFF_P_/QN
        to rs_priority[7]$_SDFF_PN0_/D; 4 of 8672 endpoints miss
   fail slew/func/TT: 83.844 ps (at most 60), u_bloom.block[54]$_DFFE_PP_/CLK; 7 of 3933 pins over
   fail slew/func/SS: 4 pins over; worst _20472_/A 0.3564 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   fail registers: 338 of 3930 registers' next states differ from the RTL
   fail all: 36.667 % (at least 85), 11 of 30 caught

The misses and their causes are as follows.

* **Grid and drop.** The rows on the die's south and north edges had their
  outer rail on the edge, and pdngen gave that rail no via, because half of
  it would lie outside the die. The south rail of the spine (VSS, 45.7 to
  63.8 um) was cut off, which also failed LVS, and the north rail (VDD) was
  fed only from afar, which gave the 2.1% drop at y = 182.25 um. The tap
  script now removes both edge rows.
* **Setup.** Four paths from the far way 3 to ``rs_priority`` missed by up
  to 17.8 ps at SS, 29 ps below the flow's last estimate. The repair
  margin was raised from 10 to 40 ps.
* **Clock slew.** Each SRAM clock pin had been joined to the nearest
  register leaf net. The Bloom SRAM's two clock pins slowed the edge of
  the flops on that net to 84 ps at TT. Each SRAM clock pin now has a
  buffer of its own beside that leaf buffer, driven from the same net.
* **Signal slew and port buffers.** Four nets reached 356 ps of slew
  against 320 ps, so repair_design now keeps a 20% slew margin. The
  stitch connected ``scan_out`` straight to the last flop of each chain;
  it now puts a buffer at each ``scan_out`` port.
* **Registers against the RTL.** All 71 outputs were proved equal to the
  RTL, and every register's clock and reset. 338 register next states
  differ and 399 RTL registers have no partner in the netlist, which points
  at registers merged or renamed by synthesis. This is not yet explained.
* **Mutants.** The partition's bench ran only the workload run, and caught
  11 of 30 mutants. It now runs all twelve bench runs, as the top's does.

The figures that passed are given below.

.. table:: Run 8 figures

   ============================  ==================================
   Figure                        Value
   ============================  ==================================
   Setup slack, func, SS         -17.8 ps (TT +151.9, FF +190.3)
   Hold slack, func, FF          +6.5 ps
   Clock arrival, SS / FF        244.6 ps / 136.4 ps
   Placed cells                  23,261 (20,762 synthesized)
   Utilization                   54.3%
   Wire length                   238,773 um, no router violation
   DRC                           0 (13,112 stock markers)
   Power                         79.5 mW (65.0 mW estimated SRAM)
   Line and branch coverage      96.1% and 95.2%
   ============================  ==================================

Power and drop rest on the estimated SRAM power of the requirements, and
every slack rests on SRAM views that are typical only, derated by 10%, so
these are estimates. The fixes above went into the second partition run.
