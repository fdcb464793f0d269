.. =============================================================================
.. index.rst : table of the runs
.. =============================================================================

====================
MTWARA-ACL run table
====================

Every run below was made with ORFS on 2 to 12 threads, at the SS corner for
setup and FF for hold, with 5% OCV and 27 ps and 8 ps of uncertainty. Up to
run 6 and in the placement rows, clocks are ideal and parasitics are those
of placement, so hold there is not a sign-off figure. The stage "sign-off"
gives the sign-off command's own figures on the routed layout with
extracted parasitics. Cell counts include scan flops, taps and repair
buffers, not fill. The SRAM timing rests on typical-only views derated by
10%, so every slack here is an estimate.

.. table:: Runs

   ===  ==============  =========  =========  ========  ===========  ========  =====  ========  ===============================
   Run  Level           Stage      WNS (ps)   TNS (ps)  Hold (ps)    Overflow  DRC    Cells     Decided
   ===  ==============  =========  =========  ========  ===========  ========  =====  ========  ===============================
   1    acl_partition   floorplan  n/a        n/a       n/a          n/a       n/a    n/a       grid script ran pdngen twice
   2    acl_partition   placement  +41.1      0         -10.3        n/a       n/a    21,228    outline too small (56.3%)
   3    mtwara_acl      synthesis  n/a        n/a       n/a          n/a       n/a    17,907    OVERFLOW_ENTRIES set to 11
   4    mtwara_acl      placement  +78.0      0         -798.7       n/a       n/a    19,183    scan_en multicycle wrong
   5    acl_partition   placement  +71.6      0         -9.8         n/a       n/a    21,250    outline kept
   6    mtwara_acl      placement  +11.5      0         +0.7         n/a       n/a    19,265    floorplan kept
   7    acl_partition   route      +21.8      0         +9.6         0         stop   23,239    SRAMs onto M4 tracks
   8    acl_partition   sign-off   -17.8      -28.9     +6.5         0         0      23,261    grid, margins, SRAM clocks
   9    mtwara_acl      placement  +137.3     0         -23.4        n/a       n/a    19,294    abstract, mouth registers
   10   acl_partition   sign-off   +15.5      0         +4.4         0         0      23,169    grid over SRAMs still short
   11   mtwara_acl      final      +13.2      0         -2.9         0         1      n/a       strip grid blocks ports
   12   mtwara_acl      sign-off   met        0         -2.9         n/a       n/a    n/a       drc unfinished; allows added
   13   acl_partition   sign-off   +15.5      0         +4.4         0         0      23,169    recorded; drop, rtl, mutants
   14   mtwara_acl      final      +15.2      0         -6.4         0         0      n/a       port band cleared; margins
   15   mtwara_acl      sign-off   +15.2      0         -6.4         n/a       0      n/a       complete; hold and levels open
   16   acl_partition   sign-off   +23.5      0         +5.1         0         0      23,039    shared stages, Bloom straps
   17   mtwara_acl      route      +3.1       0         n/a          1         87     n/a       double-width trunk illegal
   18   mtwara_acl      eco        +15.2      0         +4.2         n/a       none   n/a       footprint swaps, no reroute
   19   acl_partition   sign-off   +23.5      0         +5.1         0         0      23,039    partition bench; PASS
   20   acl_partition   sign-off   +23.5      0         +5.1         0         0      23,039    own bench only; PASS
   21   mtwara_acl      grt        +25.5      0         +13.1        0         n/a    n/a       restitch, banks, M6 keep-out
   22   mtwara_acl      eco        +2.1       0         +6.1         0         0      n/a       routed; two SLVT swaps
   23   mtwara_acl      sign-off   +2.1       0         +6.1         0         0      25,276    slew 4 pins, GDS cells doubled
   24   mtwara_acl      sign-off   +2.1       0         +6.1         0         0      25,276    OPEN on slew only
   25   acl_partition   eco        +17.8      0         +5.1         n/a       1      23,183    late change; 232 nets, 1 short
   26   mtwara_acl      eco        +1.5       0         +6.1         n/a       0      n/a       slew round; 4 buffers, 0 slew
   27   mtwara_acl      sign-off   +1.5       0         +6.1         0         0      25,280    PASS; project checks pass
   28   acl_partition   eco        +18.4      0         +5.1         n/a       0      23,183    clear of held wires; 198 nets
   29   acl_partition   sign-off   +18.4      0         +5.1         0         0      23,183    OPEN on equiv, a tool row
   30   acl_partition   release    +23.5      0         +5.1         0         0      23,039    --release on run 16; PASS
   31   mtwara_acl      release    +1.5       0         +6.1         0         0      25,280    --release on run 26; PASS
   32   both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       clean checkout; bit for bit
   33   acl_partition   eco        +18.6      0         +5.1         n/a       0      23,183    one go; 198 nets, 5 passes
   34   acl_partition   sign-off   +18.6      0         +5.1         0         0      23,183    OPEN on equiv (50), a tool row
   35   acl_partition   sign-off   +23.5      0         +5.1         0         0      23,039    rebuilt base; PASS
   36   mtwara_acl      sign-off   +1.5       0         +6.1         0         0      25,280    rebuilt base; PASS
   37   mtwara_acl      sign-off   +1.5       0         +6.1         0         0      25,280    late change; base abstract
   38   mtwara_acl      sign-off   +1.5       0         +6.1         0         0      25,280    late change; OPEN on levels
   39   both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       one make signoff; same layouts
   40   acl_partition   release    +23.5      0         +5.1         0         0      23,039    make signoff; PASS
   41   acl_partition   sign-off   +18.6      0         +5.1         0         0      23,183    late change; OPEN on equiv (50)
   42   mtwara_acl      release    +1.5       0         +6.1         0         0      25,280    make signoff; PASS
   43   mtwara_acl      sign-off   +1.5       0         +6.1         0         0      25,280    late change; OPEN on levels
   44   acl_partition   release    +18.6      0         +5.1         0         0      23,183    late change; FAIL on equiv
   45   mtwara_acl      release    +1.5       0         +6.1         0         0      25,280    late change; FAIL on levels
   46   acl_partition   sign-off   +12.6      0         +2.2         0         0      23,426    1.2 GHz grade; FAIL on slew
   47   mtwara_acl      cts        +2.1       0         +14.2        n/a       n/a    n/a       grade, column copies; stopped
   48   acl_partition   sign-off   +21.1      0         +10.9        0         0      24,473    grade, margins 30 and 15
   49   acl_partition   sign-off   +21.1      0         +10.9        0         0      24,473    grade, --record; PASS
   50   acl_partition   release    +21.1      0         +10.9        0         0      24,473    grade; PASS
   51   mtwara_acl      route      -21.1      -78.5     +8.8         0         0      n/a       grade, select copy; +4.1 after footprint round
   52   mtwara_acl      sign-off   +4.1       0         +8.8         0         0      25,089    grade; FAIL on slew (8 pins)
   53   mtwara_acl      sign-off   +2.0       0         +8.7         0         0      25,093    grade slew round, --record; PASS
   54   mtwara_acl      release    +2.0       0         +8.7         0         0      25,093    grade; PASS
   55   acl_partition   equiv      n/a        n/a       n/a          n/a       n/a    n/a       late change, 1.6d; OPEN on equiv (50)
   56   both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       one make signoff-1200; same layouts
   57   acl_partition   sign-off   +21.1      0         +10.9        0         0      24,473    grade, make signoff-1200; PASS
   58   mtwara_acl      sign-off   +2.0       0         +8.7         0         0      25,093    grade, make signoff-1200; PASS
   59   acl_partition   release    +21.1      0         +10.9        0         0      24,473    grade, make signoff-1200; PASS
   60   mtwara_acl      release    +2.0       0         +8.7         0         0      25,093    grade, make signoff-1200; PASS
   61   both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       make signoff after the grade
   62   acl_partition   release    +23.5      0         +5.1         0         0      23,039    make signoff; PASS
   63   acl_partition   sign-off   +18.6      0         +5.1         0         0      23,183    late change; OPEN on equiv (50)
   64   mtwara_acl      release    +1.5       0         +6.1         0         0      25,280    make signoff; PASS
   65   mtwara_acl      sign-off   +1.5       0         +6.1         0         0      25,280    late change; OPEN on levels
   66   both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       make signoff-1200 again; same layouts
   67   acl_partition   sign-off   +21.1      0         +10.9        0         0      24,473    grade, make signoff-1200; PASS
   68   mtwara_acl      sign-off   +2.0       0         +8.7         0         0      25,093    grade, make signoff-1200; PASS
   69   acl_partition   release    +21.1      0         +10.9        0         0      24,473    grade, make signoff-1200; PASS
   70   mtwara_acl      release    +2.0       0         +8.7         0         0      25,093    grade, make signoff-1200; PASS
   71   both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       make signoff after the grade
   72   acl_partition   release    +23.5      0         +5.1         0         0      23,039    make signoff; PASS
   73   acl_partition   sign-off   +18.6      0         +5.1         0         0      23,183    late change; OPEN on equiv (50)
   74   mtwara_acl      release    +1.5       0         +6.1         0         0      25,280    make signoff; PASS
   75   mtwara_acl      sign-off   +1.5       0         +6.1         0         0      25,280    late change; OPEN on levels
   76   mtwara_acl      eco        +15.4      0         +8.7         n/a       0      n/a       grade, footprint margin 10 ps
   77   mtwara_acl      sign-off   +15.4      0         +8.7         0         0      25,093    grade slew10 variant; PASS
   78   all             rebuild    n/a        n/a       n/a          0         0      n/a       repaired RTL laid out again
   79   acl_partition   sign-off   +31.4      0         +6.7         0         0      22,925    repaired 1.0; PASS, recorded
   80   acl_partition   sign-off   +8.7       0         +10.7        0         0      24,473    repaired grade; PASS, recorded
   81   acl_partition   sign-off   +1.5       0         +6.5         0         9      23,080    late change; 9 corner pairs
   82   acl_partition   sign-off   +1.5       0         +6.5         0         4      23,080    late change polished; 4 EOL
   83   acl_partition   eco        n/a        n/a       n/a          n/a       n/a    n/a       release at new cells; stopped
   84   both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       make signoff, recording
   85   acl_partition   sign-off   +31.4      0         +6.7         0         0      22,925    make signoff; PASS, recorded
   86   acl_partition   sign-off   +1.5       0         +6.5         0         4      23,080    late change; OPEN
   87   mtwara_acl      sign-off   +13.5      0         +5.4         0         0      25,181    make signoff; FAIL clock slew TT
   88   mtwara_acl      sign-off   +13.5      0         +5.4         0         0      25,181    late change; FAIL clock slew TT
   89   both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       make signoff-1200, recording
   90   acl_partition   sign-off   +8.7       0         +10.7        0         0      24,473    grade; PASS
   91   mtwara_acl      sign-off   +11.7      0         +7.5         0         0      25,256    grade; PASS, recorded
   92   acl_partition   release    +8.7       0         +10.7        0         0      24,473    grade, release bars; PASS
   93   mtwara_acl      release    n/a        n/a       n/a          n/a       n/a    n/a       grade, release bars; unfinished
   94   mtwara_acl      release    +11.7      0         +7.5         0         0      25,256    grade, release bars; PASS
   95   mtwara_acl      eco        -10.5      n/a       -5.7         n/a       0      25,184    clock round by reach; not kept
   96   mtwara_acl      eco        +11.0      n/a       +5.4         n/a       0      25,182    clock round by slew; kept
   97   acl_partition   eco        +1.7       n/a       +6.5         n/a       0      23,080    late change, release at new cells
   98   mtwara_acl      sign-off   +13.5      0         +5.4         0         0      25,182    clock round, recorded; stale rows
   99   acl_partition   sign-off   +1.7       0         +6.5         0         0      23,080    late change, recorded; stale rows
   100  both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       make signoff, change recording
   101  acl_partition   release    +31.4      0         +6.7         0         0      22,925    make signoff, release bars; PASS
   102  acl_partition   sign-off   +1.7       0         +6.5         0         0      23,080    late change, recorded; OPEN
   103  mtwara_acl      release    +13.5      0         +5.4         0         0      25,182    make signoff, release bars; PASS
   104  mtwara_acl      sign-off   +13.5      0         +5.4         0         0      25,182    late change, recorded; OPEN
   105  acl_partition   eco        +4.2       n/a       +6.1         n/a       0      23,071    late change, 187 nets rerouted
   106  both            rebuild    n/a        n/a       n/a          n/a       n/a    n/a       make signoff, change recording
   107  acl_partition   release    +31.4      0         +6.7         0         0      22,925    make signoff, release bars; PASS
   108  acl_partition   sign-off   +4.2       0         +6.1         0         0      23,071    late change, recorded; OPEN
   109  mtwara_acl      release    +13.5      0         +5.4         0         0      25,182    make signoff, release bars; PASS
   110  mtwara_acl      sign-off   +13.5      0         +5.4         0         0      25,182    late change, recorded; OPEN
   ===  ==============  =========  =========  ========  ===========  ========  =====  ========  ===============================

