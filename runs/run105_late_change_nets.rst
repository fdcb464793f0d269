.. =============================================================================
.. run105_late_change_nets.rst : late change with fewer rerouted nets
.. =============================================================================

==============================================================
Runs 105 to 110: the late change within its rerouted-net goal
==============================================================

Run 97 left the late change open on its goal of at most 200 rerouted nets
(specification section 9.4) with 219. The figure is the count of nets
whose pins or wires differ from the signed-off base. A comparison of the
nets sections of the base's and the change's final DEFs gave its parts:

.. table:: Rerouted nets of run 97 by kind

   ==============================================  ====
   Kind                                            Nets
   ==============================================  ====
   Outputs of new cells                            156
   Start nets that gained or lost a pin            47
   Held nets released on new cells' shapes         13
   Held nets released at router markers            3
   Sum                                             219
   ==============================================  ====

Four parts of that count had causes of their own.

* Far-load buffers. Of the 14 buffers that take new loads more than
  20 um from a start net's driver, 7 sat on the old data nets of
  ``u_engine.ur_data[31:16]``, whose drivers stand 16 to 20 um from
  their flops. The merge gate of each bit sits beside the flop, where
  the old net already ended, so the buffer only split the old route.
  A load now counts as far only when it also lies more than 20 um from
  every pin that the net had. Six buffers remain, on the four
  uncorrectable flags, the P5 lookup valid and one hit copy.
* Clock and scan enable. Each new flop joined the leaf buffer and the
  scan enable branch nearest to it, which changed six leaf nets and four
  scan enable nets for 16 flops in one 8 by 10 um group. The new flops
  now share the scan enable branch nearest to their centre (``net4047``,
  timed in shift mode alone, at 10 ns) and a leaf buffer of their own,
  a copy of the nearest leaf buffer (``clkbuf_leaf_147_clk``) on its
  parent net, placed at their centre. Two nets change in place of ten.
* Hold buffers. The hop from ``u_way2.hit`` to ``u_east.entry[159]``
  got a hold buffer because its net had lost a load, although the flop
  input stayed on it. Only flop inputs that the change connects are now
  buffered; none needed one in this run.
* Releases on new cells. The placement step moved each new cell to where
  the fewest held M2 wires cross it, within 10 rows and 80 sites, but
  did not see the flops' M2 pin shapes, on which the routing step then
  releases every held wire within spacing. Seven new flops kept 9 such
  wires in a first try of the new rules. The step now reads the M2 pin
  shapes of every master, counts a held wire within spacing of one as
  20 um of half perimeter more, and searches 20 rows and 160 sites:

.. code-block:: text

   held nets over new cells: 193 before, 62 after, 9 on M2 pin shapes, -146.4 um of half perimeter
   held nets over new cells: 193 before, 21 after, 0 on M2 pin shapes, -336.7 um of half perimeter

The second line is the wider window, with less wire than before the
move. The four rules are in commit 6652fd8. The late change was laid out
again on run 78's base on 4 threads (run 105, ``make
eco-partition-views``), and the top on it (``make top-late-change``).

.. code-block:: text

   [INFO FLW-0613] new flops on net4047 and on a copy of clkbuf_leaf_147_clk
   [INFO FLW-0625] 6 start nets pass their far new loads through a buffer
   [INFO FLW-0631] 0 hold buffers on new flop inputs
   [INFO FLW-0621] wires of 39 nets destroyed, 147 new or unrouted nets
   [INFO FLW-0623] pass 1: 23415 unchanged nets held for the router, 0 released on new cells' shapes, 0 released in all
   [INFO FLW-0624] pass 1: 1 held nets to release: _00139_
   [INFO FLW-0632] pass 3: 0 markers pair a rerouted net with a held one

Pass 1 left 23 markers between a rerouted and a held net and one held
net, ``_00139_``, at an end-of-line keep-out of a new flop's pin, which
pass 2 released. Passes 2 and 3 left 3 and 0 markers, where run 97
needed 11 passes, and the stage took 29 minutes.

.. table:: Late change before and after

   ==============================  ==============  ==============
   Figure                          Run 97          Run 105
   ==============================  ==============  ==============
   Cells added                     156             147
   Far-load and hold buffers       14 and 2        6 and 0
   Start nets changed              47              39
   Held nets released              16              1
   Nets rerouted                   219             187
   Routing passes                  11              3
   Setup at SS, hold at FF (ps)    +1.7, +6.5      +4.2, +6.1
   ==============================  ==============  ==============

The slacks are the flow's, on its own extraction.

Sign-off
--------

An early run of the command on the changed partition alone was stopped
unfinished in favour of run 106, ``make signoff`` with the late change
recording (``ECO_SIGNOFF_ARGS=--record``), which found every stage built
and judged all four configurations, the base ones with the release bars
(runs 107 to 110):

.. code-block:: text

   SIGNOFF PASS acl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN acl_partition_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mtwara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN mtwara_acl_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The changed partition passes its goals (147 cells added, 187 nets
rerouted), its frozen check and every timing, routing and DRC item, and
stays open only on its equiv tool row: the command at version 1.6d left
the same 48 of 3,949 registers undecided, the hash and SEC-DED registers.
The top on it follows through its levels check. The goal's row was
removed from the pending list before the run.

Every project check of run 106 passed; ``make signoff`` ended with an
error only because the changed partition and the top on it end SIGNOFF
OPEN. The base design's figures are those of run 100.

.. table:: Project checks of run 106 on the late change

   =========================  ===============================
   Check                      Late change
   =========================  ===============================
   Scan shift                 20 chains, PASS
   Four-state run             PASS
   Floorplan rules, SLVT      13.1% and 7.4%, PASS
   Flat timing, setup, hold   +4.3 ps, +5.4 ps, PASS
   IR drop sum, VDD and VSS   1.92% and 2.02%, PASS
   Clock report               PASS
   Cone proof                 48 registers proved, PASS
   Views check                pins and LEF as the base's, PASS
   =========================  ===============================

``make check`` passed on a clean clone of commit 6652fd8 with an empty
``HOME`` in 9 minutes, at a low priority beside the project checks.
Nothing of this record ran on the grade, whose layouts and scripts are
unchanged since run 78; the scripts changed here serve the late change
alone.
