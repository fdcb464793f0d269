<!-- ========================================================================== -->
<!-- README.md : MTWARA-ACL block hand-off                                       -->
<!-- ========================================================================== -->

# MTWARA-ACL

MTWARA-ACL is the ingress ternary ACL classifier for one pipe of a switch
ASIC. Every core cycle it takes a 128-bit key with a 4-bit tag and, exactly
14 cycles later, returns the action index and priority of the
highest-priority matching rule. It is built in ASAP7 for 1.125 GHz at the
slow corner, as a top level `mtwara_acl` and eight copies of one hardened
partition `acl_partition`, with 72 SRAMs in all. Rules are changed through
an AXI4-Lite slave at half the core clock.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in
`doc/integration.rst`. The faults found in the plan, and the test or run
that covers each, are in `doc/design_review.rst`.

![Routed partition](runs/acl_partition_routed.png)

The routed partition of run 16, signed off in runs 19 and 20: SRAMs in blue, flops
in orange, logic in green, pins on the north edge in red. The routed top of
run 22 is in `runs/mtwara_acl_routed.png`.

## Status

The design is not signed off, because the top's sign-off ends OPEN on
one slew item. The partition is signed off: its full sign-off run on
the layout of run 16, now with its own bench as the sign-off bench, ended
SIGNOFF PASS at commit 6018a3f (run 20), with setup +23.5 ps at SS, hold
+5.1 ps at FF, drop 0.61% and 0.59% against its 1.0% share, 27 of 30 and
18 of 20 mutants and 99.5% of lines and branches on that bench alone,
which is what a release counts.

The top was rebuilt on that partition from synthesis (run 21). A census
of its hold endpoints by class showed that most of its 8,020 hold buffers
of run 17 sat on scan hops between clock branches, so the chains are now
stitched again by clock leaf once the tree is built, and the top added
2,641 after the tree. Synthesis had merged the four columns'
distribution banks into one, which is now prevented. The overflow array's
clock gates take most of their branches' delay ahead of the gates, which
took setup after the tree from -1.3 ps to +22.1 ps at SS. The partitions
are kept out of M6 as well, and global route ended with no overflow
without any setting that allows it. Detailed routing then ended with no
violation, and the footprint ECO round mended the one setup miss of the
routed top (-24.0 ps at SS, a key bit broadcast 390 um to column 3's
bank) with two SLVT swaps, leaving setup +2.1 ps at SS and hold +6.1 ps
at FF with no wire changed (run 22, flow figures on a fresh extraction).
The sign-off command's second run on this layout after the round (run
24, at commit 5d82f5a with `-D variant=eco`) ends SIGNOFF OPEN with 28
checks passed and one open: setup (+2.1 ps at SS) and hold (+6.1 ps at
FF) pass at every corner and mode, so run 15's hold miss is gone, and so
do the levels check, LVS, DRC, bench, coverage, mutants, equivalence,
gate simulation, clocks, constraints, power and drop (1.33% and 1.43%
against 2.0%). The open item is the slew at 4 pins of the key broadcast
to column 3 (worst 0.392 ns against 0.32 ns at SS), which stays listed in
`signoff/pending`. Its first run (run 23) had also failed LVS, because
the GDS merge drew the standard cells that the partition shares with the
top twice; they are now redrawn from the partition's GDS after the merge
(`flow/scripts/gds_dedupe.py`).

