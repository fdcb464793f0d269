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

![Placed partition](runs/acl_partition_placed.png)

The placed partition (run 5): SRAMs in blue, flops in orange, logic in
green, pins on the north edge in red.

## Status

Not signed off. Both levels are placed, with setup met at the slow corner
before the clock tree. No level has a clock tree, routing or GDS, and no
full `signoff run` has been made, so every layout, timing and power check
of the sign-off command is still open. RTL freeze has not been declared.

Closed so far: the specification and interface, the RTL of both levels at
full size, the reference model and the self-checking bench (ten runs, all
passing), coverage above 90%, every drawn mutant caught, constraints for
both levels and modes that pass `signoff run --early`, and the floorplan
check. Open, as listed in `signoff/pending`: scan stitching, clock trees,
routing, GDS and the hand-off views, power and IR drop, flat timing, and
the project's own scan-shift, skew and IR-sum scripts.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Placement figures come from runs
5 and 6 of `runs/index.rst`, on commit 8d8a2d2, before the clock tree and
with placement parasitics. The SRAMs have typical-only timing views, so
every slack is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 888.8 ps, WNS >= 0 | WNS +71.6 ps (placed, estimate) | run 5 |
| Core clock at SS, top | 888.8 ps, WNS >= 0 | WNS +11.5 ps (placed, estimate) | run 6 |
| Hold at FF | >= 0 | not measured (no clock tree) | |
| Lookup rate | 100% | 100.0% | bench, `+test=workload` (commit 18bc055) |
| Key-to-result latency | 14 cycles, fixed | 14 in every run | bench, all runs (commit 18bc055) |
| Insert, command to done | <= 512 cycles | 178 worst, 118 in the workload | bench, all runs (commit 18bc055) |
| Partition width to height | about 0.6 | 0.601 (109.512 x 182.25 um) | floorplan check, run 5 |
| Partition starting utilization | 53% | 52.9% | floorplan check, run 5 |
| Partition pins | one short edge | north edge, in order | floorplan check, run 5 |
| Channels between partitions | <= 10 um | 8.046 um | floorplan check, run 6 |
| SLVT share | <= 32% per level | 11.9% partition, 8.2% top | runs 5 and 6 |
| Cells, partition | about 21,000 | 20,771 synthesized | run 5 |
| Cells, top own logic | about 18,000 | 17,907 synthesized | run 6 |
| Coverage | >= 90% lines and branches | passed | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants` |
| Static IR drop | 3% per rail | not run | |
| Routing layers | M1 to M6, top M7 | set in the flow, not routed | |

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run --only lock,design,bench` on both levels, coverage and
mutants at the top (the partition is tested where it stands), the flow
through placement of the partition, the floorplan check and its failing
case, and `signoff run --early` on the placed partition and the top's
synthesized netlist. On a clean checkout with an empty `build/` and an empty
`HOME` it took 18 minutes on this machine. `make top-place` continues the flow through the top's
placement. `make -f tb/bench.mk bench` runs the bench alone, and `make -f
tb/bench.mk bench-icarus` the four-state Icarus run.

The build needs the `signoff` command (version 1.6d), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and the ASAP7 platform as installed with the flow. `build/`
holds every result.
