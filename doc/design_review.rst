.. =============================================================================
.. design_review.rst : faults found in the plan and their cover
.. =============================================================================

======================
MTWARA-ACL plan review
======================

1 Findings
==========

The plan was read against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each fault below is given with its failing case, its severity,
the fix now in the specification, and the test or run that covers it. The
run names are those of the testbench (``+test=NAME``) and of the sign-off
configurations.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - critical
     - A cuckoo walk that revisits a slot writes over the only copy of a moved rule.
     - The slots of a path are distinct; a bucket with both ways on the path ends the walk as a failure (specification 4.2).
     - bench ``cuckoo`` and ``partitions_*`` (revisit forced from the hash constants, every rule looked up after every insert); insert-engine assertion on distinct slots
   * - R2
     - critical
     - The gated probe register leaves the overflow source's tag and valid stale, so the sequence check fails on healthy lookups.
     - Only the 128-bit probe key is gated in the lookup path; valid, code word and Bloom answers travel ungated; Bloom answers are held low during the clear (specification 2.6, 6.2).
     - bench ``workload`` (spilled rules among misses, no sequence error); four-state Icarus run
   * - R3
     - major
     - A merge by priority alone loses a priority-0 match and depends on placement.
     - Order by hit, then priority, then owner partition (specification 2.1, 2.7).
     - bench ``merge`` (priority-0 match, equal priorities in partitions 4 and 1, spilled against resident)
   * - R4
     - major
     - No path brings a resident entry back to the spine for moves and readback.
     - Each channel returns one corrected entry with its flags one stage after P5 (specification 3).
     - bench ``cuckoo`` and ``partitions_*`` (moves, lookup of the moved rule, read of its new slot); global-route congestion in the channel gaps, not run yet
   * - R5
     - major
     - The prediction is misaligned, and an injected tag error at ingress is invisible.
     - The prediction is tapped at ingress and present in cycle 13; injection is after the encoder and the tap (specification 5).
     - bench ``workload`` (counting tags, no error); bench ``registers`` (one injection, exactly one error)
   * - R6
     - critical
     - A reset of one domain alone leaves a command half done or run twice.
     - Command state in the core domain, copied at acceptance; SLVERR while busy; ``rst_n`` ends a command as reset; the core's reset reaches the slave first (specification 6.2, interface 3).
     - bench ``core_reset``, ``axi_reset``, ``both_resets`` and ``random_start`` (each alone, in every cycle of a transfer, both together, at minimum length)
   * - R7
     - major
     - A move re-encodes a word with an uncorrectable error.
     - A way flagged uncorrectable is never a victim and never rewritten by a move (specification 4.2).
     - bench ``cuckoo`` (double error by raw write, then a walk); assertion on SRAM write data
   * - R8
     - major
     - A Bloom write meets a lookup read of the same row in the two-port SRAM.
     - Bloom writes only in idle slots; the SRAM model returns X on a same-row read and write (specification 2.5).
     - bench ``merge`` (same-block spill among lookups); assertion on the SRAM's rows
   * - R9
     - major
     - One feed point per bump does not hold the top's 2.0% IR share.
     - 16 um bump pads on a 40 um grid, each as feed points on the M9 straps under it.
     - ``signoff run`` of the top on the feed points of ``make top-bumps``, and ``make ir-sum`` with the partition's figure: the top of run 22 reads VDD 1.33% and VSS 1.43% against 2.0% (runs 23, 24 and 27), the partition 0.61% and 0.59% against 1.0% (run 20), and the sums 1.94% and 2.02% pass against 3.0%; the rebuilt base (runs 35 and 36, and runs 40 and 42 of the one ``make signoff`` of run 39) and the top on the changed partition (runs 34 and 38, and runs 41 and 43) read the same
   * - R10
     - major
     - Ports fanning straight to far registers spread the port clock arrivals.
     - Every top port ends on a register at the strip's mouth; partition chains begin and end on top scan flops there.
     - The port registers are fixed at the mouth before placement (run 9); the top's clocks check passes in runs 23, 24, 27, 36, 38, 42 and 43 (port skew 8.4 ps for clk and 5.1 ps for ctl_clk at SS in run 27); ``make scan-shift`` flushes all 20 chains of run 22's netlists, of run 27's and of the base and changed designs of runs 33 and 39, whose chain ends sit at the mouth
   * - R11
     - minor
     - An AXI budget longer than a core period leaves no time for a path into ``clk``.
     - Every ``s_axi`` port meets only ``ctl_clk`` registers.
     - ``signoff run`` of the top: in runs 23, 24, 27, 36, 38, 42 and 43 the sdc check (AXI budgets of 980 ps) and every setup and hold item pass at every corner and mode
   * - R12
     - none
     - Locked cell ceilings are twice the estimates.
     - Not adopted: the ceiling is set at twice each estimate, and the estimates are held by the project's cell report.
     - cell counts at every synthesis, ``runs/index.rst``

