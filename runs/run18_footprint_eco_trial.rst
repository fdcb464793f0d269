.. =============================================================================
.. run18_footprint_eco_trial.rst : hold repair without rerouting
.. =============================================================================

=========================================================
Run 18: footprint ECO round on the routed top of run 14
=========================================================

The resizer's hold repair on a routed level inserts buffers, and the
router then routes every net with a guide again, which at the top takes as
long as the route stage (about two hours, in the trials of the ECO stage).
Run 14 ended with three hold misses at FF, all scan hops between
columns, the worst -6.4 ps.

The kit's SLVT, LVT and RVT flavours of a cell share its footprint and its
pin shapes. Their LEF views differ only in the implant obstruction layer
(``LVTN`` against ``RVTN`` for ``SDFHx1``), so a flavour swap leaves every
wire connected. ``ECO_MODE=footprint`` makes the ECO round swap cells on
hold paths to the next slower flavour (SLVT to LVT, LVT to RVT), keeping a
swap only when the hold slack at its endpoint improves and the setup slack
through the cell stays at 5 ps or more. A swap counts as the same
placement, so no wire is taken off and the router does not run.

The round ran on run 14's results with the scripts of the commit that
adds it, on 2 threads, repairing to 5 ps over hold at FF:

.. code-block:: text

   [INFO FLW-0551] u_merge.source_code[52]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R,
                   hold at u_merge.source_code[48]$_DFF_P_/SI -6.4 -> 4.2 ps
   [INFO FLW-0552] 7 cells swapped to a slower threshold voltage
   [INFO FLW-0531] wires of 0 nets destroyed, 0 nets without wires
   [INFO FLW-0534] no net changed, detailed routing not needed

The round's summary, with the final column taken on a fresh extraction of
the swapped layout, is given below.

.. table:: Run 14 before and after the footprint round (flow figures)

   ===================  ==========  ==========
   Item                 Run 14      Round
   ===================  ==========  ==========
   Setup, SS            +15.2 ps    +15.2 ps
   Hold, FF             -6.4 ps     +4.2 ps
   Slew and cap misses  0           0
   Nets rewired         n/a         0
   Cells swapped        n/a         7
   ===================  ==========  ==========

Two faults of the first tries were fixed before this result. The path
objects of the timing engine do not survive a swap, and reading them after
the first swap crashed the session, so the paths are now read into names
first. The routed top holds five nets without wires (pins with no load),
which the round first took as open and sent to the router, so nets that
had no wire before the round now count only if their pins change.

Timing read straight after the swaps gave -1,517 ps of setup at SS, which
the extraction after the round did not confirm. The round now reads the
unchanged parasitics again before it records its figures, and a second
round so made read +15.2 ps there, as the extraction does. The round also
swaps cells on setup paths to faster flavours, keeping hold at its margin
through each cell; run 14 had no setup path to mend. The swapped
layout of run 14 was not judged by the sign-off command, because the top
was rebuilt on the run 16 partition next.
