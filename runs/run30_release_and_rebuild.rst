.. =============================================================================
.. run30_release_and_rebuild.rst : release bars and a clean rebuild of the base
.. =============================================================================

======================================================
Runs 30 to 32: release bars and a clean rebuild
======================================================

Release bars
------------

The base partition and the base top were judged again with the release
bars, on the layouts that runs 20 and 27 signed off, each in an output
folder of its own so that the sign-off folders of runs 20 and 27 stay as
they were. At a release an open item fails and an extra bench does not
count.

.. table:: Release runs of the base design

   ===  ============================================  ========  =======  ============
   Run  Command                                       Commit    Time     Verdict
   ===  ============================================  ========  =======  ============
   30   ``signoff run signoff/acl_partition.toml      d7b2f96   31 min   SIGNOFF PASS
        --release -j 3``                                                 (29 passed)
   31   ``signoff run signoff/mtwara_acl.toml -D      4969204   2 h 12   SIGNOFF PASS
        variant=slew --release -j 3``                           min      (30 passed)
   ===  ============================================  ========  =======  ============

.. code-block:: text

   SIGNOFF PASS acl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mtwara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run took most of its time in mutants (82 minutes) and DRC,
beside other runs on the machine. Its figures equal run 27's (setup
+1.5 ps at SS, hold +6.1 ps at FF, 25,280 cells), and the partition's
equal run 20's.

Clean rebuild
-------------

``make signoff`` was started on a clean checkout of commit 4580eff, in a
folder of its own with an empty build folder, on 8 threads (run 32). It
rebuilt the partition through routing, the final stage and its views,
and the top through synthesis, placement, the clock tree, routing and the
footprint round. The results that it had written when this record was
made are identical, file for file, to the ones that the sign-off runs
judged:

.. table:: Clean rebuild against the signed-off build

   ================================================  ==========
   File                                              Same bytes
   ================================================  ==========
   partition ``base/6_final.def``                    yes
   partition ``base/6_final.v``                      yes
   top ``base/6_final.def`` (route of run 22)        yes
   top ``eco/6_final.def`` (footprint round)         yes
   ================================================  ==========

The synthesized netlists differ only in the source paths that Yosys
writes into them, and a GDS differs in its time stamps. The rebuild then
went on with the top's slew round. It had not reached the late change,
the sign-off runs or the project's checks when this record was made, so
the done-criterion of one ``make signoff`` from a clean checkout is not
met yet.