2 Second reading
================

A second reading of the plan found the cases below. Each is given with the
rule now in the specification and its cover.

.. list-table:: Cases of the second reading
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1
     - major
     - Rows of 12 um between macros in the SEC-DED channels get no well taps.
     - Channels between SRAMs hold at least 14 um of rows beside the 2 um halos (18 um columns), and shorter rows are removed (specification 7.1).
     - the floorplan check (rows and taps); ``signoff run --early`` tap rule
   * - S2
     - major
     - The phase of ``ctl_clk_en`` is not defined, so ``ctl_clk`` can run one core cycle off the AXI master.
     - ``ctl_clk_en`` is high in the core cycle that ends at each control-clock edge and drives the gate without a register (specification 6.1).
     - every bench run drives the stated phase; the constraints time it as an input of the gate
   * - S3
     - critical
     - A command held across ``rst_n`` runs after the clear on the emptied tables.
     - During reset and clear the controller acknowledges and discards a held request, and the outcome reads reset (specification 6.2).
     - bench ``core_reset`` (reset started in every cycle of a COMMAND transfer)
   * - S4
     - major
     - Reinserting a rule whose stored copy has an uncorrectable error makes a second copy.
     - Insert and delete rewrite a flagged slot whose corrected value matches; moves never pick it (specification 4.2, 4.3).
     - bench ``cuckoo`` (reinsert of the flagged rule updates it in place)
   * - S5
     - major
     - Keys sent in the first cycles after ``rst_n`` ends are lost.
     - ``key_valid`` is qualified with the port's ``rst_n`` at ingress; the core reset's start is delayed, its end is not (specification 6.2).
     - bench ``core_reset`` (keys in the cycles after ``rst_n`` rises return results)

3 Late change review
====================

A reading of the late change against the requirements and the base plan
found the cases below. Each is given with the rule now in the
specification and its cover. Every check named below is in the patched
benches, which the sign-off command's bench check ran on the changed
design in its final runs (runs 41 and 43 of run 39), and ``make
eco-mutants`` judges the partition bench on 16 mutants of the change.

.. list-table:: Cases of the late change
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - L1
     - major
     - A lookup that reads two flagged ways added one to the count, so the count gave affected lookups rather than the errors that each partition must count.
     - Each qualified lookup adds the number of its four ways flagged uncorrectable (0 to 4), and an addition that would pass 0xFFFF leaves 0xFFFF. The status read loads the increment of its own cycle (specification 9.2, 9.4).
     - ``errors`` run of the partition bench (lookups with one to four flagged ways, 16,384 lookups of four flagged ways past 0xFFFF) and of the top bench in the patched benches (``eco/tb.patch``), which pass 12 of 12 and 5 of 5 runs
   * - L2
     - major
     - A double error in the valid bit of a rule's only copy leaves a slot that a reinsert does not find, so the reinsert places a second rule, against the promise that a reinsert or delete recovers every flagged rule.
     - Update and delete take only a valid slot whose value as read equals the command's. Recovery by reinsert or delete is limited to errors that leave the valid bit and value intact. The other outcomes are stated, with the clear by write raw of the all-zero word and the resident count that stays one too high (specification 9.1).
     - ``errors`` run of the partition bench (valid bit of the only copy flipped, then reinsert, delete, raw clear and a refused care mask write) in the patched benches (``eco/tb.patch``), which pass 12 of 12 and 5 of 5 runs
   * - L3
     - minor
     - Lookups of a flagged row in the three cycles before a one-cycle ``rst_n`` at the partition pins are still in the count after the reset, and the qualifier of the increment was not named.
     - The increment takes the P5 lookup valid that is qualified with the table clear and gates ``rs_hit``. ``rst_n`` must be low for 6 cycles at the partition pins, which the top's 16-cycle minimum gives with 14, and the count is undefined after ``test_mode`` until ``rst_n`` (specification 9.2).
     - ``errors`` run of the partition bench (lookups of a flagged row in the six cycles up to a 6-cycle ``rst_n``, and during the clear) in the patched benches (``eco/tb.patch``), which pass 12 of 12 and 5 of 5 runs
   * - L4
     - minor
     - With the count at 0xFFFF, flagged ways read between two status commands are returned by no read, so the top bench's check that the reads of a partition sum to the model's count fails.
     - The meeting row states that a flagged way is returned by exactly one status read unless the count stands at 0xFFFF or ``rst_n`` comes first. The models keep the saturating count over each interval between reads (interface 3, specification 9.2, 10.2).
     - ``errors`` run of both benches (more than 65,535 flagged way reads between two status commands) in the patched benches (``eco/tb.patch``), which pass 12 of 12 and 5 of 5 runs

