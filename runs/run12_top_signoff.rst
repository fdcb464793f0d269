.. =============================================================================
.. run12_top_signoff.rst : first sign-off run of the routed top
.. =============================================================================

======================================
Run 12: first sign-off run of the top
======================================

``signoff run signoff/mtwara_acl.toml`` (12 threads) was started on the
routed top of run 11. The checks that finished are listed below. DRC works
through several hundred windows of the 463 x 404 um die and had finished 12
after 15 minutes, when the run was stopped to leave time for the landing
checks. Routing, DRC, LVS, the levels check and the verdict are therefore
missing, and the run is not a complete sign-off run.

.. table:: Checks that finished

   ===========================================  ============================================
   Check                                        Result
   ===========================================  ============================================
   design, bench, coverage, mutants             pass (mutants 30 of 30 and 20 of 20)
   gatesim, equiv, rtl                          pass
   size, placement, macros, grid, parasitics    pass
   corners, sdc, constrained, exceptions        pass
   crossings                                    pass
   clocks                                       pass, port registers within the window
   power, ir                                    pass; drop VDD 1.29%, VSS 1.32% (2.0%)
   structure                                    2 constant outputs, 4 unread inputs
   electrical                                   67 pins over the slew limit at SS
   slack                                        hold -2.9 ps at FF, 3 endpoints
   ===========================================  ============================================

The lines that the command printed for the misses were:

.. code-block:: text

   fail constant_output: 2 constant outputs not listed under [[allow]] what =
        "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   fail unread_input: 4 unread inputs not listed under [[allow]] what =
        "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   fail slew/func/SS: 67 pins over; worst place6230/A 0.4486 ns (at most 0.32)
   fail hold/func/FF: -0.002943 ns (at least 0), u_merge.pair_source_valid[3]$_DFF_P_/QN
        to u_merge.source_code[45]$_DFF_P_/SI; 3 of 13804 endpoints miss

The structure misses are behaviour of the specification: the slave answers
only OKAY and SLVERR, so bit 0 of each response is always low, and the
registers are 32-bit words, so address bits 1:0 are ignored. They are now
listed under ``[[allow]]`` in the top's configuration with those reasons.
The slew misses call for the slew margin that the partition got in run 10,
and the hold misses for a little more hold margin on scan paths.

With the feed points of 16 um bump pads on a 40 um grid (review R9), the
top's own drop is 1.29% on VDD and 1.32% on VSS, against its 2.0% share.
Added to the run 10 partition's figures (1.65% and 2.61%) the sums are
2.94% and 3.93% against 3.0%, so the partition's VSS grid is what fails
the budget. The drop rests on estimated SRAM power, so it is an estimate.

Project checks on the same layout
=================================

The scan shift simulation passed on the routed netlists of both levels:
the partition's two chains (1,966 and 1,967 flops) and all twenty chains of
the top (1,528 and 1,529 flops in the top's own, 1,968 and 1,969 through
each partition), in 627 s. ``make flat-timing`` read the top of run 11
with eight copies of the run 8 partition. In func mode it found -17.7 ps of
setup at SS inside each partition (the way 3 priority path that run 10
fixed) and, at FF, the merge's -2.9 ps and -0.2 ps from ``u_part2``'s
``rs_tag`` into the top. Hold inside each copy equalled the partition's own
figure (+6.5 ps). In shift mode it read hold misses of up to -270 ps on
scan paths that start at ``ctl_clk`` registers, where sign-off reads -2.9 ps
at worst. The script's ``ctl_clk`` arrival in shift mode (210 ps, against
489 ps for ``clk``) is wrong, most likely because OpenSTA passes no edge
through the control clock gate while its test pin is held high, so the
shift-mode figures of the script are not yet usable.
