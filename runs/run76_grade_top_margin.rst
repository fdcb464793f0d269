.. =============================================================================
.. run76_grade_top_margin.rst : grade top's footprint round aiming at 10 ps
.. =============================================================================

==============================================================
Runs 76 and 77: the grade top's footprint round aiming at 10 ps
==============================================================

Release 1.1's top signs off with +2.0 ps of setup at SS (run 68). Its
footprint round swaps threshold-voltage flavours only on paths under
``ECO_SETUP_MARGIN``, which is 0, so it stopped at +4.1 ps after 8 swaps,
and the slew round then took 2.1 ps of it on the overflow probe key path
(run 56's log):

.. code-block:: text

   setup_slow              -21.1        4.1        4.1     footprint round
   setup_slow                4.1        4.1        2.0     slew round

The worst paths left after both rounds are the overflow probe key
register to the match registers (depth 9) and the key bus select to the
far column's key bank. Both take faster flavours without a wire change,
so the footprint round was run again on run 66's routed grade top with
``ECO_SETUP_MARGIN=10``, in variants of its own (``eco10`` and
``slew10``) beside the released ones, on 12 and 8 threads (run 76):

.. code-block:: text

   make grade-top GRADE_TOP_STAGE=top-eco ECO_VARIANT=eco10 ECO_SETUP_MARGIN=10 NUM_CORES=12
   make grade-top GRADE_TOP_STAGE=top-slew ECO_VARIANT=eco10 TOP_SLEW_VARIANT=slew10 ECO_SETUP_MARGIN=10 NUM_CORES=8

The round swapped 13 cells to a faster flavour, and the slew round
repaired the same 8 slew pins and rewired 16 nets, with the router's
violations going 404, 144, 132, 4, 2, 2 and 0 as in run 53:

.. code-block:: text

   value                  before   repaired      final
   setup_slow              -21.1       14.3       14.3     footprint round
   hold_fast                 8.8        8.8        8.8     footprint round
   setup_slow               14.3       14.3       15.4     slew round
   hold_fast                 8.8        8.8        8.7     slew round

The sign-off command's run on the slew round's layout (run 77,
``-D variant=slew10``, 14 jobs) ended SIGNOFF PASS with 31 checks passed,
setup +15.4 ps at SS and hold +8.7 ps at FF, power 718.4 mW at TT. The
floorplan rules pass on it with 7.2% SLVT of 25,093 cells.

.. code-block:: text

   u_overflow.probe_key[108] -> u_overflow.match[10]                  +15.4 ps
   u_ingress.select_key -> column[3].u_distribution.kb_data[102]      +15.5 ps
   u_ingress.select_key -> column[3].u_distribution.kb_data[100]      +16.2 ps

The setting is not yet part of ``make signoff-1200``. Adopting it changes
the grade top's signed-off layout, so release 1.1 would have to be made
again from one whole run. Flat timing, the clock report and the other
project checks were not run on this layout.