4 Speed grade review
====================

A reading of the 1.2 GHz grade (specification section 11) against the
requirements and the release 1.0 layouts found the cases below. Each is
given with the rule now in the specification and the test or run that
covers it.

.. list-table:: Cases of the speed grade
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G1
     - serious
     - ``ctl_clk`` shortens from 1,777.6 to 1,666.6 ps, so a control-clock path loses 111.0 ps. With 980 ps outside, an ``s_axi`` input keeps 659.6 ps inside, and the read address runs through the decode and the readback multiplexer to ``s_axi_rdata``: -51.1 ps on run 39's layouts at 833.3 ps.
     - The AXI4-Lite class is listed with its loss (specification 11.2) and closed by repair of the decode at the grade's period. A register behind ``s_axi_araddr`` stays in reserve, because it would change the port's behaviour.
     - the port items of ``s_axi_*`` and ``ctl_clk_en`` in the grade top's sign-off at SS in func mode, which pass (runs 53, 58 and 68); the class table (``make grade-classes`` on run 39's layouts)
   * - G2
     - serious
     - Run 39's flat setup through the partition pins, +36.5 ps, becomes -19.0 ps at 833.3 ps. The worst path is the scan hop from ``u_test_ports.partition_scan_in`` into the eastern partitions' first scan flop, which the top alone times at +67.4 ps on the partition's view.
     - The flat classes are listed (specification 11.2). Flat timing of the grade with all eight copies, both modes, SS and FF, is part of ``make signoff-1200``, and the crossing is repaired on the routed top where it misses.
     - ``flat-timing`` part of ``make signoff-1200`` (runs 56 and 66, and by hand on runs 53 and 49): every boundary passes in both modes at SS and FF (+17.3 ps setup, +12.0 ps hold)
   * - G3
     - minor
     - The grade carries the late change, whose worst path, ``u_way0.hit`` through the uncorrectable gate to ``rs_priority[2]``, falls from +18.6 to -36.9 ps, a class other than the update command to the hash rows (-32.0 ps).
     - Section 11.2 lists the changed partition's classes. The grade synthesizes the patched RTL at 833.3 ps, which folds the change's gates into the select.
     - the class table on run 39's layouts; the grade partition's sign-off, which passes (runs 49, 50, 57, 59, 67 and 69, +21.1 ps)
   * - G4
     - minor
     - A change in ``rtl/`` would alter release 1.0's frozen base, against which the late change's patch applies exactly, and a patch in the late change's folder would be applied to release 1.0's late change.
     - The grade's patches lie in ``grade/`` and apply after the late change's to a copy of their own, with design files of their own (specification 11). The constraints of release 1.0 read the grade's period only where a grade file sets it.
     - ``make signoff`` after the grade landed (run 61, commit 6f0802e), on release 1.0's layouts rebuilt in the clean clone of run 56: every figure of runs 62 to 65 equals run 39's, and again at commit 6f3cd85 in the clone of run 66 (run 71, runs 72 to 75)
   * - G5
     - minor
     - The locked open-items row ``*`` would also let a row under a release 1.0 configuration pass the lock check.
     - No change. ``make signoff`` judges release 1.0's base configurations with ``--release``, which admits no open item, and the README names every row.
     - ``make signoff`` after the grade landed (run 61): both base configurations SIGNOFF PASS with ``--release`` (runs 62 and 64, and runs 72 and 74 in run 71)
