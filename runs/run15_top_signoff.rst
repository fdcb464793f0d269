.. =============================================================================
.. run15_top_signoff.rst : full sign-off run of the top
.. =============================================================================

==================================
Run 15: full sign-off run of the top
==================================

``signoff run signoff/mtwara_acl.toml -j 8 --record`` ran every check on
the routed top of run 14 (commit e043151, 65 minutes of which DRC took
55). It is the top's first complete run. Its figures are the top's rows of
``runs/signoff.csv``.

.. table:: Verdict of run 15

   ===========================  ================================================
   Check                        Result
   ===========================  ================================================
   Setup, SS, func and shift    +15.2 ps, 27,788 endpoints timed
   Hold, FF                     -6.4 ps, 3 scan hops; -1.1 ps at TT, 1 hop
   Electrical                   pass, no slew over the limit (67 in run 12)
   Clocks                       pass, port skew 14.6 ps (clk) and 7.5 ps
                                (ctl_clk) at SS, clock slew 31.5 ps at TT
   Routing, LVS                 pass
   DRC                          0 violations on 386 of 1,927 windows
   Drop, VDD and VSS            1.29% and 1.43% against 2.0%
   Bench, coverage, mutants     pass (mutants 30 of 30 and 20 of 20)
   Gate simulation, equiv, rtl  pass
   Crossings, sdc, exceptions   pass
   Power                        650.5 mW at TT, 636.7 mW of it the SRAMs'
                                estimated power
   Levels                       open: the partition's run is not PASS
   ===========================  ================================================

The run printed FAIL on five checks (routing, DRC, LVS, electrical and
record) only because their pending rows had nothing under them any more.
Those rows were removed, which leaves hold and the levels check open.

.. code-block:: text

   fail hold/func/FF: -0.006423 ns (at least 0), u_merge.source_code[52]$_DFF_P_/QN
        to u_merge.source_code[48]$_DFF_P_/SI; 3 of 13804 endpoints miss
   fail acl_partition: build/signoff/acl_partition/report.json says FAIL

The hold misses are the scan hops that run 14 left at -6.4 ps in the flow,
with the same slack, so the flow's final report and sign-off agree. The
drop is at the supply feed points of the bump plan (review item R9) and
rests on the SRAMs' estimated power, so it is an estimate, as are the
slacks of paths through SRAMs, whose views are typical only.

Project checks on the same layout
=================================

The project's own checks read the same layout (the folders of runs 13 and
15).

.. table:: Project checks on runs 13 and 15

   ==================  ===========================================================
   Check               Result
   ==================  ===========================================================
   Scan shift          pass, all 20 chains of the top through the partitions'
                       chains (1,968 and 1,969 flops each), 1,500 s
   Flat timing         func SS setup +15.2 ps; hold -6.4 ps at FF in func and
                       shift, the hop that sign-off reports; across partition
                       boundaries at least +36.7 ps setup and +5.9 ps hold;
                       hold inside each copy equal to the partition's +4.4 ps
   IR sum              VDD 2.94% passes, VSS 4.05% fails against 3.0%, on the
                       run 10 partition's 2.61%
   Clock report        fail at SS: the pin registers of u_part0, u_part1, u_part4
                       and u_part5 arrive about 54 ps after the top's mean, over
                       44.4 ps; TT, FF and shift mode pass
   ==================  ===========================================================

The shift-mode figures of flat timing now agree with sign-off, since the
script leaves the clock gates' test pins unknown. The clock report's miss
comes from the trunk's balance: it aims the partition branches at the
mean of the model's clock tree path (202 ps at SS), while the pin
registers sit about 246 ps inside the partition, and the columns of
u_part0 and u_part1 are reached about 40 ps later than the others. The
next top run should balance against the pin registers' arrival.
