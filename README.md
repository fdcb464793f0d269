<!-- ========================================================================== -->
<!-- README.md : MTWARA-ACL block hand-off                                       -->
<!-- ========================================================================== -->

# MTWARA-ACL

MTWARA-ACL is the ingress ternary ACL classifier for one pipe of a switch
ASIC. Every core cycle it takes a 128-bit key with a 4-bit tag and, exactly
14 cycles later, returns the action index and priority of the
highest-priority matching rule. It is built in ASAP7 as a top level
`mtwara_acl` and eight copies of one hardened partition `acl_partition`,
with 72 SRAMs in all, for 1.125 GHz at the slow corner (release 1.0) and
as a speed grade for 1.2 GHz (release 1.1). Rules are changed through an
AXI4-Lite slave at half the core clock.

![Routed partition](runs/acl_partition_routed.png)

The routed partition of release 1.0 (run 78: SRAMs in blue, flops in
orange, logic in green, pins on the north edge in red). The other levels
are drawn in `runs/`: the top and the grade's partition and top, of
run 78, and the changed partition with the late change's cells in
magenta, of run 105.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in
`doc/integration.rst`. The faults found in the plan, with the test or run
that covers each, are in `doc/design_review.rst`. Every run is listed,
with its commit, in `runs/index.rst`, and each run that decided something
has a record there.

## Status

Both releases are laid out from the RTL of commit 52994ae, which repairs
four faults at the resets and in the resident rule count and derates the
SRAMs' setup and hold checks (run 78, record
`runs/run78_reset_repair.rst`). On run 78's databases, release 1.0's
top has since had a clock round (run 96, commit 0308e66, record
`runs/run94_clock_round.rst`), and its late change has been laid out
again with fewer rerouted nets (run 105, commit 6652fd8, record
`runs/run105_late_change_nets.rst`). The figures below come from the
flow and scripts of commit 6652fd8 on the layouts of runs 78, 96 and 105
(sign-off runs 94 and 106 to 110), unless a row names another.

Release 1.0 (1.125 GHz) is signed off without its late change. In `make
signoff` (run 106) its partition and top end SIGNOFF PASS with the
release bars (runs 107 and 109), and every project check on the base
design passes. The late change is not signed off: the changed partition
ends SIGNOFF OPEN on its equiv tool row alone (run 108), and the top on
it ends OPEN only on the levels item, which follows the partition (run
110).

Release 1.1 (1.2 GHz grade) is signed off at both levels: the partition
and the top end SIGNOFF PASS as built (runs 90 and 91) and with the
release bars (runs 92 and 94), and every project check of `make
signoff-1200` (run 89) passes.

