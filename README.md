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

The routed partition of run 16 (SRAMs in blue, flops in orange, logic in
green, pins on the north edge in red), the layout that release 1.0 signs
off. The other levels are drawn in `runs/`: the top (run 22), the changed
partition with the late change's cells in magenta (run 28), and the
grade's partition (run 48) and top (run 51).

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in
`doc/integration.rst`. The faults found in the plan, with the test or run
that covers each, are in `doc/design_review.rst`. Every run is listed,
with its commit, in `runs/index.rst`, and each run that decided something
has a record there.

## Status

Release 1.0 (1.125 GHz) is made from the layouts of run 39, one
`make signoff` on a clean checkout of commit 60ad07e. Its base design is
signed off at both levels: the partition and the top end SIGNOFF PASS
with the release bars (runs 40 and 42), and every project check passes.
Its late change is built, checked and released from its best routed
database, but it is not signed off (see Open below).

Release 1.1 (1.2 GHz grade) is made at commit 6f3cd85 from one
`make signoff-1200` on a clean checkout with an empty build folder (run
66, 233 minutes on 15 cores, no restart). Both grade levels end
SIGNOFF PASS, as built and with the release bars (runs 67 to 70), and every
project check on the grade passes. The grade is the function of release
1.0 with its late change, synthesized anew from the patched RTL with one
grade patch of its own (`grade/key_select.patch`, a copy of the ingress
valid register as the select of the top's key bus multiplexer), on
release 1.0's outlines, pins and pin orders, SRAM and partition
placement, channels, grid and bumps (specification section 11).
Release 1.0's files read the grade's period only where a grade file
sets it, so release 1.0 rebuilds unchanged.

Release 1.1 was first made at commit 6f0802e (run 56) with the same
layouts and figures. It was made again because two later commits
changed the floorplan parts of both makes, which now judge the top's
signed-off layout, and added the grade's floorplan failing case to
`make signoff-1200`. In the same clone, once release 1.0's layouts were
built, `make signoff` ran as well (run 71): every figure of its four
sign-off runs (runs 72 to 75) equals run 39's but the RTL simulation
time, the base configurations pass with the release bars, and every
project check passes on base and changed design. The record is
`runs/run66_release_1_1_rebuilt.rst`.

Closed:

* Both levels of release 1.0's base design, with the figures of the first
  table below (runs 20 and 27, rebuilt with the same layouts and figures
  in runs 33, 39 and 71).
* Both levels of release 1.1, with the figures of the second table.
* The late change's design and its checks: RTL, model and bench changes
  as patches in `eco/`, 145 cells added in the partition with every base
  cell locked, 198 nets rerouted, outline and all 262 pins equal to the
  base's, setup +18.6 ps and hold +5.1 ps (run 41). `make eco-cones`
  proves on BDDs the registers that the sign-off command's equiv leaves
  undecided, and `make eco-mutants` catches all 16 hand-made mutants of
  the change.

Open:

* The changed partition of release 1.0 ends SIGNOFF OPEN on equiv alone
  (runs 41, 63 and 73): 50 of 3,949 registers, the hash and SEC-DED
  registers, stay undecided because the layout keeps their XOR trees from
  the base's synthesis while the resynthesized patched RTL associates
  them differently, and the command's conflict-limited SAT search cannot
  decide parity of differing structure. The item stands in
  `signoff/pending` as a tool row, with `make eco-cones` in its place.
* The top on the changed partition ends SIGNOFF OPEN on its levels item
  alone, which follows that row (runs 43 and 65). Release 1.0 is
  therefore not signed off as a whole: `signoff run --release` fails on
  the changed design (runs 44 and 45), and `make signoff` exits with an
  error.

Known weaknesses:

* The grade's top has +2.0 ps of setup at SS, on the overflow probe key
  register (an SDFHx1 that drives 21 fF) and on the far column's key bank.
  Its footprint round aiming at 10 ps instead of 0 gives +15.4 ps and
  SIGNOFF PASS on the same routed top with 13 swaps (runs 76 and 77), but
  the setting is not part of `make signoff-1200`, since release 1.1 would
  then have to be made again from one whole run.
* The partition-pin hold class (404 buffers) and the input-port class
  (387) of release 1.0 were not reduced.
* Five partition mutants survive with no specified output changed. Only
  one drawn mutant lies in the late change's logic, so `make eco-mutants`
  judges 16 hand-made mutants of it, on the patched partition bench only.
* The partition bench repeats the top bench's random and clock code and
  part of the top model, and the shared bench runner stops at the first
  failing run; both are locked files.
* Code that repeats itself: `flow/scripts/pin_insertion.tcl` and
  `scripts/clock_report.tcl` search the port registers each, the clock
  gate walk of `flow/mtwara_acl/post_cts.tcl` repeats its branch walk, and
  the ECO route scripts read the DEF's nets section in two places and
  repeat the router arguments of the top's ECO round.
* Each routing pass of the late change reroutes all its free nets, so a
  keep-out can move a corner spacing pair elsewhere rather than settle it
  (21, 9, 4 and 0 pairs in run 33). The router's first pass at the top
  takes 20 to 40 minutes however small an ECO is, and its access check
  (FLW-0536) did not foresee the DRT-1231 stops of run 26.
* The top on the changed partition is checked against the changed
  abstract by the sign-off command's macros, routing and DRC checks only,
  since its wires are not routed again.
* The lock check is not applicable in a clone without the locked limits
  beside it, as in continuous integration.
* The grade's class table counts an endpoint in the class of each of its
  ten worst paths, so class counts add up to more than the endpoint
  totals.
* The SRAMs have typical-only timing views, derated by 10%, and
  estimated power, so every slack, power and drop figure is an estimate.

RTL freeze is declared at commit 639ddcd. No RTL has changed since; the
late change and the grade stand only as patches.

## Targets and results of release 1.1

The table gives the grade's targets against its measured results, each
with its run (runs 67 to 70 and the checks of run 66 are of commit
6f3cd85).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 833.3 ps, setup slack >= 0 | +21.1 ps | sign-off, runs 67 and 69 (first in runs 49 and 50) |
| Hold at FF, partition | >= 0 | +10.9 ps | sign-off, runs 67 and 69 (first in runs 49 and 50) |
| Core clock at SS, top | 833.3 ps, setup slack >= 0 | +2.0 ps | sign-off, runs 68 and 70 (first in runs 53 and 54) |
| Hold at FF, top | >= 0 | +8.7 ps | sign-off, runs 68 and 70 (first in runs 53 and 54) |
| AXI4-Lite and `ctl_clk_en` port items | met at SS, func mode | met (slack and port items pass) | sign-off, runs 68 and 70 |
| Slew | <= 0.32 ns | 0 pins over at both levels (the top's 8 pins at up to 0.366 ns before its slew round, run 52) | sign-off, runs 67 and 68 |
| Flat timing, both levels | slack >= 0 | setup +2.0 ps (+17.3 ps through the partition pins) at SS, hold +8.7 ps (+10.9 ps inside each copy, +12.0 ps through the pins) at FF, both modes | `make signoff-1200`, run 66 |
| Partition pin registers | within 41.7 ps of the top's mean | 9.0 to 18.4 ps at SS | `make signoff-1200`, run 66 |
| Outlines, pins, SRAM and partition placement | those of release 1.0 | identical | sign-off frozen checks, runs 67 and 68; views check and floorplan rules in run 66 against release 1.0's layouts built there |
| SLVT share | <= 32% per level | 10.5% partition, 7.2% top | floorplan rules on the signed-off layouts, run 66 |
| Scan shift | every chain | 20 chains pass | `make signoff-1200`, run 66 |
| Static IR drop | 1.0% partition, 2.0% top, 3% sum per rail | VDD 0.63% + 1.42% = 2.05%, VSS 0.67% + 1.44% = 2.11% | sign-off, runs 67 and 68; `make signoff-1200`, run 66 |
| Lookup rate, latency, inserts | 100%, 14 cycles fixed, <= 512 cycles | 100.0%, 14 in every run, 118 in the workload | locked benches at 0.8333 ns, sign-off goals, run 68 |
| Power at TT (estimate) | reported | 718.4 mW, of which each partition 87.7 mW (release 1.0: 671.5 mW and 82.0 mW in the changed partition) | sign-off, runs 68 and 67 (release 1.0: run 39) |

## Targets and results of release 1.0

The table gives each target of the specification against the latest
measured figure of release 1.0, with its run. Run 20 is the partition's
sign-off at commit 6018a3f on the layout of run 16, runs 23 and 24 the
top's at commits 341abcb and 5d82f5a on the layout of run 22, and run 27
the top's at commit ac5b01c after its slew round (a row that names run
23 gives a figure that the round did not change). Run 39 is the
`make signoff` of commit 60ad07e, which rebuilt both levels with the
same figures and judged the late change.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 888.8 ps, setup slack >= 0 | +23.5 ps | sign-off, run 20 |
| Hold at FF, partition | >= 0 | +5.1 ps | sign-off, run 20 |
| Late change, partition setup and hold | >= 0 at SS and FF | +18.6 ps and +5.1 ps | sign-off, runs 34 and 41 |
| Late change, top setup and hold | >= 0 at SS and FF | +1.5 ps and +6.1 ps | sign-off, runs 38 and 43 |
| Late change, cells added | <= 160 in the partition, 0 in the top | 145 and 0 | sign-off, runs 41 and 43 |
| Late change, nets rerouted | <= 200 | 198 | sign-off, runs 34 and 41 |
| Late change, partition outline and pins | identical to the base | identical | sign-off frozen check, run 41; `make views-check`, run 39 |
| Late change, equivalence | every register proved | 3,899 by the sign-off command, the other 50 by `make eco-cones` | run 41 (open, tool row), run 39 |
| Core clock at SS, top | 888.8 ps, setup slack >= 0 | +1.5 ps | sign-off, run 27 |
| Hold at FF, top | >= 0 | +6.1 ps | sign-off, run 27 |
| Lookup rate | 100% | 100.0% | bench, `+test=workload`, run 23 |
| Key-to-result latency | 14 cycles, fixed | 14 in every run | bench, run 23 |
| Insert, command to done | <= 512 cycles | 118 in the workload, 178 worst | bench, run 23 |
| Partition width to height | about 0.6 | 0.601 (109.512 x 182.25 um) | floorplan rules on the routed layouts, run 39 |
| Partition starting utilization | 53% | 52.6% of the core (cells, taps and SRAMs after the floorplan) | floorplan rules on the routed layouts, run 39 |
| Partition pins | one short edge | north edge, 261 ports in order, clock 0.216 um from the middle | floorplan rules on the routed layouts, run 39 |
| Channels between partitions | <= 10 um | 8.424 um (two rows of four, north row mirrored) | floorplan rules on the routed layouts, run 39 |
| SLVT share | <= 32% per level | 11.2% partition, 7.5% top; 11.2% changed partition | floorplan rules on the routed layouts, run 39 |
| Cells, partition | about 21,000 | 20,219 synthesized, 23,039 placed | sign-off, run 20 |
| Cells, top own logic | about 18,000 | 19,096 synthesized, 17,936 without buffers and ties, 25,276 placed | sign-off, run 23 |
| Coverage | >= 90% lines and branches | 99.1% and 97.1% | sign-off, run 23 |
| Mutants, partition draw | 85% and 70% | 90% and 90% (27 of 30, 18 of 20) on the partition bench alone | sign-off, run 20 |
| Mutants, top draw | 85% and 70% | 100% and 100% | sign-off, run 23 |
| Static IR drop, partition share | 1.0% per rail | VDD 0.61%, VSS 0.59% | sign-off, run 20 |
| Static IR drop, top share | 2.0% per rail | VDD 1.33%, VSS 1.43% | sign-off, run 27 |
| Static IR drop, sum | 3% per rail | VDD 1.94%, VSS 2.02%, the same with the late change | `make ir-sum` in run 39, on runs 40 and 42; runs 41 and 43 |
| Port register skew, top | 44.4 ps (clk), 88.9 ps (ctl_clk) | 8.4 ps and 5.1 ps at SS | sign-off, run 27 |
| Partition pin registers | within 44.4 ps of the top's mean | 13.4 to 25.8 ps at SS, 14.0 to 25.7 ps with the late change | `make clock-report` in run 39, on runs 42 and 43 |
| Slew | <= 0.32 ns | 0.314 ns worst (0.392 ns at 4 pins before the slew round, run 24) | sign-off, run 27 |
| Flat timing, both levels | slack >= 0 | boundaries +36.5 ps setup at SS and +6.8 ps hold at FF, copies +5.1 ps, input ports +12.0 ps hold at FF; with the late change +35.8 ps and +7.4 ps at the boundaries, the rest the same | `make flat-timing` in run 39, on runs 42 and 40; runs 43 and 41 |
| Routing layers | M1 to M6, top M7 | partition M2 to M6, top M2 to M7 | sign-off, runs 13 and 15 |
| DRC and LVS | clean | clean at both levels | sign-off, runs 20 and 27 |
| Power | reported | 671.5 mW at TT, 656.0 mW of it SRAM and partitions | sign-off, run 23 |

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
clean checkout with an empty `build/` and an empty `HOME` it passed in
7.0 minutes at commit 6f3cd85, beside the first stages of run 66 at a
lower priority, and in 9.2 minutes at commit c9c3bf6 with the machine to
itself.

| Target | What it does |
|---|---|
| `make signoff` | Builds release 1.0 from a clean checkout to GDS (partition on `TOP_CORES`, 11 threads, then the top's footprint and slew rounds beside the late change on `CHANGE_CORES`, 4, then the top on the changed partition), runs the sign-off command on its four configurations (the base ones with `--release`) and the project's checks on base and changed design, and prints one line per part. It fails unless every line says PASS, so it fails while the late change is open. |
| `make signoff-1200` | Builds both grade levels beside release 1.0's partition and top, which its frozen and floorplan checks compare with, runs the sign-off command on both grade configurations as built and with `--release`, and the project's checks on the grade. Each stage runs on the thread count of the run whose layout it repeats (partition 6, top 10, footprint round 12, slew round 8), since the flow gives the same layout only at the same count. |
| `make views`, `make views-1200` | Hand-off views of release 1.0 (base and late change) and of the grade, in `build/views`: GDS, netlist, SPEF per corner, SDC per mode and pin order per level, with the partition's LEF and Liberty per corner. |
| `make checks-bad` | Each of the project's own checks on its bad input, which it must fail. |
| `make partition-abstract`, `make top-final` | Build a level stage by stage. A stage reruns only when the content of one of its inputs changes. |
| `make top-eco`, `make top-slew` | The top's footprint round (threshold-voltage swaps, no wire changed) and slew round (resizer, only changed nets routed). |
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