Runs 5 and 6 are of commit 8d8a2d2, runs 7 and 8 of commit 06f1da7, run 10
of commit 2358936, and runs 9 and 11 of commit 2358936 with the views of the
run 8 partition. Run 13 judged the layout of run 10 again at commit
deae4c6, with its figures recorded. Run 14 is the top of commit f77f307
on the views of the run 10 partition, and run 15 the sign-off command's
full run on it at commit e043151. Run 16 is the partition of the merged
RTL that shares its stage registers, built and judged in a build folder
of its own. Run 17 is the top on the run 16 partition at commit 9492bbf,
on 10 threads, with the trunk balanced against the partitions' pin
registers. It was stopped in detailed routing after iteration 6, so its
WNS is the flow's after global route and its DRC column the router's
count at iteration 6. Run 18 is a footprint ECO round on run 14's routed top, on 2
threads, whose figures are the flow's on a fresh extraction ("none": the
router did not run). Run 19 is the sign-off command's full run on run
16's layout at commit aa505a9, with the partition bench. In run 7 the router stopped at the SRAM pins ("stop"), and
its hold figure is the flow's after the clock tree. Run 11 gives the flow's
figures on the routed top, with one router violation left. The records of
the runs that decided something are ``run01_pdn.rst``, ``run02_outline.rst``,
``run03_overflow_sizing.rst``, ``run04_scan_enable.rst``,
``run07_sram_pin_access.rst``, ``run08_partition_signoff.rst``,
``run09_top_assembly.rst``, ``run10_partition_second_pass.rst``,
``run11_top_routed.rst``, ``run12_top_signoff.rst``,
``run13_partition_recorded.rst``, ``run14_top_second_pass.rst``,
``run15_top_signoff.rst``, ``run16_partition_third_pass.rst``,
``run17_top_trunk_balance.rst``, ``run18_footprint_eco_trial.rst``,
``run19_partition_signoff.rst``, ``run20_partition_own_bench.rst``,
``run21_top_hold_and_global_route.rst``, ``run22_top_routed.rst``,
``run23_top_signoff.rst`` (runs 23 and 24), ``run25_partition_eco.rst``
and ``run26_top_slew_round.rst``. Run 25 is the late change as an ECO on
the run 16 layout at commit c34b414, on 4 threads; its row gives the
flow's figures on a fresh extraction and the router's marker count, and
its record the sign-off command's. Run 26 is the top's slew round on
the footprint round's layout, at commits db61ebc to 708874a on 8 and 10
threads: three attempts stopped in detailed routing on DRT-1231 and the
fourth, whose figures the row gives (the flow's on a fresh extraction),
routed clean. Run 27 is the sign-off command's full run on run 26's
layout at commit ac5b01c, recorded in ``run26_top_slew_round.rst``.
Run 28 is the late change again on the run 16 layout, at commits
4969204 (``make eco-partition``) and 6fa706f (``make
eco-partition-polish``), on 4 threads; its row gives the flow's figures.
Run 29 is the sign-off command's full run on it at commit 6fa706f. Runs 30
and 31 are the sign-off command's runs with ``--release`` at commits
d7b2f96 and 4969204 on the layouts that runs 20 and 27 signed off. Run 32 is a ``make
signoff`` on a clean checkout of commit 4580eff with an empty build
folder on 8 threads. It was stopped in the top's slew round, and its
build folder was not kept. These runs are recorded in
``run28_partition_eco_clear.rst`` and ``run30_release_and_rebuild.rst``.
Run 33 is a ``make signoff`` on a clean checkout of commit 36a370d with
an empty build folder, on 11 threads for the levels and 4 for the late
change; its row gives the flow's figures of the late change, built in
one go from the scripts of 6fa706f. Runs 34 and 35 are the sign-off
command's runs on run 33's changed and base partitions, made beside it
on 4 threads. Runs 36 and 37 are the sign-off runs of the base top and
of the top on the changed partition that ``make signoff`` made in run
33, at commit 4d03e98 with 7 cores each. Run 38 is the top on the changed
partition judged again at 3120e28 with ``--record``, after its database
took the changed partition's abstract. They are recorded in
``run33_clean_signoff.rst``.
Run 39 is one ``make signoff``, without a restart, on a clean checkout of
commit 60ad07e with an empty build folder, beside the locked limits, on
11 threads for the levels and 4 for the late change. Runs 40 to 43 are
the sign-off command's runs that it made, the base ones with
``--release``, and runs 44 and 45 the command's ``--release`` runs on the
changed design's layouts of run 39, made after it at the same commit.
They are recorded in ``run39_uninterrupted_signoff.rst``, and run 39's
layouts timed at the 1.2 GHz grade's period in ``run39_at_833ps.rst``.
Runs 46 to 49 are of the 1.2 GHz grade, at commits 51dfc10 (run 46) and
9a5e9d8, in the grade's build folder, judged against run 39's layouts of
release 1.0 (``-D base``). Run 46 is the grade's partition on 8 threads
and the sign-off command's run on it. Run 47 is the grade's top on run
46's views, with a copy of the ingress valid register per column; it was
stopped in global routing, so its row gives the flow's figures after the
tree. Run 48 is the partition again with wider repair margins, on 6
threads, with the command's run on it, and run 49 the command's run on
the same layout with ``--record``. Runs 46 and 48 are recorded in
``run46_grade_partition.rst``. Run 50 is the command's run on it with
the release bars. Run 51 is the grade's top on run 48's views at commit
9a5e9d8, on 10 threads, with its footprint and slew rounds, and run 52
the command's run on the footprint round's layout (``-D variant=eco``),
run 53 its run on the slew round's layout with ``--record``, and run 54
its run on that layout with the release bars.
Runs 47 and 51 to 53 are recorded in ``run47_grade_top.rst``, whose layout
picture is ``mtwara_acl_1200_routed.png`` (run 51 after the footprint
round).
Run 55 is the sign-off command at version 1.6d on run 39's changed
partition, the equiv group alone. Run 56 is one ``make signoff-1200``,
without a restart, on a clean checkout of commit 6f0802e with an empty
build folder, beside the locked limits: the grade's stages on 6, 10, 12
and 8 threads as runs 48 and 51 to 53, and release 1.0's beside them on
11. Runs 57 to 60 are the sign-off command's runs that it made, the last
two with ``--release``. Run 61 is ``make signoff`` in the same clone
after run 56's flow, with the late change's partition built there on 4
threads by the command that it runs, and runs 62 to 65 are its runs of
the command, the base ones with ``--release``. They are recorded in
``run56_release_1_1.rst``.
Run 66 is ``make signoff-1200`` again, without a restart, on a clean
checkout of commit 6f3cd85 with an empty build folder, beside the locked
limits, on the same thread counts as run 56; runs 67 to 70 are the
sign-off command's runs that it made, the last two with ``--release``.
Run 71 is ``make signoff`` in the same clone once release 1.0's slew
round was done, with the late change's partition built there by hand on
4 threads, and runs 72 to 75 are its runs of the command, the base ones
with ``--release``. They are recorded in
``run66_release_1_1_rebuilt.rst``.
Run 76 is the grade top's footprint and slew rounds again on run 66's
routed top, in the clone of run 66 (commit 6f3cd85), with a setup margin
of 10 ps in the footprint round, and run 77 the sign-off command's run on
its layout. They are recorded in ``run76_grade_top_margin.rst``.
Run 78 is every level laid out again from the repaired RTL of commit
52994ae, stage by stage in one clone at commits 49b55fd and 328c7d2, on
the thread counts of the two makes. Runs 79 to 82 are the sign-off
command's runs on its partitions by hand, with ``--record``, and run 83 a
try of the late change with held nets released at new cells, in a clone
of its own, stopped after two passes for lack of time. Run 84 is ``make
signoff`` on run 78's layouts with its runs recording (85 to 88), and run
89 ``make signoff-1200`` with its runs as built recording (90 and 91) and
its release runs (92 and 93). They are recorded in
``run78_reset_repair.rst``.
Run 94 is the grade top's run with the release bars again, by hand on
run 78's layout. Runs 95 and 96 are release 1.0's clock round on the
top's slew round of run 78, at commit 0308e66 and before it, on 11
threads; run 97 is the late change laid out again on run 78's base on 4
threads, beside them; runs 98 and 99 are the sign-off command's runs on
runs 96 and 97 with ``--record``; run 100 is ``make signoff`` with the
late change recording, and runs 101 to 104 its runs of the command. They
are recorded in ``run94_clock_round.rst``.
Run 105 is the late change laid out again on run 78's base at commit
6652fd8 on 4 threads, with the top on it, and run 106 ``make signoff``
with the late change recording, whose runs of the command are 107 to
110. They are recorded in ``run105_late_change_nets.rst``.
Run 21's figures are of placement
parasitics on the global-route database. Run 12 is the sign-off command's
partial run on run 11; its setup column says only that no setup item
failed. The layout pictures ``acl_partition_placed.png`` and
``mtwara_acl_placed.png`` are of runs 5 and 6, and the routed ones
(``acl_partition_routed.png``, ``acl_partition_eco_routed.png``,
``acl_partition_1200_routed.png``, ``mtwara_acl_routed.png`` and
``mtwara_acl_1200_routed.png``) of run 78, the changed partition's of
run 105 (blue SRAMs and partitions, orange flops, green logic, red pins,
magenta the cells that the late change added), drawn by
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``.
