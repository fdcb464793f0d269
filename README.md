<!-- ========================================================================== -->
<!-- README.md : MTWARA-ACL block hand-off                                       -->
<!-- ========================================================================== -->

# MTWARA-ACL

MTWARA-ACL is the ingress ternary ACL classifier for one pipe of a switch
ASIC. Every core cycle it takes a 128-bit key with a 4-bit tag and, exactly
14 cycles later, returns the action index and priority of the
highest-priority matching rule. It is built in ASAP7 for 1.125 GHz at the
slow corner, with a speed grade at 1.2 GHz, as a top level `mtwara_acl` and eight copies of one hardened
partition `acl_partition`, with 72 SRAMs in all. Rules are changed through
an AXI4-Lite slave at half the core clock.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in
`doc/integration.rst`. The faults found in the plan, and the test or run
that covers each, are in `doc/design_review.rst`.

![Routed partition](runs/acl_partition_routed.png)

The routed partition of run 16, signed off in runs 19 and 20 and rebuilt
in runs 33 and 39: SRAMs in blue, flops in orange, logic in green, pins on the
north edge in red. The routed top of run 22 is in
`runs/mtwara_acl_routed.png`, and the changed partition, with the cells
of the late change in magenta, in `runs/acl_partition_eco_routed.png`.
The 1.2 GHz grade's routed levels are in `runs/acl_partition_1200_routed.png`
(run 48) and `runs/mtwara_acl_1200_routed.png` (run 51, after its
footprint round), layouts that release 1.1's build (run 56) repeated.

## Status

This section gives release 1.0. The 1.2 GHz grade has its own status in
the section after it.

The base design is signed off at both levels. One `make signoff` from a
clean checkout of commit 60ad07e with an empty build folder (run 39)
rebuilt both levels and the late change without a restart and judged
them: the partition and the top end SIGNOFF PASS with the release bars
(runs 40 and 42), and every project check passes on the base and on the
changed design. The late change is built and checked but not signed
off: the changed partition's run ends SIGNOFF OPEN on one tool row (run
41), the top on the changed partition ends SIGNOFF OPEN on its levels
item alone, which follows that row (run 43), and their release runs fail
on those items (runs 44 and 45). Release 1.0 is made from the layouts
of run 39 (commit 60ad07e) with that item open: its base design is signed off, and its late
change is released from its best routed database and is not signed off.
Each figure below names its run, and each run its commit
(`runs/index.rst`); this status is of commit 60ad07e, on which runs 39
to 45 were made. The later commits add the late change's mutant test,
documents and the 1.2 GHz grade. The grade's commits change the form of
release 1.0's functional constraints (the period is read through a
variable that only a grade file sets, so the timing is the same) and add
the floorplan rules on the late change's layouts to `make signoff`.
After they landed, `make signoff` ran again in the clean clone of commit
6f0802e that made release 1.1 (run 61, on layouts that its make rebuilt
there, see `runs/run56_release_1_1.rst`): every figure of its four
sign-off runs (runs 62 to 65) equals run 39's but the RTL simulation
time, the base configurations pass with the release bars, and every
project check passes, the floorplan rules on the late change's layouts
among them.

Closed:

* The base partition is signed off. Its full sign-off run on the layout
  of run 16, with its own bench as the sign-off bench, ended SIGNOFF PASS
  at commit 6018a3f (run 20): setup +23.5 ps at SS, hold +5.1 ps at FF,
  drop 0.61% and 0.59% against its 1.0% share, 27 of 30 and 18 of 20
  mutants and 99.5% of lines and branches on that bench alone, which is
  what a release counts. Runs 33 and 39 rebuilt the same layout, and
  its sign-off passes with the same figures (run 35, and run 40 with the
  release bars).
* The base top is signed off. Rebuilt on that partition (runs 21 and
  22), it had ended run 24 SIGNOFF OPEN on the slew at 4 pins (worst
  0.392 ns against 0.32 ns at SS), at the ends of wires of about 115 um
  from BUFx2 and BUFx3 repeaters. The slew round (`make top-slew`, run
  26) adds 4 buffers in 3 nets and routes only what it changed. Its
  sign-off run (run 27, commit ac5b01c, `-D variant=slew --record`)
  ended SIGNOFF PASS with 29 checks passed: no slew miss (worst 0.314
  ns), setup +1.5 ps at SS and hold +6.1 ps at FF in both modes, the
  levels check, LVS, DRC, bench, coverage, mutants, equivalence, gate
  simulation, clocks, constraints, power and drop (1.33% and 1.43%
  against 2.0%). Runs 33 and 39 rebuilt the top through both ECO rounds
  with the same router counts and slack, and its sign-off passes with
  the same figures (run 36, and run 42 with the release bars).
