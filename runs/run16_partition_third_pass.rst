.. =============================================================================
.. run16_partition_third_pass.rst : shared stage registers and Bloom straps
.. =============================================================================

=====================================================
Run 16: third partition pass, register match and drop
=====================================================

Run 10 left two sign-off misses besides the mutant score: the register
match against the RTL and the partition's share of the static drop. This
run fixed both, rebuilt the partition from synthesis to its views in its
own build folder and ran the sign-off command on it in full.

Register match
==============

The register check reported 338 netlist registers whose next state it could
not match, and 399 RTL registers without a partner:

.. code-block:: text

   338 of 3930 registers' next states differ from the RTL: u_west.fixed_pipe,
   probe_pipe[2], u_bloom.hit, u_east.entry[0], ...
   399 registers of the RTL have no partner: probe_pipe[1], probe_pipe[0],
   u_bloom.lookup_p3, u_east.probe_pipe[2], u_west.key_p3[127] and 394 more

Both channels kept their own key lane (``key_p2`` to ``key_p4``, 128 bits
each) and their own copies of the probe, fixed, fixed offset and preferred
pipes, all loaded from the same P1 registers, and the Bloom filter delayed
``lookup`` in copies of the spine's ``lookup_pipe``. Flat synthesis merges
equal registers, so the netlist held one of each, named after whichever
copy survived. The probe chain, for example, ran through
``u_west.probe_pipe[0]``, ``u_west.probe_pipe[1]``, ``probe_pipe[2]`` and
``probe_pipe[3]``. The 399 unpartnered registers are exactly these copies
(384 key bits and 15 control bits), and most of the 337 unmatched ones are
registers that they feed, among them both 162-bit entry return registers.

The RTL now holds one set of P2 to P4 stage registers in the spine, which
feeds the four compares and both channels, and the Bloom filter takes the
P3 lookup from ``lookup_pipe``. The synthesised netlist has the same
number of flops before and after the change, so the layout builds what it
built before, and every flop now carries its RTL name. The bench (twelve runs) and the
four-state Icarus run pass.

Drop
====

The VSS drop of 2.61% sat on the rail at y = 181.98 um, the outer rail of
the row just below the pins. The M5 straps stop short of the M5 pins on the
north edge, so this rail had vias only at x = 23, 28, 82 and 87 um, outside
the pin span, and the pin registers between them were fed along 27 um of
rail. That row is now removed along with the edge row, and the outer rail
is VDD at 181.71 um, which every strap reaches.

The VDD drop of 1.65% sat on the Bloom SRAM, which draws 7.7 mW on 8.36 um
of width. One core strap per rail crossed it, so its 18 supply bars per
rail were joined by 18 vias. The Bloom SRAM now has its own M5 straps at
1.8 um, a third of the core pitch, starting 1.0 um from its pin edge, with
72 vias on VDD and 95 on VSS. M5 use after global routing was 16.9%, with
no overflow. An estimate on the placed design with run 10's SRAM power and
its cell power spread by area gave 0.59% and 0.50%, and sign-off then read
the figures below.

Flow and sign-off
=================

Synthesis, floorplan, placement and the clock tree ran on 2 threads, and
routing, the final stage and the views on 6 threads in 56 minutes, of
which detailed routing took 46 minutes and ended with no violation. The
full sign-off run took 19 minutes on 6 threads. Its register and drop
checks failed only on the open rows that they had cleared, so those rows
were removed and the run was repeated with ``--record``. That run ended on
SIGNOFF OPEN, with the mutant score as the one open item, and wrote
``runs/signoff.csv``.

.. table:: Run 10 against run 16

   ==========================  ===============================  ===============================
   Item                        Run 10                           Run 16
   ==========================  ===============================  ===============================
   Setup, func, SS             +15.5 ps                         +23.5 ps
   Hold, func, FF              +4.4 ps                          +5.1 ps
   Drop, VDD                   1.65%, Bloom SRAM                0.59%, Bloom SRAM
   Drop, VSS                   2.61%, north row                 0.56%, clock buffer east of the
                                                                Bloom SRAM
   Registers matched           338 of 3930 not matched          all, 56 of 12733 points on
                                                                random cycles
   Mutants, all draw           21 of 30                         23 of 30 (85% needed)
   Mutants, control draw       15 of 20                         17 of 20
   DRC, LVS, gate simulation   pass                             pass
   Cells and taps              23,169                           23,039
   ==========================  ===============================  ===============================

The mutant score of the full draw is still open. The draw follows the RTL,
so it changed with it, and the survivors are two H2 hash bits, Bloom
counter saturation, a Bloom block bit, ``last_beat`` and ``stack_way`` on
command accept, and one correction parity bit. The DRC deck ran on 42 of
the die's 209 windows. The top has not been rebuilt on these views, so the
drop sum of both levels and flat timing were not run. Power (79.2 mW) and
drop rest on estimated SRAM power, and the slacks on typical-only SRAM
views, so they are estimates.