The project's own checks on run 23's folders pass the floorplan rules on
the routed databases (SLVT 7.5% at the top), the drop sum (VDD 1.94%,
VSS 2.02% against 3.0%) and the clock report (every partition's pin
registers within 25.3 ps of the top's mean at SS, against 44.4 ps). Flat
timing on the sign-off folders of runs 24 and 20 passes in every mode and
corner: setup at least +39.3 ps at SS and hold at least +6.8 ps at FF
through the partition boundaries, hold inside each copy equal to the
partition's own +5.1 ps, and hold from the input ports +12.0 ps at FF. Its
port budgets now count from the top's own registers, as in sign-off
(363.3 ps at FF), where on run 23's folders they had counted from a
partition register at 333.1 ps and one input path missed by 14.5 ps.
The scan shift passes through all 20 chains of run 22's netlists, the
partition's in all eight places.

The late change is specified (plan section 9, interface section 4.3), and
its specification was reviewed by working cases through it; the four
faults found (the count now counts flagged ways, not lookups) are in
`doc/design_review.rst` section 3 with their fixes and tests. The RTL,
model and bench changes are patches in `eco/`, applied by `make
eco-sources` to a copy in `build/eco/src`, so the base still rebuilds as
signed off. On the patched copy the top bench passes 12 of 12 runs and
the partition bench 5 of 5, and the patched benches fail on the base RTL.
The ECO partition's function groups pass in the sign-off command
(27 of 30 and 18 of 20 mutants, 99.5% of lines and branches in run 25). Only one drawn mutant
lies in the new logic (caught), so 15 hand-made mutants of the new logic
were run on scratch copies (the partition bench caught all 15, the top
bench 14); they are not committed. The physical ECO of the partition
ran in run 25 (`make eco-partition` at commit c34b414, 58 minutes on 4
threads). It patches the routed database of run 16 from the patched
netlist, places only the new cells (145, with one placement buffer
removed) with every base cell locked,
stitches the 16 counter flops into one chain, and routes only the
changed nets while every other net is held by the router. No base cell
moved, no cell was resized, and the outline, the pins and their order
and the nine SRAMs equal the base's (`make eco-partition-views` compares
every pin shape). On the flow's own extraction setup is +17.8 ps at SS
and hold +5.1 ps at FF, against +23.5 ps and +5.1 ps before; the SRAM read
and compare paths are unchanged, and the gated select (+17.8 ps, way 0)
is now the worst path (`make eco-partition-paths`). Its sign-off
(`signoff/acl_partition_eco.toml`, run 25) passes the frozen ports,
pins, pin order, outline and placement, setup, hold, slew, drop, bench
and coverage, but ends SIGNOFF FAIL, so the changed partition is not signed
off. Open are one M2 short and 26 corner spacing markers between
rerouted and held wires beside the new cells, one released net routed on
M7 (the routing layers are set again since, not yet run), 55 hash
registers that the equivalence check leaves undecided against the
resynthesized RTL, and the rerouted nets, 232 against the goal of 200,
44 of them unchanged nets over the new cells' pins. The top reassembled
on the changed partition, the hand-off views of base and ECO and release
1.0 are open.

RTL freeze is declared at commit 639ddcd, which merged the run 16
partition. No RTL has changed since; the late change stands only as a
patch.