* One `make signoff` from a clean checkout (run 39, commit 60ad07e,
  272 minutes, no restart): the partition is built on 11 threads, then
  the top's rounds on 11 and the late change on 4 side by side, then the
  top on the changed partition, the four sign-off runs and the project
  checks. The project's own checks pass on the base and on the change:
  flat timing of the top with all eight partition copies in both modes
  (setup at least +36.5 ps at SS and hold at least +6.8 ps at FF through
  the partition boundaries, +35.8 ps and +7.4 ps with the changed
  partition, hold inside each copy +5.1 ps, hold from the input ports
  +12.0 ps at FF), the drop sum (VDD 1.94%, VSS 2.02% against 3.0%, the
  same with the change), the clock report (every partition's pin
  registers within 25.8 ps of the top's mean at SS, against 44.4 ps), the
  floorplan rules on the routed databases, the scan shift through all 20
  chains of both designs' netlists, the four-state run on base and
  patched RTL, the cone proof and the pins and outline of base and
  changed partition views. Run 33 had given the same figures.
* The late change is specified (plan section 9, interface section 4.3)
  and reviewed (`doc/design_review.rst` section 3). Its RTL, model and
  bench changes are patches in `eco/`, applied by `make eco-sources` to a
  copy, so the base still rebuilds as signed off. Both patched benches
  pass (12 of 12 and 5 of 5 runs) and fail on the base RTL.
* The late change's physical ECO runs from make (`make eco-partition`
  and `make eco-partition-polish`, in one go in runs 33 and 39, 47 and
  53 minutes on 4 threads with the views): 145 cells added with every base
  cell locked, the new cells moved clear of held M2 wires by net count and
  half perimeter, only the changed nets routed while every other net is
  held, and corner spacing pairs with held wires turned into keep-outs
  pass by pass until none is left (21, 9, 4 and 0 pairs). 198 nets are
  rerouted (goal 200), setup +18.6 ps at SS and hold +5.1 ps at FF. The
  SRAM read and compare paths keep the base's slack within 1 ps; the
  priority select, which now takes each way's uncorrectable flag, keeps
  +18.6 to +53.2 ps (base +74.7 to +178.3 ps). The changed partition's
  outline and all 262 pins equal the base's: the sign-off command's
  frozen check passes ports, pins, pin order, outline and placement (runs
  34 and 41), and the views check finds the same pin order and LEF pin
  shapes.
* `make eco-cones` proves on BDDs the next state of the registers that
  the sign-off command's equiv leaves undecided (50 in run 34) and of all
  36 hash registers, against the resynthesized patched RTL, and fails on
  a cone with one XOR input moved. `make eco-mutants` runs the patched
  partition bench on 16 hand-made mutants of the change, and all 16 are
  caught.

Open:

* Changed partition. Its sign-off run in run 39 (run 41) ends SIGNOFF
  OPEN with 29 checks passed, setup +18.6 ps at SS, hold +5.1 ps at FF,
  145 cells added and 198 nets rerouted within their goals, frozen
  ports, pins, pin order, outline and placement, LVS, DRC and routing
  clean. Every check passes but equiv, which leaves 50 of 3,949
  registers undecided (also in runs 34, 55 and 63, 55 in run 29): the hash and
  SEC-DED registers, whose XOR trees the layout keeps from the base's
  synthesis while the resynthesized patched RTL associates them
  differently. The sign-off command's SAT engine cannot decide parity of
  differing structure, so the item stands in `signoff/pending` as a tool
  row, and `make eco-cones` stands in for it.
* Top on the changed partition. Its sign-off run in run 39 (run 43)
  ends SIGNOFF OPEN with 30 checks passed: setup +1.5 ps at SS and hold
  +6.1 ps at FF on the changed partition's views, no cell added, frozen
  ports, pins, pin order, outline, placement and netlist of the base top,
  the changed partition's abstract equal to the one in the top's
  database, LVS, DRC, routing and drop (1.33% and 1.43%) clean. Only the
  levels item is open, because the changed partition's own run is open
  on its tool row.
