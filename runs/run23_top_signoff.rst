.. =============================================================================
.. run23_top_signoff.rst : sign-off of the routed top after its ECO round
.. =============================================================================

==============================================================
Run 23: sign-off of the top of run 22 after its ECO round
==============================================================

The sign-off command judged the top of run 22 after its footprint ECO
round, at commit 341abcb with ``-D variant=eco`` on 12 threads, in 47
minutes (DRC 2,819 s of it). It ended SIGNOFF FAIL on six checks:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 4 pins over; worst
         column[3].u_distribution.kb_data[81]$_DFF_P_/D 0.3916 ns (at most 0.32)
   FAIL  slack       pending/hold/*: nothing fails under the pending row
   FAIL  lvs         gds/cells: acl_partition is not drawn as in its library
   FAIL  drc         gds/cells: acl_partition is not drawn as in its library
   FAIL  levels      pending/*: nothing fails under the pending row mtwara_acl:levels
   FAIL  record      power_mw 671.49, recorded as 650.45; synth_cells 19096, recorded as 17907

Two of them are rows that no longer fail: the top's hold and its levels
check both pass now, and the rows are removed. The record check fails
because the rebuilt top differs from run 15 by design (the kept
distribution banks add 1,189 synthesized cells), and is renewed with
``--record``. The other two are real:

* Slew. The key and command buses are selected at the mouth and reach
  column 3's bank 390 um away through BUFx3 repeaters. The same paths hold
  the setup margin (+2.1 ps at SS), and column 3's bank is clocked 70 ps
  before the top's mean arrival, against it. The footprint round cannot
  size a driver. This stays listed in the pending file.
* GDS. The flow's GDS merge adds the shapes of every read cell to the
  cell of that name, so the standard cells and vias that the partition
  shares with the top were drawn twice, and the partition cell was no
  longer the partition's GDS. ``flow/scripts/gds_dedupe.py`` now redraws
  the 191 shared cells from the partition's GDS after the merge, at both
  variants, after which the partition cell in the top's GDS equals the
  partition's GDS shape for shape on every layer. Run 24 judges it.

Everything else passes, as given below.

.. table:: Top sign-off, run 15 (run 14 layout) and run 23 (run 22 layout)

   =============================  =================  =================
   Item                           Run 15             Run 23
   =============================  =================  =================
   Setup, func SS                 +15.2 ps           +2.1 ps
   Hold, func FF                  -6.4 ps            +6.1 ps
   Drop VDD, VSS (2.0%)           1.29%, 1.43%       1.33%, 1.43%
   Port skew clk, ctl_clk (SS)    14.6, 7.5 ps       8.3, 5.1 ps
   Clock slew (60 ps)             n/a                39.1 ps
   Router violations, DRC         0, 0               0, 0
   Mutants                        30/30, 20/20       30/30, 20/20
   Lines, branches                99.1%, 97.1%       99.1%, 97.1%
   Power, TT                      650.5 mW           671.5 mW
   Cells (buffers, ties aside)    n/a                17,936
   Levels                         fail               pass
   =============================  =================  =================

The three worst paths at each corner, from the sign-off reports by
``scripts/worst_paths.py`` (clock arrivals at the registers' clock pins,
capture relative to its own edge):

.. code-block:: text

   setup, func, SS
   u_ingress.valid -> column[3].u_distribution.kb_data[71]   +2.1 ps  depth 8  launch 637.5  capture 518.4
   u_ingress.valid -> column[3].u_distribution.kb_data[76]   +3.8 ps  depth 8  launch 637.5  capture 516.4
   u_ingress.valid -> column[3].u_distribution.kb_data[100] +14.5 ps  depth 8  launch 637.5  capture 517.5
   hold, func, FF
   u_merge.column_source_code[25] -> u_merge.source_code[8]/SI  +6.1 ps  depth 3  launch 326.2  capture 396.4
   u_merge.source_code[48] -> u_overflow.result_code[3]         +7.5 ps  depth 3  launch 328.4  capture 398.1
   u_merge.column_priority[39] -> u_merge.east_rank[6]          +8.5 ps  depth 2  launch 329.0  capture 397.3

The project's own checks on the folders of this run:

.. code-block:: text

   check_floorplan: all checks passed            (33 items, SLVT 7.5% top, 11.2% partition)
   VDD  0.612%  1.0%  1.328%  2.0%  1.940%  3.0%  PASS
   VSS  0.588%  1.0%  1.435%  2.0%  2.023%  3.0%  PASS
   clock_report mtwara_acl func_SS: PASS         (every session of both levels passes)
   flat   u_part2  278.1 ps at the clock pin, pin registers 563.3 to 576.5, 25.3 ps off the mean

Flat timing (``make flat-timing``) passes every path through a partition
boundary, setup at least +39.3 ps at SS and hold at least +6.8 ps at FF,
and finds hold inside each copy equal to the partition's own +5.1 ps. It
fails on one input port path, -14.5 ps at FF from ``key_data[37]``,
because in the flat session the mean arrival that port budgets count
from takes in the partitions' registers (333.1 ps, against the top's own
363.3 ps that sign-off counts from, where the path holds). The scan shift
(``make scan-shift``) passes all 20 chains in 702 s.

The pin registers of every partition lie within 25.3 ps of the top's mean
arrival of 588.6 ps at SS, against 44.4 ps. The east partitions' clock
pins are reached 26 ps before the west ones after routing, where the tree
had them within 4 ps, which is not yet read.

Run 24: the same layout with the mended GDS
-------------------------------------------

With the partition's shared cells redrawn from its GDS
(``flow/scripts/gds_dedupe.py`` on both variants' GDS, as the final and
ECO stages now do), the top hold and levels rows removed, and
``--record``, the sign-off command ran again on the same layout at commit
5d82f5a with ``-D variant=eco`` on 12 threads, in 45 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN mtwara_acl (not signed off): 28 passed; open: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Every check passes except the slew of the column 3 key broadcast, which
stays listed in the pending file with its figure, so the top is not
signed off. ``runs/signoff.csv`` holds the figures of this run.
