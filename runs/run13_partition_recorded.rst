.. =============================================================================
.. run13_partition_recorded.rst : recorded sign-off run of the partition
.. =============================================================================

==============================================
Run 13: recorded sign-off run of the partition
==============================================

The layout of run 10 was judged again by the full sign-off command, this
time with ``--record`` (``signoff run signoff/acl_partition.toml -j 6
--record``, commit deae4c6, 19 minutes). The bench and model were those of
commit 97d454e, which added the error sweep and the cuckoo fallback runs.
Its figures are the partition's rows of ``runs/signoff.csv``.

.. table:: Verdict of run 13

   ===========================  =============================================
   Check                        Result
   ===========================  =============================================
   Timing, SS setup, FF hold    +15.5 ps and +4.4 ps, 17,472 endpoints
   DRC, LVS, routing            pass
   Gate simulation, equiv       pass
   Electrical, clocks, sdc      pass
   Coverage                     pass
   Power                        79.6 mW (estimate, SRAM power as given)
   Drop, VDD and VSS            1.65% and 2.61% against 1.0%, open
   Mutants, all draw            25 of 30 (83.3%, 85% needed), open
   Mutants, control draw        17 of 20, pass
   Register match to the RTL    338 of 3,930 registers unmatched, open
   Verdict                      OPEN once the stale record row is removed
   ===========================  =============================================

The run printed FAIL only because the pending row for the missing record
no longer had anything under it. The row was removed, which leaves the
three open items above, each in ``signoff/pending``.

Of the 399 RTL registers that the register match finds without a partner,
384 are key pipeline copies (``u_west.key_p2``, ``u_west.key_p3`` and
``u_way0.key``), and the rest are probe and Bloom lookup pipe flags. The
337 unmatched registers are the channels' ``entry`` words and pipe flags
that these feed. The likely cause is that the RTL registers the same
values twice and flat synthesis keeps one copy of each; this is not yet
confirmed.

Of the five mutants that survive the main draw, three need Bloom counter
states that the bench does not reach (a saturated counter, a wrong counter
select, a wrong bit of the third hash), and two look equivalent (the
command-accept paths of ``last_beat`` and ``stack_way``).
