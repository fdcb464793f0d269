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

The routed partition of run 16, signed off in run 19: SRAMs in blue, flops
in orange, logic in green, pins on the north edge in red. The routed top of
run 14 is in `runs/mtwara_acl_routed.png`.

## Status

The partition's full sign-off run on the layout of run 16 at commit
aa505a9 (run 19) ended SIGNOFF PASS, with setup +23.5 ps at SS, hold
+5.1 ps at FF and drop 0.59% and 0.56% against its 1.0% share. That run
used the top's bench. The partition's own bench, which drives it at its
ports, has since become the bench of its sign-off configuration, so the
full run must be repeated on the routed layout. On that bench alone,
which is also what a release counts, the function checks pass with 27 of
30 and 18 of 20 mutants and 99.5% of lines and branches. Its gate-level
runs and the power of its workload run have not been run yet.

The top is not signed off. Its last full run of the sign-off command is
run 15, on the layout of run 14, which holds the run 10 partition. It
passes routing, DRC, LVS, drop (1.29% and 1.43% against 2.0%), clocks,
electrical, setup (+15.2 ps at SS), bench, coverage, mutants, gate
simulation and equivalence, and misses hold (-6.4 ps at FF on three scan
hops between columns) and the levels check, whose partition run must be
of the same GDS. The footprint ECO round took that layout to +4.2 ps of
hold at FF with seven threshold-voltage swaps and no rewiring (run 18,
flow figures on a fresh extraction, not judged by the sign-off command).

Run 17 rebuilt the top on the signed-off partition with the clock trunk
balanced against the partitions' pin registers. After the tree the pin
registers sat 10 to 19 ps before the top's mean arrival, against 54 ps after
it in run 15 (flow figures). The run was stopped in detailed routing,
because its double-width trunk wires are illegal under the kit's width
tables and left 54 errors on M5. The rule now doubles only the spacing,
and that rerun had not finished routing when these figures were written.

The project's own checks ran last on runs 13 and 15. The scan shift
passes through all 20 chains, and flat timing agrees with sign-off (the
same -6.4 ps hold miss, +36.7 ps setup and +5.9 ps hold across partition
boundaries). The drop sum fails on VSS (4.05% against 3.0%) on the run 10
partition's share, which run 16 brought to 0.56%. The clock report finds
the pin registers of four partitions 54 ps after the top's mean arrival at
SS, against 44.4 ps, which run 17 addresses. The four-state Icarus run
passes on the RTL in CI.

RTL freeze is declared at commit 639ddcd, which merged the run 16
partition. Every later RTL change names its reason: a report, a review
finding or a failing test. No RTL has changed since.

Closed: the specification and interface, the RTL of both levels at full
size, the reference model, the self-checking top bench (twelve runs) and
the partition bench (five runs), coverage above 90% (also in CI), scan
chains stitched at both levels and flushed in simulation, the partition's
clock tree with the SRAMs on the register tree, the top's clock trunk
balanced against the partitions' pin registers, the bump feed points,
constraints for both levels and modes, the project's own checks (scan
shift, four-state run, flat timing, IR sum, clock report, floorplan and
SLVT share), each shown failing on a bad input, the partition's sign-off,
and a scripted ECO round on the routed database that mends the last
timing misses by swapping threshold-voltage flavours of the same
footprint, with no rerouting. Open: the top's routing on the signed-off
partition with the spacing-only trunk rule, its sign-off run after the
ECO round, and the project's checks on it (flat timing, drop sum, clock
report, scan shift), the resizer mode of the ECO round at the top, which
has not completed a routed trial, and the late change. Known weaknesses:
run 17's setup after global route (+3.1 ps) and its 8,020 hold buffers
after the tree have causes that were reasoned, not read from paths; the
partition bench repeats the top bench's random and clock code and part of
the top model, and `flow/scripts/pin_insertion.tcl` repeats the
port-register search of `scripts/clock_report.tcl`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). Run 19 is
the partition's sign-off run at commit aa505a9 on the layout of run 16
(the merged RTL, commit 639ddcd). Run 15 is the top's sign-off run at
commit e043151 on the layout of run 14 (commit f77f307), built on the run
10 partition, whose own run is run 13 (commit deae4c6). The SRAMs have typical-only timing views and
estimated power, so every slack, power and drop figure is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 888.8 ps, setup slack >= 0 | +23.5 ps | sign-off, run 19 |
| Hold at FF, partition | >= 0 | +5.1 ps | sign-off, run 19 |
| Core clock at SS, top | 888.8 ps, setup slack >= 0 | +15.2 ps | sign-off, run 15 |
| Hold at FF, top | >= 0 | -6.4 ps, 3 endpoints | sign-off, run 15 |
| Lookup rate | 100% | 100.0% | bench, `+test=workload`, run 15 |
| Key-to-result latency | 14 cycles, fixed | 14 in every run | bench, run 15 |
| Insert, command to done | <= 512 cycles | 118 in the workload, 178 worst | bench, run 15 and commit 18bc055 |
| Partition width to height | about 0.6 | 0.601 (109.512 x 182.25 um) | floorplan check, run 10 |
| Partition starting utilization | 53% | 52.9% | floorplan check, run 5 |
| Partition pins | one short edge | north edge, in order | floorplan check, run 10 |
| Channels between partitions | <= 10 um | 8.424 um | floorplan check, run 14 |
| SLVT share | <= 32% per level | 11.9% partition, 8.2% top | floorplan check, runs 10 and 14 |
| Cells, partition | about 21,000 | 20,219 synthesized, 23,039 placed | sign-off, run 19 |
| Cells, top own logic | about 18,000 | 17,907 synthesized, 19,385 placed | sign-off run 15, floorplan check run 14 |
| Coverage | >= 90% lines and branches | 99.1% and 97.1% | sign-off, run 15 |
| Mutants, partition draw | 85% and 70% | 90% and 90% (27 of 30, 18 of 20) on the partition bench alone | sign-off, function groups, commit e3a342c |
| Mutants, top draw | 85% and 70% | 100% and 100% | sign-off, run 15 |
| Static IR drop, partition share | 1.0% per rail | VDD 0.59%, VSS 0.56% | sign-off, run 19 |
| Static IR drop, top share | 2.0% per rail | VDD 1.29%, VSS 1.43% | sign-off, run 15 |
| Static IR drop, sum | 3% per rail | VDD 2.94%, VSS 4.05% | `make ir-sum`, runs 13 and 15 |
| Port register skew, top | 44.4 ps (clk), 88.9 ps (ctl_clk) | 14.6 ps and 7.5 ps at SS | sign-off, run 15 |
| Routing layers | M1 to M6, top M7 | partition M2 to M6, top M2 to M7 | sign-off, runs 13 and 15 |
| DRC and LVS | clean | clean at both levels | sign-off, runs 13 and 15 |
| Power | reported | 650.5 mW at TT, 636.7 mW of it SRAM (given) | sign-off, run 15 |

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
empty `HOME` it took 24 minutes on this machine, beside a routing run on
12 threads (commit 80cce31). The partition's coverage and mutants, added
later, took 3.5 minutes more at `-j 3`.

`make signoff` builds both levels to GDS, runs the top's ECO round, runs
the sign-off command on the partition and then on the top after its round
(`-D variant=eco`), and runs the project's own checks (scan shift,
four-state run, floorplan on the routed databases, flat timing, IR sum and
clock report), printing one line per part. `make views` copies the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders) into
`build/views`. `make checks-bad` shows each own check failing on its bad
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
