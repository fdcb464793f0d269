.. =============================================================================
.. run19_partition_signoff.rst : partition signed off with its own bench
.. =============================================================================

==================================================
Run 19: partition sign-off with a bench of its own
==================================================

Run 16 left the partition open on one item, the mutant score of its own
draw: 23 of 30 caught against 26. The partition was tested only where it
stands, by the top's bench, and the survivors changed nothing at the top's
ports. Three rounds of stronger top-bench runs had not moved the score.

A second testbench now drives one partition at its own ports as the top
does, against a model of its table and its Bloom filter, and checks every
lookup result, every response beat and ``rs_bloom_hit`` exactly. At its
ports the Bloom answer is an output, and a rule can be spilled as often as
a test needs, so counter saturation and the choice of counter and block
can be seen there. It runs three times (table, Bloom and error runs, 0.1
to 0.3 s each). The sign-off command takes it as an extra bench, which
counts in the mutant draws and not at a release.

The layout is that of run 16, unchanged. The command ran in full at
commit aa505a9, on 4 jobs, in 29 minutes:

.. code-block:: text

   PASS  mutants  ... 90 % (at least 85), 27 of 30 caught
                  ... 90 % (at least 70), 18 of 20 caught (control)
   PASS  ir       drop/VDD 0.59029 %, drop/VSS 0.55643 % (at most 1)
   PASS  slack    setup/func/SS 0.023453 ns, hold/func/FF 0.005051 ns
   SIGNOFF PASS acl_partition: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults

.. table:: Partition mutant draws before and after the partition bench

   ==============  ==============  ==============
   Draw            Run 16          Run 19
   ==============  ==============  ==============
   All             23 of 30        27 of 30
   Control         17 of 20        18 of 20
   ==============  ==============  ==============

The three survivors of the full draw and two of the control draw change no
output that the interface defines. An inverted bit of the third hash's
constant moves a Bloom block in every read, write and clear alike.
``last_beat`` differs only for a command sent while a response runs, which
the interface forbids. ``stack_way[3]`` is overwritten before it is read.
The test-mode read enable shows only while ``test_mode`` is high, when no
lookup result is defined, and a command during the clear is never sent by
the top. At a release, where the extra bench does not count, the full
draw would again stand at 23 of 30.

The DRC check ran on 42 of the partition's 209 windows, as the command
samples them, and found no marker outside the 14 rules that stock blocks
break too.
