.. =============================================================================
.. run94_clock_round.rst : clock round of the 1.0 top, late change again
.. =============================================================================

===============================================================
Runs 94 to 104: the top's clock round and the late change again
===============================================================

Run 78 left release 1.0 open on two counts. Its top failed the clock
slew limit at the typical corner at two pins, and its late change kept
four router markers where a held base wire met a new flop. Both were
repaired on the routed databases of run 78, by one new round on the top
and one new rule in the late change's routing passes (commit 0308e66).
The grade's top was also judged with the release bars (run 94), which
run 93 had not finished.

Clock slew at the top
---------------------

Runs 87 and 88 failed one item in both modes:

.. code-block:: text

   fail slew/func/TT: 83.63 ps (at most 60), u_overflow.probe_key[85]$_DFF_P_/CLK; 2 of 6692 pins over

The two flops hang on the leaf net ``clknet_4_15__leaf_u_overflow.probe_clk``
with four others. Its BUFx12f stands at x = 119 um in the channel between
the partition rows, and its sinks reach x = 171 um, 54 um away. The
router took the wire from x = 142 um up to y = 216 um on M2 and M3 and
back down to the flops at y = 200 um, around the densest part of the
channel, so 18.4 fF of wire hung behind the buffer's own 13.3 ps edge:

.. code-block:: text

   clkbuf_4_15__f_u_overflow.probe_clk/Y    slew 13.3 ps
   u_overflow.probe_key[82]$_DFF_P_/CLK     slew 42.3 ps   22 um from the buffer
   u_overflow.probe_key[85]$_DFF_P_/CLK     slew 83.6 ps   52 um
   u_overflow.probe_key[87]$_DFF_P_/CLK     slew 83.4 ps   46 um

``make top-clock`` is a new round on the slew round's layout. It splits
each leaf net that has a sink over ``ECO_CLOCK_SLEW`` (60 ps) at the slow
corner, the only limit that the flow's corners can read against the
typical one, by moving its sinks beyond ``ECO_CLOCK_REACH`` (30 um) to a
copy of the leaf buffer on the same parent net. Only the copy is placed,
with every other cell locked, and the changed nets and the copy's
neighbours are routed again.

The first try (run 95) split every leaf net with a sink beyond 30 um,
three in all, and put each copy at its sinks' centre. The far sink of
``clknet_4_11__leaf_u_overflow.probe_clk``, 64 um from its buffer and
within the limit, then got its clock through a copy at the end of a
64 um wire, 20 ps late, and the round ended at -10.5 ps setup and
-5.7 ps hold on paths from and to ``u_overflow.probe_key[23]``. The
second try (run 96) splits only by slew and puts the copy halfway
between the buffer and the moved sinks, so that each wire is half as
long. It split one leaf net:

.. code-block:: text

   [INFO FLW-0701] clknet_4_15__leaf_u_overflow.probe_clk: 87.4 ps at a sink, 2 sinks beyond 30 um
   [INFO FLW-0701] clknet_1_1__leaf_clk_gate_1: 60.2 ps at a sink, 0 sinks beyond 30 um
   [INFO FLW-0702] clkbuf_4_15__f_u_overflow.probe_clk_split at (143.867, 198.852) takes 2 sinks of clknet_4_15__leaf_u_overflow.probe_clk

.. table:: Clock round of release 1.0's top, flow figures at SS and FF

   =======================  ===========  ===========  ===========
   Figure                   Slew round   Run 95       Run 96
   =======================  ===========  ===========  ===========
   Leaf nets split          n/a          3            1
   Setup at SS (ps)         +11.3        -10.5        +11.0
   Hold at FF (ps)          +5.4         -5.7         +5.4
   Split sinks' slew (ps)   87.4         12.3         30.6
   Nets rewired             n/a          16           5
   Router markers           0            0            0
   =======================  ===========  ===========  ===========

The router's pass over the whole top took 40 minutes on 11 threads in
run 96, although five nets changed. The sign-off command's run on
run 96's layout (run 98) found the clock slew at 35.9 ps at most, at
``u_overflow.probe_key[23]`` and no pin over the limit, with setup
+13.5 ps and hold +5.4 ps as before.