The grade is the function of release 1.0 with its late change,
synthesized anew from the patched RTL with one grade patch of its own
(`grade/key_select.patch`, a copy of the ingress valid register as the
select of the top's key bus multiplexer), on release 1.0's outlines,
pins and pin orders, SRAM and partition placement, channels, grid and
bumps (specification section 11). Release 1.0's files read the grade's
period only where a grade file sets it.

The layouts of commit 60ad07e (release 1.0, run 39) and commit 6f3cd85
(release 1.1, run 66) are replaced. The slew round of release 1.0's top
rerouted `net3969` on those layouts only (`ECO_REROUTE_NETS=net3969`,
as run at commit 6f3cd85); the present layout needs no such net.

Closed:

* The four faults at the resets and in the resident count are repaired,
  each with a directed test in the top-level bench that fails on the RTL
  before the repair and passes after it (commit cddb2fe), and the SRAMs'
  setup and hold checks are derated by 10% in every mode and corner.
* Release 1.0's base design at both levels, with the figures of the
  second table below (runs 107 and 109). The top's clock slew at the
  typical corner, 83.6 ps at two probe key flops in run 87, is 35.9 ps at
  most after the clock round split their leaf net (run 109).
* Both levels of release 1.1, with the figures of the first table below
  (runs 90, 91, 92 and 94).
* The late change's design and its own checks: RTL, model and bench
  changes as patches in `eco/`, 147 cells added in the partition with
  every base cell locked, 187 nets rerouted against the goal of 200,
  outline and all pins equal to the base's, setup +4.2 ps and hold
  +6.1 ps, no router or DRC marker (run 108). `make eco-cones` proves on
  BDDs the registers that the sign-off command's equiv leaves undecided,
  and `make eco-mutants` catches all 16 hand-made mutants of the change.

Open:

* The changed partition of release 1.0 stays open on one item (run
  108). Its equiv leaves 48 of 3,949 registers undecided, the hash and
  SEC-DED registers, because the layout keeps their XOR trees from the
  base's synthesis while the resynthesized patched RTL associates them
  differently; this is a tool row, with `make eco-cones` in its place.
  The command at version 1.6d left the same registers undecided again.
* The top on the changed partition follows the partition's open item
  through its levels check (run 110).

Known weaknesses:

* Each routing pass of the late change reroutes all its free nets, so a
  keep-out can move a corner spacing pair elsewhere rather than settle it.
  Run 97 needed 11 of its 12 passes; run 105 needed 3 (23, 3 and 0
  markers after passes 1 to 3).
  The router's first pass at the top takes 20 to 40 minutes however small
  an ECO is.
* The partition-pin hold class and the input-port class of release 1.0
  were not reduced.
* Five partition mutants survive with no specified output changed. Only
  one drawn mutant lies in the late change's logic, so `make eco-mutants`
  judges 16 hand-made mutants of it, on the patched partition bench only.
* The fill run of the top bench takes about 191,000 cycles for its
  resident count test (2,047 inserts with raw clears), three times its
  former length, which every gate simulation and mutant repeats.
* The partition bench repeats the top bench's random and clock code and
  part of the top model, and the shared bench runner stops at the first
  failing run; the runner is a locked file.
* Code that repeats itself: `flow/scripts/pin_insertion.tcl` and
  `scripts/clock_report.tcl` search the port registers each, the clock
  gate walk of `flow/mtwara_acl/post_cts.tcl` repeats its branch walk, the
  ECO route scripts read the DEF's nets section in two places and repeat
  the router arguments of the top's ECO round, and the clock round
  (`flow/scripts/eco_clock.tcl`) repeats that round's router arguments,
  fill and extraction, because a change to `flow/scripts/eco.tcl` would
  lay out both tops' footprint and slew rounds again.
* The top on the changed partition is checked against the changed
  abstract by the sign-off command's macros, routing and DRC checks only,
  since its wires are not routed again.
* The lock check is not applicable in a clone without the locked limits
  beside it, as in continuous integration.
* The SRAMs have typical-only timing views, derated by 10% with their
  setup and hold checks, and estimated power, so every slack, power and
  drop figure is an estimate.

RTL freeze was declared at commit 639ddcd. The RTL has changed since only
by the repairs of commit 52994ae; the late change and the grade stand as
patches.

## Targets and results of release 1.1

The table gives the grade's targets against its measured results on the
layouts of run 78, each with its run (runs 80, 90 to 92 and 94, and the
checks of run 89).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 833.3 ps, setup slack >= 0 | +8.7 ps | sign-off, runs 80, 90 and 92 |
| Hold at FF, partition | >= 0 | +10.7 ps (SRAM checks derated) | sign-off, runs 80, 90 and 92 |
| Core clock at SS, top | 833.3 ps, setup slack >= 0 | +11.7 ps | sign-off, runs 91 and 94 |
| Hold at FF, top | >= 0 | +7.5 ps | sign-off, runs 91 and 94 |
| Slew | <= 0.32 ns | 0 pins over at both levels (the top's 7 pins before its slew round, run 78) | sign-off, runs 90 and 91 |
| Clock slew, top | 60 ps at TT | met | sign-off, run 91 |
| Outlines, pins, SRAM and partition placement | those of release 1.0 | identical | sign-off frozen checks, runs 90 and 91 |
| Static IR drop | 1.0% partition, 2.0% top, 3% sum | 0.63% + 1.59% = 2.22%, the worst rail of each level | sign-off, runs 90 and 91 |
| Port register skew, top | 41.7 ps | 8.0 ps at SS | sign-off, run 91 |
| Lookup rate, latency, inserts | 100%, 14 cycles fixed, <= 512 cycles | 100.0%, 14 in every run, 118 in the workload | locked benches at 0.8333 ns, sign-off goals, runs 90 and 91 |
| Power at TT (estimate) | reported | partition 87.9 mW, block 719.7 mW | sign-off, runs 90 and 91 |

In `make signoff-1200` (run 89) the project's scan shift through all 20
chains, four-state run, floorplan rules (SLVT 9.7% of 24,473 partition
cells and 6.7% of 25,256 top cells), floorplan failing case, flat timing
of both levels in both modes at SS and FF, IR drop sum (VDD 0.63% +
1.42% = 2.05%, VSS 0.53% + 1.59% = 2.12%, against 3%), clock report and
views check pass. The top passed with the release bars in run 94, by hand,
after run 93 had been stopped unfinished.

## Targets and results of release 1.0

The table gives each target of the specification against the measured
figure of release 1.0 on the layouts of runs 78, 96 (the top's clock
round) and 105 (the late change), with its run: runs 107 and 109 are the
partition's and the top's sign-off with the release bars, runs 108 and
110 the changed partition's and the top's on it, and run 106 the `make
signoff` that made them and the project's checks.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 888.8 ps, setup slack >= 0 | +31.4 ps | sign-off, runs 85 and 107 |
| Hold at FF, partition | >= 0 | +6.7 ps (SRAM checks derated) | sign-off, runs 85 and 107 |
| Late change, partition setup and hold | >= 0 at SS and FF | +4.2 ps and +6.1 ps | sign-off, run 108 |
| Late change, cells added | <= 160 in the partition, 0 in the top | 147 and 0 | sign-off, runs 108 and 110 |
| Late change, nets rerouted | <= 200 | 187 (219 in run 97) | sign-off, run 108 |
| Late change, partition outline and pins | identical to the base | identical | sign-off frozen check, run 108 |
| Late change, equivalence | every register proved | 3,901 by the sign-off command, 48 undecided (tool row) | sign-off, run 108 |
| Core clock at SS, top | 888.8 ps, setup slack >= 0 | +13.5 ps | sign-off, runs 109 and 110 |
| Hold at FF, top | >= 0 | +5.4 ps | sign-off, runs 109 and 110 |
| Clock slew, top | 60 ps at TT | 35.9 ps worst (83.6 ps at two pins before the clock round, run 87) | sign-off, run 109 |
| Lookup rate | 100% | 100.0% | bench, `+test=workload`, runs 107 and 109 |
| Key-to-result latency | 14 cycles, fixed | 14 in every run | bench, run 109 |
| Insert, command to done | <= 512 cycles | 118 in the workload | bench, run 109 |
| Partition width to height | about 0.6 | 0.601 (109.512 x 182.25 um) | sign-off, run 107 |
| Cells, partition | about 21,000 | 20,358 synthesized, 22,925 placed | sign-off, run 107 |
| Coverage, partition | >= 90% lines and branches | 99.5% and 99.5% | sign-off, run 107 |
| Mutants, partition draw | 85% and 70% | 90% and 90% on the partition bench alone | sign-off, run 107 |
| Static IR drop, partition share | 1.0% per rail | 0.60% | sign-off, run 107 |
| Slew, partition | <= 0.32 ns | 0.266 ns worst | sign-off, run 107 |
| Routing layers | M1 to M6, top M7 | partition M2 to M6 | sign-off, run 107 |
| DRC and LVS, partition | clean | clean | sign-off, run 107 |
| Power, partition | reported | 82.3 mW at TT | sign-off, run 107 |
| Cells, top own logic | about 18,000 | 19,068 synthesized, 17,873 without buffers and ties, 25,182 placed | sign-off, run 109 |
| Coverage and mutants, top | >= 90%; 85% and 70% | 99.1% lines, 97.4% branches; 100% and 100% | sign-off, run 109 |
| Static IR drop, top share | 2.0% per rail | 1.41% | sign-off, run 109 |
| Port register skew, top | 44.4 ps (clk), 88.9 ps (ctl_clk) | 14.0 ps and 7.0 ps at SS | sign-off, run 109 |
| DRC and LVS, top | clean | clean | sign-off, run 109 |
| Power, block | reported | 673.7 mW at TT | sign-off, run 109 |

In `make signoff` (run 106) the project's scan shift through all 20
chains, four-state run, floorplan rules (SLVT 13.0% of 22,925 partition
cells and 7.4% of 25,182 top cells), flat timing of both levels in both
modes at SS and FF (setup +13.5 ps, hold +5.4 ps, hold inside each
partition copy equal to the partition alone), IR drop sum (VDD 0.59% +
1.33% = 1.92%, VSS 0.60% + 1.42% = 2.02%, against 3%) and clock report
pass on the base design. On the late change its scan shift, four-state
run, floorplan rules (SLVT 13.1% of 23,071 partition cells) and cone
proof (48 registers proved) pass, and so do its flat timing (setup
+4.3 ps, hold +5.4 ps), IR drop sum (VDD 1.92%, VSS 2.02%) and clock
report, and the views check of its partition against the base's. `make
signoff` fails only on the two OPEN lines of the late change.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run --only lock,design,bench` on both levels of both
releases, coverage and mutants at both levels of release 1.0, the
late change's hand-made mutants, the four-state Icarus run, the scan
shift check on small netlists, the cone proof on small netlists, the
grade's design file check, the flow through placement of the partition,
the floorplan check and `signoff run --early` on the placed partition and
the top's synthesized netlist, each own check with its failing case. On a
clean checkout of commit 6652fd8 with an empty `build/` and an empty
`HOME` it passed in 9 minutes, at a low priority beside the project
checks of run 106 (31 minutes at commit 0308e66 beside the checks of run
100, 37 minutes at commit 49b55fd beside the layout runs of run 78).

| Target | What it does |
|---|---|
| `make signoff` | Builds release 1.0 from a clean checkout to GDS (partition on `TOP_CORES`, 11 threads, then the top's footprint, slew and clock rounds beside the late change on `CHANGE_CORES`, 4, then the top on the changed partition), runs the sign-off command on its four configurations (the base ones with `--release`) and the project's checks on base and changed design, and prints one line per part. It fails unless every line says PASS, so it fails while the late change is open. On a new layout `BASE_SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `make signoff-1200` | Builds both grade levels beside release 1.0's partition and top, which its frozen and floorplan checks compare with, runs the sign-off command on both grade configurations as built and with `--release`, and the project's checks on the grade. Each stage runs on the thread count of the run whose layout it repeats (partition 6, top 10, footprint round 12, slew round 8), since the flow gives the same layout only at the same count. On a new layout `SIGNOFF_RECORD=--record` has the runs as built renew `runs/signoff.csv`. |
| `make views`, `make views-1200` | Hand-off views of release 1.0 (base and late change) and of the grade, in `build/views`: GDS, netlist, SPEF per corner, SDC per mode and pin order per level, with the partition's LEF and Liberty per corner. |
| `make checks-bad` | Each of the project's own checks on its bad input, which it must fail. |
| `make partition-abstract`, `make top-final` | Build a level stage by stage. A stage reruns only when the content of one of its inputs changes. |
| `make top-eco`, `make top-slew`, `make top-clock` | The top's footprint round (threshold-voltage swaps, no wire changed), slew round (resizer, only changed nets routed) and clock round (leaf clock nets with a sink over 60 ps at SS split, only changed nets routed). Release 1.0 is judged on the clock round, the grade on its slew round. |
| `make grade-partition`, `make grade-top` | The grade's flow stages in `build/flow1200`. |
| `make grade-bench`, `make grade-bench-partition`, `make grade-bench-icarus` | The locked benches and the four-state run on the grade's patched RTL at 0.8333 ns. |
| `make -f tb/bench.mk bench`, `bench-partition` | The two benches of release 1.0 outside the sign-off command. |
| `make grade-classes` | Times a set of sign-off layouts at 833.3 ps and classes the endpoints under +30 ps. |

The project's own checks cover what the sign-off command does not
measure: scan shift through all 20 chains, the four-state run, the
floorplan rules on the routed databases, flat timing of the top with all
eight partition copies in both modes at SS and FF, the IR drop sum of
both levels, the clock report (pin registers against the top's mean
arrival, clock-tree slew), the partition's views against release 1.0's,
and for the late change the cone proof.

## Tools

The build needs the `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog and the ASAP7 platform
as installed with the flow. `build/` holds every result.
