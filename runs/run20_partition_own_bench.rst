.. =============================================================================
.. run20_partition_own_bench.rst : partition sign-off on its own bench
.. =============================================================================

==================================================================
Run 20: partition sign-off on its own bench, run 16 layout
==================================================================

The partition's sign-off configuration now takes the bench that drives
``acl_partition`` at its own ports as its bench, with a workload run that
presents keys in 15 of every 16 slots as the top does. That bench alone is
what a release counts. The full sign-off command ran on the unchanged
layout of run 16 at commit c621d66 plus the merge of the late change's
documents (no flow input of the partition changed), on 3 threads, in
34 minutes:

.. code-block:: text

   PASS  bench        8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS acl_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The first run of the two failed only on the record check, because the
power of the new workload (82.0 mW) lay 3.5% above the recorded 79.2 mW
of the top's workload. The second run renewed ``runs/signoff.csv`` with
``--record``. The figures of the run are given below.

.. table:: Partition sign-off, run 19 (top's bench) and run 20 (own bench)

   =========================  ============  ============
   Item                       Run 19        Run 20
   =========================  ============  ============
   Mutants, main draw         27 of 30 *    27 of 30
   Mutants, control draw      18 of 20 *    18 of 20
   Lines, branches            99.2%, 98.9%  99.5%, 99.5%
   Setup, SS                  +23.5 ps      +23.5 ps
   Hold, FF                   +5.1 ps       +5.1 ps
   Drop VDD, VSS (1.0%)       0.59%, 0.56%  0.61%, 0.59%
   Power, TT                  79.2 mW       82.0 mW
   =========================  ============  ============

The entries marked * counted the second bench as an extra bench, which a
release leaves out (23 of 30 without it). The three worst paths at each
corner, as ``scripts/worst_paths.py`` reads them from the sign-off
reports (launch and capture are clock arrivals at the registers'
clock pins, capture relative to its own edge):

.. code-block:: text

   setup, func, SS
   up_op_p0[3] -> row_east_p1[7]  +23.5 ps  depth 14  launch 314.4  capture 273.8
   up_op_p0[3] -> row_west_p1[3]  +31.8 ps  depth 14  launch 314.4  capture 270.5
   up_op_p0[3] -> h2_p1[8]        +35.3 ps  depth 14  launch 314.4  capture 269.6
   hold, func, FF
   word_p1[14] -> u_way0.u_meta_ram   +5.1 ps  depth 3  launch 142.7  capture 173.9
   key_p1[94]  -> u_way2.u_value_ram  +6.2 ps  depth 2  launch 146.3  capture 189.1
   row_west_p1[1] -> u_way0.u_value_ram  +6.8 ps  depth 1  launch 150.0  capture 182.4

The setup margin sits on the insert engine's command decode, whose
register is clocked 40 ps after the capturing row registers. The hold
margin sits on the SRAM write data, whose clock pins hang on the register
tree below the flops that launch it. The drop check ran with ideal
supplies at the partition's M6 pins. The deck ran on 42 of 209 windows.
Five mutants survive with no specified output changed; their reasons are
in the plan's section 10 and the bench's record of survivors.
