.. =============================================================================
.. design_review.rst : faults found in the plan and their cover
.. =============================================================================

=======================
MTWARA-ACL plan review
=======================

1 Findings
==========

The plan was read against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each fault below is given with its failing case, its severity,
the fix now in the specification, and the test or run that covers it. The
run names are those of the testbench (``+test=NAME``) and of the sign-off
configurations.

.. table:: Review findings

   ====  ========  ===========================================  ==========================================  ============================================
   Id    Severity  Failing case                                 Fix or reason for none                      Covered by
   ====  ========  ===========================================  ==========================================  ============================================
   R1    critical  A cuckoo walk that revisits a slot writes    The slots of a path are distinct; a bucket  bench ``directed`` (revisit forced from the
                   over the only copy of a moved rule.          with both ways on the path ends the walk    hash constants), insert-engine assertion on
                                                                as a failure (specification 4.2).           distinct slots, every installed rule looked
                                                                                                            up after every insert in ``fill``
   R2    critical  The gated probe register leaves the          Only the 128-bit probe key is gated;        bench ``workload`` (spilled rules among
                   overflow source's tag and valid stale, so    valid, code word and Bloom answers travel   misses, zero sequence errors), four-state
                   the sequence check fails on healthy          ungated; Bloom answers held low during the  Icarus run
                   lookups.                                     clear (specification 2.6, 6.2).
   R3    major     A merge by priority alone loses a            Order by hit, then priority, then owner     bench ``directed`` (priority-0 match,
                   priority-0 match and depends on placement.   partition (specification 2.1, 2.7).         equal priorities in partitions 4 and 1,
                                                                                                            spilled against resident)
   R4    major     No path brings a resident entry back to the  Each channel returns one corrected entry    bench ``directed`` (insert with moves,
                   spine for moves and readback.                with flags one stage after P5               lookup of the moved rule, read of its new
                                                                (specification 3).                          slot); global-route congestion in the
                                                                                                            channel gaps
   R5    major     The prediction is misaligned, and an         The prediction is tapped at ingress and     bench ``workload`` (counting tags, no
                   injected tag error at ingress is invisible.  aligned to cycle 13; injection is after     error), bench ``directed`` (one injection,
                                                                the encoder and the tap (specification 5).  exactly one error)
   R6    critical  A reset of one domain alone leaves a         Command state in the core domain, copied    bench ``resets`` (each reset alone, in
                   command half done or run twice.              at acceptance; SLVERR while busy; rst_n     every cycle of a transfer, both together,
                                                                ends a command as reset; the core's reset   at minimum length, random start)
                                                                reaches the slave first (specification
                                                                6.2, interface 3).
   R7    major     A move re-encodes a word with an             A way flagged uncorrectable is never a      bench ``directed`` (double error by raw
                   uncorrectable error.                         victim and never rewritten by a move        write, then a walk); assertion on SRAM
                                                                (specification 4.2).                        write data
   R8    major     A Bloom write meets a lookup read of the     Bloom writes only in idle slots; the        bench ``directed`` (same-block spill among
                   same row in the two-port SRAM.               SRAM model returns X on a same-row read     lookups); assertion on the SRAM's rows
                                                                and write (specification 2.5).
   R9    major     One feed point per bump does not hold the    16 um bump pads on a 40 um grid, each as    ``signoff run`` of the top, ``--only ir``,
                   top's 2.0% IR share.                         feed points on the M9 straps under it.      and the sum with the partition's figure
   R10   major     Ports fanning straight to far registers      Every top port ends on a register at the    ``signoff run`` of the top, ``--only
                   spread the port clock arrivals.              strip's mouth; partition chains begin and   timing`` (clocks items of ``rst_n``,
                                                                end on top scan flops there.                ``scan_*``); flat timing of the chain ends
   R11   minor     An AXI budget longer than a core period      Every ``s_axi`` port meets only             ``signoff run`` of the top, ``--only
                   leaves no time for a path into ``clk``.      ``ctl_clk`` registers.                      timing``, ``s_axi_*`` port items
   R12   n/a       Locked cell ceilings are twice the           Not adopted: the ceiling is set at twice    the project's cell report at every
                   estimates.                                   each estimate; the estimates are held by    synthesis
                                                                the project's cell report.
   ====  ========  ===========================================  ==========================================  ============================================

2 Second reading
================

A second reading of the plan found the cases below. Each is given with the
rule now in the specification and its cover.

.. table:: Cases of the second reading

   ====  ========  ===========================================  ==========================================  ============================================
   Id    Severity  Failing case                                 Fix or reason for none                      Covered by
   ====  ========  ===========================================  ==========================================  ============================================
   S1    major     Rows of 12 um between macros in the SEC-DED  Channels between macros are at least       the project's floorplan check (row length
                   channels get no well taps.                   14 um clear, halos included; narrower       and tap distance), ``signoff run --early``
                                                                rows are blocked (integration notes 4).     tap rule
   S2    major     The phase of ``ctl_clk_en`` is not defined,  ``ctl_clk_en`` is high in the core cycle   bench (every run drives the stated phase);
                   so ``ctl_clk`` can run one core cycle off    ending at each control-clock edge, and      constraints time it as an input of the gate
                   the AXI master.                              drives the gate without a register
                                                                (specification 6.1).
   S3    critical  A command held across ``rst_n`` runs after   During reset and clear the controller       bench ``resets`` (reset started in every
                   the clear on the emptied tables.             acknowledges and discards a held request,   cycle of a COMMAND transfer)
                                                                and the outcome reads reset
                                                                (specification 6.2).
   S4    major     Reinserting a rule whose stored copy has an  Insert and delete rewrite a flagged slot   bench ``directed`` (R7 case, reinsert of the
                   uncorrectable error makes a second copy.     whose corrected value matches; moves never  flagged rule)
                                                                pick it (specification 4.2, 4.3).
   S5    major     Keys sent in the first cycles after          ``key_valid`` is qualified with the port's  bench ``resets`` (a key in the first cycle
                   ``rst_n`` ends are lost.                     ``rst_n`` at ingress; the core reset's      after ``rst_n`` rises returns its result)
                                                                start is delayed, its end is not
                                                                (specification 6.2).
   ====  ========  ===========================================  ==========================================  ============================================
