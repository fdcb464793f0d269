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

The routed partition (run 10): SRAMs in blue, flops in orange, logic in
green, pins on the north edge in red. The routed top of run 14 is in
`runs/mtwara_acl_routed.png`.

## Status

Not signed off. Both levels are routed to GDS and have had a full,
recorded run of the sign-off command: the partition of run 10 in run 13,
and the top of run 14, built on that partition's views, in run 15.

The top passes routing, DRC, LVS, drop (1.29% and 1.43% against 2.0%),
clocks, electrical, setup (+15.2 ps at SS), bench, coverage, mutants, gate
simulation and equivalence. Its open items are hold, -6.4 ps at FF on
three scan hops whose clock arrivals differ by up to 64 ps, and the levels
check, which waits for a partition run that passes. The partition of run
10 passes all but its 1.0% drop share, the register match against the RTL
and the mutant score of its own draw.

Run 16 fixed the partition's drop (0.59% and 0.56%) and register match by
sharing the stage registers that both channels copied and by strapping the
Bloom SRAM, and its sign-off run leaves only the mutant score open (23 of
30 against 26). The surviving mutants change nothing at the top's ports,
where the partition is tested, and are listed with the reasons in
`signoff/pending`. The top has not yet been routed on the run 16
partition, so the figures of runs 13 to 15 are of the RTL before that
change.

The project's own checks on runs 13 and 15: the scan shift passes through
all 20 chains, flat timing agrees with sign-off (the same -6.4 ps hold
miss, +36.7 ps setup and +5.9 ps hold across partition boundaries), the
drop sum fails on VSS (4.05% against 3.0%, on
the run 10 partition's share), and the clock report finds the pin
registers of four partitions 54 ps after the top's mean arrival at SS,
against 44.4 ps. The four-state Icarus run passes on the RTL in CI.

RTL freeze is declared at commit 639ddcd, which merged the run 16
partition. Every later RTL change names its reason: a report, a review
finding or a failing test.

Closed: the specification and interface, the RTL of both levels at full
size, the reference model and self-checking bench (twelve runs), coverage
above 90% (also in CI), scan chains stitched at both levels and flushed in
simulation, the partition's clock tree with the SRAMs on the register tree,
the top's clock trunk, the bump feed points, constraints for both levels
and modes, the project's own checks (scan shift, four-state run, flat
timing, IR sum, clock report, floorplan and SLVT share), each shown
failing on a bad input, and a complete sign-off run of each level. Open:
the top's hold on three scan hops, the top's reassembly on the run 16
partition (with routing keep-outs over the partitions, now in the flow),
the trunk's balance against the partitions' pin registers, the
partition's mutant score, and a routed round of the scripted ECO stage
(`make top-eco`), whose detailed route at the top has not yet finished
within a trial.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). Runs 13 and
15 are sign-off runs at commits deae4c6 and e043151, on the layouts of
run 10 (commit 2358936) and run 14 (commit f77f307); run 16 is the
partition of the merged RTL. The SRAMs have typical-only timing views and
estimated power, so every slack, power and drop figure is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 888.8 ps, setup slack >= 0 | +15.5 ps; +23.5 ps in run 16 | sign-off, runs 13 and 16 |
| Hold at FF, partition | >= 0 | +4.4 ps; +5.1 ps in run 16 | sign-off, runs 13 and 16 |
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
| Cells, partition | about 21,000 | 20,762 synthesized, 23,169 placed | sign-off, run 13 |
| Cells, top own logic | about 18,000 | 17,907 synthesized, 19,385 placed | sign-off run 15, floorplan check run 14 |
| Coverage | >= 90% lines and branches | 99.1% and 97.1% | sign-off, run 15 |
| Mutants, partition draw | 85% and 70% | 83% and 85% (25 of 30, 17 of 20); 77% and 85% in run 16 | sign-off, runs 13 and 16 |
| Mutants, top draw | 85% and 70% | 100% and 100% | sign-off, run 15 |
| Static IR drop, partition share | 1.0% per rail | VDD 1.65%, VSS 2.61%; 0.59% and 0.56% in run 16 | sign-off, runs 13 and 16 |
| Static IR drop, top share | 2.0% per rail | VDD 1.29%, VSS 1.43% | sign-off, run 15 |
| Static IR drop, sum | 3% per rail | VDD 2.94%, VSS 4.05% | `make ir-sum`, runs 13 and 15 |
| Port register skew, top | 44.4 ps (clk), 88.9 ps (ctl_clk) | 14.6 ps and 7.5 ps at SS | sign-off, run 15 |
| Routing layers | M1 to M6, top M7 | partition M2 to M6, top M2 to M7 | sign-off, runs 13 and 15 |
| DRC and LVS | clean | clean at both levels | sign-off, runs 13 and 15 |
| Power | reported | 650.5 mW at TT, 636.7 mW of it SRAM (given) | sign-off, run 15 |

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run --only lock,design,bench` on both levels, coverage and
mutants at the top (the partition is tested where it stands), the
four-state Icarus run and its failing case, the scan shift check on small
netlists and their broken copies, the flow through placement of the
partition (with scan chains), the floorplan check and its failing case, and
`signoff run --early` on the placed partition and the top's synthesized
netlist. On a clean checkout with an empty `build/` and an empty `HOME` it
took 26 minutes on this machine, beside a routing run on 6 threads
(commit 67b1352).

`make signoff` builds both levels to GDS, runs the sign-off command on the
partition and then the top, and runs the project's own checks (scan shift,
four-state run, floorplan on the routed databases, flat timing, IR sum and
clock report), printing one line per part. `make views` copies the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders) into
`build/views`. `make checks-bad` shows each own check failing on its bad
input. `make partition-abstract` and `make top-final` build the levels
stage by stage; a stage reruns only when the content of one of its inputs
changes. `make top-eco` (or `partition-eco`) repairs a routed level in a
scripted round and writes the flow variant `eco`, which sign-off judges
with `-D variant=eco`; its detailed route at the top has not yet
completed a trial.

The build needs the `signoff` command (version 1.6d), the project's
sign-off, and OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and the ASAP7 platform as installed with the flow. `build/`
holds every result.