Late change
-----------

The four markers of run 86 lay at one wire end:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_00139_ inst:u_engine.error_count\[11\]$_SDFF_PP0_
           bbox = (76.4510, 172.6380) - (76.4800, 172.6560) on Layer M2

The held base net ``_00139_`` ends within the end-of-line keep-out of
the new flop's pin, but not within plain spacing of its shapes, so the
release of held wires on new cells' shapes before routing passes it.
The check between passes released a held net only at a marker that also
names a rerouted net, and this marker names an instance. The check now
reads a marker's instances too, and releases a held net at a marker that
names a new cell. The late change was laid out again on run 78's base on
4 threads (run 97), and released ``_00139_`` in pass 2:

.. code-block:: text

   [INFO FLW-0624] pass 1: 1 held nets to release: _00380_
   [INFO FLW-0624] pass 2: 1 held nets to release: _00139_
   [INFO FLW-0624] pass 4: 1 held nets to release: _00387_

The checks after passes 2 to 11 found 29, 11, 5, 5, 3, 1, 1, 4, 2 and 0
markers that pair a held net with a rerouted net or a new cell, and the
sign-off command's routing and DRC checks pass (run 99). The release costs two more rerouted nets, 219 against the goal
of 200 (217 in run 86), and the equiv check leaves the same 48 registers
undecided. The top was then made again on the changed partition from the
clock round's layout (``make top-late-change``).

Sign-off
--------

Runs 98 and 99 are the sign-off command's runs by hand with
``--record`` on runs 96 and 97, run 100 is ``make signoff`` with the late
change recording, and runs 101 to 104 are its runs of the command, the
base ones with the release bars.

.. code-block:: text

   SIGNOFF PASS mtwara_acl_1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL mtwara_acl (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL acl_partition_eco (not signed off): 26 passed; failed: routing; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record

Runs 98 and 99 failed only on pending rows under which nothing failed
any more (``mtwara_acl:clocks:slew/*/TT`` and the two routing rows of the
late change), which were then removed. ``make signoff`` then found every
stage built and judged all four configurations:

.. code-block:: text

   SIGNOFF PASS acl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN acl_partition_eco (not signed off): 27 passed; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mtwara_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN mtwara_acl_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Release 1.0's base design thus passes with the release bars at both
levels (runs 101 and 103). The late change stays open on its equiv tool
row and on the rerouted-net goal, and the top on it only through its
levels check, which reads the changed partition's verdict.

Every project check of run 100 passed. The table gives the figures.

.. table:: Project checks of run 100

   =========================  ===============================  ===============================
   Check                      Base design                      Late change
   =========================  ===============================  ===============================
   Scan shift                 20 chains, PASS                  20 chains, PASS
   Four-state run             PASS                             PASS
   Floorplan rules, SLVT      13.0% and 7.4%, PASS             13.1% and 7.4%, PASS
   Flat timing, setup, hold   +13.5 ps, +5.4 ps, PASS          +1.8 ps, +5.4 ps, PASS
   IR drop sum, VDD and VSS   1.92% and 2.02%, PASS            1.92% and 2.02%, PASS
   Clock report               PASS                             PASS
   Cone proof                 n/a                              48 registers proved, PASS
   Views check                n/a                              pins and LEF as the base's, PASS
   =========================  ===============================  ===============================

``make signoff`` ended with an error only because the changed partition
and the top on it end SIGNOFF OPEN. Nothing of this record ran on the
grade, whose layouts are unchanged since run 78.

.. table:: Sign-off figures of release 1.0 before and after

   ==============================  ==============  ==============
   Figure                          Runs 86 to 88   Runs 98 and 99
   ==============================  ==============  ==============
   Top clock slew at TT (ps)       83.6            35.9
   Top setup, hold (ps)            +13.5, +5.4     +13.5, +5.4
   Top placed cells                25,181          25,182
   Late change setup, hold (ps)    +1.5, +6.5      +1.7, +6.5
   Late change nets rerouted       217             219
   Late change router markers      4               0
   ==============================  ==============  ==============