Known weaknesses: the partition-pin hold class (404 buffers) and the
input-port class (387) were not reduced; five partition mutants survive
with no specified output changed; the partition bench repeats the top
bench's random and clock code and part of the top model;
`flow/scripts/pin_insertion.tcl` repeats the port-register search of
`scripts/clock_report.tcl`; the clock gate walk of `flow/mtwara_acl/post_cts.tcl` repeats its branch walk; the shared bench runner stops at the first
failing run; the ECO's hand-made mutants are scratch files; the ECO
route scripts read the DEF's nets section in two places, and their
router arguments repeat those of the top's ECO round.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). Run 20 is
the partition's sign-off run at commit 6018a3f on the layout of run 16
(the merged RTL, commit 639ddcd), on its own bench. Runs 23 and 24 are the top's sign-off
runs at commits 341abcb and 5d82f5a on the layout of run 22, built on
the run 16 partition; the figures are the same in both. The SRAMs have typical-only timing views and
estimated power, so every slack, power and drop figure is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 888.8 ps, setup slack >= 0 | +23.5 ps | sign-off, run 20 |
| Hold at FF, partition | >= 0 | +5.1 ps | sign-off, run 20 |
| Late change, partition setup and hold | >= 0 at SS and FF | +17.8 ps and +5.1 ps | sign-off, run 25 |
| Late change, cells added | <= 160 | 145 | flow, run 25 |
| Late change, nets rerouted | <= 200 | 232 (miss) | flow, run 25 |
| Core clock at SS, top | 888.8 ps, setup slack >= 0 | +2.1 ps | sign-off, run 23 |
| Hold at FF, top | >= 0 | +6.1 ps | sign-off, run 23 |
| Lookup rate | 100% | 100.0% | bench, `+test=workload`, run 23 |
| Key-to-result latency | 14 cycles, fixed | 14 in every run | bench, run 23 |
| Insert, command to done | <= 512 cycles | 118 in the workload, 178 worst | bench, run 23 |
| Partition width to height | about 0.6 | 0.601 (109.512 x 182.25 um) | floorplan check, run 10 |
| Partition starting utilization | 53% | 52.9% | floorplan check, run 5 |
| Partition pins | one short edge | north edge, in order | floorplan check, run 10 |
| Channels between partitions | <= 10 um | 8.424 um | floorplan check, run 14 |
| SLVT share | <= 32% per level | 11.9% partition, 8.2% top | floorplan check, runs 10 and 14 |
| Cells, partition | about 21,000 | 20,219 synthesized, 23,039 placed | sign-off, run 20 |
| Cells, top own logic | about 18,000 | 19,096 synthesized, 17,936 without buffers and ties, 25,276 placed | sign-off, run 23 |
| Coverage | >= 90% lines and branches | 99.1% and 97.1% | sign-off, run 23 |
| Mutants, partition draw | 85% and 70% | 90% and 90% (27 of 30, 18 of 20) on the partition bench alone | sign-off, run 20 |
| Mutants, top draw | 85% and 70% | 100% and 100% | sign-off, run 23 |
| Static IR drop, partition share | 1.0% per rail | VDD 0.61%, VSS 0.59% | sign-off, run 20 |
| Static IR drop, top share | 2.0% per rail | VDD 1.33%, VSS 1.43% | sign-off, run 23 |
| Static IR drop, sum | 3% per rail | VDD 1.94%, VSS 2.02% | `make ir-sum`, runs 20 and 23 |
| Port register skew, top | 44.4 ps (clk), 88.9 ps (ctl_clk) | 8.3 ps and 5.1 ps at SS | sign-off, run 23 |
| Partition pin registers | within 44.4 ps of the top's mean | 13.8 to 25.3 ps at SS | `make clock-report`, run 23 |
| Slew | <= 0.32 ns | 0.392 ns at 4 pins (miss) | sign-off, run 23 |
| Routing layers | M1 to M6, top M7 | partition M2 to M6, top M2 to M7 | sign-off, runs 13 and 15 |
| DRC and LVS | clean | clean at both levels | sign-off, runs 20 and 24 |
| Power | reported | 671.5 mW at TT, 656.0 mW of it SRAM and partitions | sign-off, run 23 |

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run --only lock,design,bench` on both levels (the
partition's on its own bench), coverage and mutants at both levels,
the four-state Icarus run and its failing case, the scan shift check on
small netlists and their broken copies, the flow through placement of the
partition (with scan chains), the floorplan check and its failing case,
and `signoff run --early` on the placed partition and the top's
synthesized netlist. On a clean checkout with an empty `build/` and an
empty `HOME` it passed in 18.5 minutes on this machine at commit 2b5088c,
beside a partition ECO run on 4 threads (33 minutes at 418648f, beside a
detailed route on 11 threads).

`make signoff` builds both levels to GDS, runs the top's ECO round, runs
the sign-off command on the partition and then on the top after its round
(`-D variant=eco`), and runs the project's own checks (scan shift,
four-state run, floorplan on the routed databases, flat timing, IR sum and
clock report), printing one line per part. `make views` writes the
hand-off views of base and ECO into `build/views/base` and
`build/views/eco`, a folder per level: GDS, netlist, SPEF per corner, SDC
per mode and the pin order read from the layout, with the partition's LEF
and Liberty per corner. The top's base views come from the variant that
sign-off judges (`TOP_SIGNOFF_VARIANT`, by default `slew`). It fails
unless the partition's pin order, outline and LEF pins are the same in
base and ECO. `make checks-bad` shows each own check failing on its bad
input. `make partition-abstract` and `make top-final` build the levels
stage by stage; a stage reruns only when the content of one of its inputs
changes. `make top-eco` (or `partition-eco`) runs the ECO round on a routed
level and writes the flow variant `eco`. By default (`ECO_MODE=footprint`)
it swaps cells on failing hold and setup paths to another threshold
voltage of the same footprint and leaves every wire, so the router does
not run. `ECO_MODE=resize` runs the resizer and the router instead, which
at the top takes about two hours and has not completed a trial.
`make -f tb/bench.mk bench` and `bench-partition` run the two benches
outside the sign-off command.

The build needs the `signoff` command (version 1.6d), the project's
sign-off, and OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog and the ASAP7 platform as
installed with the flow. `build/` holds every result.