* Release 1.0 is not signed off as a whole: `signoff run --release`
  fails on an open item, so it cannot pass on the changed design while
  the tool row stands (runs 44 and 45). The base configurations pass it
  (runs 40 and 42).

RTL freeze is declared at commit 639ddcd, which merged the run 16
partition. No RTL has changed since; the late change stands only as a
patch.

Known weaknesses: the partition-pin hold class (404 buffers) and the
input-port class (387) were not reduced; five partition mutants survive
with no specified output changed; only one drawn mutant lies in the late
change's logic, so `make eco-mutants` judges 16 hand-made mutants of it
with the patched partition bench alone (all 16 caught at commit
697fce5), and the top bench is not run on them; the
partition bench repeats the top bench's random and clock code and part of
the top model; `flow/scripts/pin_insertion.tcl` repeats the port-register
search of `scripts/clock_report.tcl`; the clock gate walk of
`flow/mtwara_acl/post_cts.tcl` repeats its branch walk; the shared bench
runner stops at the first failing run; the ECO route scripts read the
DEF's nets section in two places, and their router arguments repeat those
of the top's ECO round; each routing pass of the late change reroutes
all its free nets from the start, so a keep-out can move a corner
spacing pair elsewhere (21, 9, 4 and 0 pairs after passes 2 to 5 in
run 33) rather than settle it in one pass; the router's first pass at
the top takes 20 to 40 minutes however small an ECO is, and its access
check before routing (FLW-0536) did not foresee the DRT-1231 stops; the
top on the changed partition is checked against the changed abstract
only by the sign-off command's macros, routing and DRC checks, since its
wires are not routed again; the lock check is not applicable in a clone
without the locked folder beside it, as in continuous integration and
run 33 (run 39's clone lay beside it and its lock check passed); up to
commit 6f0802e the floorplan part of `make signoff` read the top's
routed database before its footprint and slew rounds, not the layout
that sign-off judges, so in runs 39 and 61 it judged 25,276 cells; run by
hand on the signed-off top of run 61 the rules pass (7.5% SLVT of 25,280
cells), and the part reads that layout since 3bac500.

## Speed grade at 1.2 GHz (release 1.1)

The grade runs `clk` at 833.3 ps and `ctl_clk` at 1,666.6 ps with the
function of release 1.0 and its late change, built as a new
implementation in a flow build folder of its own with release 1.0's
outlines, pins, SRAM and partition placement, channels, grid and bumps
(specification section 11). Its sign-off configurations are
`signoff/acl_partition_1200.toml` and `signoff/mtwara_acl_1200.toml`,
whose [frozen] tables start from release 1.0's routed layouts. The
grade's one RTL change, `grade/key_select.patch`, gives the top's key bus
multiplexer a copy of the ingress valid register as its select; it keeps
the latency and every port, and the locked benches pass on the patched
RTL at 833.3 ps. Release 1.0 rebuilds unchanged: its files read the
grade's period only where a grade file sets it.

Release 1.1 is made at commit 6f0802e. One `make signoff-1200` on a
clean checkout of that commit with an empty build folder, beside the
locked limits (run 56, about 4.5 hours on 15 cores, no restart), built
both grade levels and release 1.0's partition and top, judged both grade
configurations as built and with the release bars, and ran every project
check on the grade. Every part printed PASS: the partition ends SIGNOFF
PASS with 30 checks passed and the top with 31, both as built (runs 57
and 58) and with the release bars (runs 59 and 60). The partition has
setup +21.1 ps at SS and hold +10.9 ps at FF; the top, built on it with
its footprint and slew rounds, has setup +2.0 ps at SS and hold +8.7 ps
at FF in both modes, no slew miss, the levels check, frozen die, ports
and pin order against release 1.0's routed layouts, DRC, LVS and drop.
The project's checks pass: flat timing of the top with all eight copies
in both modes at SS and FF, the drop sum, the clock report at 833.3 ps,
the scan shift through all 20 chains, the four-state run on the grade's
RTL, the floorplan rules on both routed layouts against release 1.0's
SRAMs and partitions, and the grade partition's views against release
1.0's pins, pin order and LEF. Each stage ran on the thread count of the
run that first built it, and the layouts are those of runs 48 and 53
(the signed-off databases of both levels are equal byte for byte, and
every sign-off figure is equal but the RTL simulation time). Commits
after 6f0802e change documents and the floorplan part's choice of the
top's layout only (see the weaknesses below). Nothing of the grade is
open: being synthesized anew from the patched RTL, its partition passes
equiv, which keeps release 1.0's late change open.

Known weaknesses of the grade: the top's setup margin is thin (+2.0 ps,
on the overflow probe key register, an SDFHx1 that drives 21 fF, and on
the far column's key bank); in run 56 the floorplan part read the top's
routed database before its footprint and slew rounds (7.1% SLVT of 25,089
cells), not the signed-off layout, on which the rules passed when run by
hand in the same build (7.2% of 25,093) and which the part reads since
3bac500; the grade's floorplan failing case
(`make grade-floorplan-check-bad`) is not part of `make checks-bad` or
`make check`, and was run by hand after run 56, against release 1.0's
layouts of that run, where it failed as it must (`make checks-bad`,
run in run 56's clone, passed every case); the designs rule check of
`grade/grade.mk` repeats the shape
of `eco/eco.mk`'s; the class table counts an endpoint in
the class of each of its ten worst paths, so class counts add up to more
than the endpoint totals.

The grade's targets against its measured results are given below, each
with the runs that made it. Runs 57 to 60 and the checks of run 56 are
of commit 6f0802e and repeat the figures of runs 48 to 54.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, partition | 833.3 ps, setup slack >= 0 | +21.1 ps | sign-off, runs 57 and 59 (49 and 50) |
| Hold at FF, partition | >= 0 | +10.9 ps | sign-off, runs 57 and 59 (49 and 50) |
| Core clock at SS, top | 833.3 ps, setup slack >= 0 | +2.0 ps | sign-off, runs 58 and 60 (53 and 54) |
| Hold at FF, top | >= 0 | +8.7 ps | sign-off, runs 58 and 60 (53 and 54) |
| AXI4-Lite and `ctl_clk_en` port items | met at SS, func mode | met (slack and port items pass) | sign-off, runs 58 and 60 |
| Slew | <= 0.32 ns | 0 pins over at both levels (the top's 8 pins at up to 0.366 ns before its slew round, run 52) | sign-off, runs 57 and 58 |
| Flat timing, both levels | slack >= 0 | setup +2.0 ps (+17.3 ps through the partition pins) at SS, hold +8.7 ps (+10.9 ps inside each copy, +12.0 ps through the pins) at FF, both modes | `make signoff-1200`, run 56 |
| Partition pin registers | within 41.7 ps of the top's mean | 9.0 to 18.4 ps at SS | `make signoff-1200`, run 56 |
| Outlines, pins, SRAM and partition placement | those of release 1.0 | identical | sign-off frozen checks, runs 57 and 58; views check and floorplan rules in run 56 against release 1.0's layouts built there |
| SLVT share | <= 32% per level | 10.5% partition, 7.2% top | floorplan rules on the signed-off layouts of run 56 (the top's by hand) |
| Scan shift | every chain | 20 chains pass | `make signoff-1200`, run 56 |
| Static IR drop | 1.0% partition, 2.0% top, 3% sum per rail | VDD 0.63% + 1.42% = 2.05%, VSS 0.67% + 1.44% = 2.11% | sign-off, runs 57 and 58; `make signoff-1200`, run 56 |
| Lookup rate, latency, inserts | 100%, 14 cycles fixed, <= 512 cycles | 100.0%, 14 in every run, 118 in the workload | locked benches at 0.8333 ns, sign-off goals, run 58 |
| Power at TT (estimate) | reported | 718.4 mW, of which each partition 87.7 mW (release 1.0: 671.5 mW and 82.0 mW in the changed partition) | sign-off, runs 58 and 57 (release 1.0: run 39) |

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). Run 20 is
the partition's sign-off run at commit 6018a3f on the layout of run 16
(the merged RTL, commit 639ddcd), on its own bench. Runs 23 and 24 are the top's sign-off
runs at commits 341abcb and 5d82f5a on the layout of run 22, built on
the run 16 partition, and run 27 the top's sign-off run at commit
ac5b01c on that layout after its slew round (run 26); a row that names
run 23 gives a figure that the round did not change. Run 39 is the one
`make signoff` from a clean checkout of commit 60ad07e, which rebuilt
both levels with the same figures (runs 40 and 42, with the release
bars) and judged the late change (runs 41 and 43), as run 33 had before
it (runs 34 to 38). The SRAMs have typical-only timing views and
estimated power, so every slack, power and drop figure is an estimate.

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

It runs `signoff run --only lock,design,bench` on both levels of release
1.0 and of the 1.2 GHz grade (the partition's on its own bench), coverage and mutants at both levels,
the patched partition bench on the hand-made mutants of the late change
(`make eco-mutants`), the four-state Icarus run and its failing case,
the scan shift check on small netlists and their broken copies, the
cone proof on small netlists, the flow through placement of the
partition (with scan chains), the floorplan check and its failing case,
and `signoff run --early` on the placed partition and the top's
synthesized netlist. The simulation half and the flow half run side by
side, each as a serial make, and every line of the output names its
half. On a clean checkout with an empty `build/` and an empty `HOME` it
passed in 7.3 minutes at commit a44fe88 with the machine to itself, and
in 11.1 minutes at commit fd07cdd beside a flow run on 15 threads.

`make signoff` builds the partition to GDS, then the top with its
footprint and slew rounds (`TOP_CORES`, 11 threads) beside the late
change on the partition (`CHANGE_CORES`, 4 threads), then the top on the
changed partition. It runs the sign-off command on all four
configurations (`acl_partition` beside `acl_partition_eco`, then
`mtwara_acl` with `-D variant=slew` beside `mtwara_acl_eco`, each on
`SIGNOFF_JOBS` cores, 7 by default, the base ones with `--release`), and
runs the project's own checks on base and changed
design (scan shift, four-state run, floorplan on the routed databases,
flat timing, IR sum, clock report and the partition's pins and outline
in base and ECO views), printing one line per part. It exits with an
error unless every line says PASS, so it fails while the late change is
open (run 39). `make views` writes the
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
not run. `make top-slew` runs the resizer on that round's layout
(`ECO_MODE=resize`) and routes what it changed; at the top the router's
first pass takes about 40 minutes however small the change (run 26).
`make -f tb/bench.mk bench` and `bench-partition` run the two benches
outside the sign-off command.

The 1.2 GHz grade has targets of its own. `make grade-sources` makes its
patched copy in `build/grade/src`, `make grade-bench`, `grade-bench-partition`
and `grade-bench-icarus` run the locked benches and the four-state run on
it at 0.8333 ns, and `make grade-check` (part of `make check`) checks the
grade's design files against their rule, with its failing case, and runs
`signoff run --only lock,design,bench` on both grade configurations.
`make grade-partition` and `make grade-top` run release 1.0's flow stages
(`GRADE_PARTITION_STAGE`, `GRADE_TOP_STAGE`) in `build/flow1200`.
`make signoff-1200` builds both grade levels beside release 1.0's
partition and top (the grade's frozen and floorplan checks compare with
them), runs the sign-off command on both grade configurations and then
with `--release`, and runs the project's checks on the grade beside the
top's release run: scan shift, four-state run, floorplan rules against
release 1.0's SRAMs and partitions, flat timing, IR sum, clock report at
833.3 ps and the partition's views against release 1.0's. It prints one
line per part and fails unless each says PASS. Each stage is built on
the thread count of the run whose layout it repeats, because the flow
gives the same layout only at the same count: the grade's partition on 6
threads (`GRADE_PARTITION_CORES`, run 48), its top on 10
(`GRADE_TOP_CORES`, run 51), the footprint round on 12
(`GRADE_FOOTPRINT_CORES`) and the slew round on 8 (`GRADE_SLEW_CORES`,
run 53), and release 1.0 on `TOP_CORES` (11, as in run 39). `GRADE_REFERENCE_BUILD`
and `GRADE_REFERENCE_VIEWS` name another build of release 1.0 to compare
with. `make views-1200` writes the grade's hand-off views into
`build/views/grade`. `make grade-classes` times a set of sign-off layouts
at 833.3 ps and classes the endpoints under +30 ps.

The build needs the `signoff` command (version 1.6d), the project's
sign-off, and OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog and the ASAP7 platform as
installed with the flow. `build/` holds every result.
