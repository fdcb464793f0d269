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
green, pins on the north edge in red. The routed top of run 11 is in
`runs/mtwara_acl_routed.png`.

## Status

Not signed off. The partition is routed to GDS and has had two full runs of
the sign-off command. The second (run 10) passes timing at both corners,
DRC, LVS, the grid, gate simulation, equivalence and the electrical checks,
and misses only the partition's 1.0% drop share, the mutant score of its
own draw, the register match against the RTL and the record of figures.
The top is routed to GDS (run 11) on the views of the first routed
partition (run 8), with +13.2 ps of setup and -2.9 ps of hold in the flow
and one router violation left. Its first sign-off run (run 12) was
stopped in its DRC step, to leave time for the landing checks. Of the checks that finished, the bench,
gate simulation, equivalence, crossings, clocks, power and drop passed at
the top, and the misses were 67 slew violations at SS, -2.9 ps of hold on
three scan paths, and six constant or unread AXI bits that the
specification defines (now listed with their reasons). The scan shift
simulation passes through all chains of both routed levels, and flat timing
across both levels ran on this layout (run 12). RTL
freeze has not been declared. Every open item stands in `signoff/pending`
with its figure.

Closed: the specification and interface, the RTL of both levels at full
size, the reference model and self-checking bench (twelve runs), coverage
above 90% (also in CI), scan chains stitched at both levels and flushed in
simulation, the partition's clock tree with the SRAMs on the register tree,
the top's clock trunk balanced against the partition's insertion delay, the
bump feed points, constraints for both levels and modes, and the project's
own checks (scan shift, four-state run, flat timing, IR sum, clock report,
floorplan and SLVT share), each shown failing on a bad input. Open: a
complete sign-off run of the top and its reassembly on the run 10
partition, the top's strip grid, which blocks the west-edge ports, the
misses of flat timing and of the VSS drop sum, the flat script's reading of
the control clock in shift mode, the partition's mutant score and register
match, and RTL freeze.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). The partition
figures come from the sign-off command on run 10 (commit 2358936); the top
figures are the flow's, from run 11 (commit 2358936, built on the views of
the run 8 partition). Bench and mutant figures are of commit 97d454e. The SRAMs have typical-only timing views and
estimated power, so every slack and drop is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 888.8 ps, setup slack >= 0 | +15.5 ps | sign-off, run 10 |
| Hold at FF, partition | >= 0 | +4.4 ps | sign-off, run 10 |
| Core clock at SS, top | 888.8 ps, setup slack >= 0 | met; +13.2 ps in the flow | sign-off run 12, flow run 11 |
| Hold at FF, top | >= 0 | -2.9 ps, 3 endpoints | sign-off, run 12 |
| Lookup rate | 100% | 100.0% | bench, `+test=workload`, run 10 |
| Key-to-result latency | 14 cycles, fixed | 14 in every run | bench, run 10 |
| Insert, command to done | <= 512 cycles | 118 in the workload, 178 worst | bench, run 10 and commit 18bc055 |
| Partition width to height | about 0.6 | 0.601 (109.512 x 182.25 um) | floorplan check, run 10 |
| Partition starting utilization | 53% | 52.9% | floorplan check, run 5 |
| Partition pins | one short edge | north edge, in order | floorplan check, run 10 |
| Channels between partitions | <= 10 um | 8.424 um | floorplan check, run 9 |
| SLVT share | <= 32% per level | 11.0% partition, 8.2% top | floorplan check, runs 8 and 9 |
| Cells, partition | about 21,000 | 20,762 synthesized, 23,169 placed | sign-off, run 10 |
| Cells, top own logic | about 18,000 | 19,294 placed | run 9 |
| Coverage | >= 90% lines and branches | 99.1% and 97.1% | `signoff --only coverage`, commit 97d454e |
| Mutants, partition draw | 85% and 70% | 83% and 85% (25 of 30, 17 of 20) | `signoff --only mutants`, commit 97d454e |
| Mutants, top draw | 85% and 70% | 100% and 100% | `signoff --only mutants`, commit 97d454e |
| Static IR drop, partition share | 1.0% per rail | VDD 1.65%, VSS 2.61% | sign-off, run 10 |
| Static IR drop, top share | 2.0% per rail | VDD 1.29%, VSS 1.32% | sign-off, run 12 |
| Static IR drop, sum | 3% per rail | VDD 2.94%, VSS 3.93% (run 10 partition with run 12 top) | runs 10 and 12 |
| Routing layers | M1 to M6, top M7 | partition M2 to M6, top M2 to M7 | sign-off run 10, flow run 11 |
| DRC and LVS, partition | clean | clean | sign-off, run 10 |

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
took 21 minutes on this machine (commit f36972f).

`make signoff` builds both levels to GDS, runs the sign-off command on the
partition and then the top, and runs the project's own checks (scan shift,
four-state run, floorplan on the routed databases, flat timing, IR sum and
clock report), printing one line per part. `make views` copies the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders) into
`build/views`. `make checks-bad` shows each own check failing on its bad
input. `make partition-abstract` and `make top-final` build the levels
stage by stage; a stage reruns only when the content of one of its inputs
changes.

The build needs the `signoff` command (version 1.6d), the project's
sign-off, and OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and the ASAP7 platform as installed with the flow. `build/`
holds every result.
