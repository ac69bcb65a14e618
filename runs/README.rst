==============
Lira-OCT runs
==============

1. Runs
=======

Every run of the flow that decided something is listed in the following
table, with a record of its own beside this file. Slack is at SS in ``func``
unless stated, hold at FF. A dash marks a figure that the run did not reach.

===  =========  =======================  ========  =========  =========  ========  =====  ==========
Run  Commit     Stage reached            WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)
===  =========  =======================  ========  =========  =========  ========  =====  ==========
01   84582d7    CTS, stopped in repair   +2.4 P    0 P        -101.8 C   --        --     16,709 P
02   17b9b7f    CTS, failed (RSZ-0060)   -42.9 T   -173 T     -47.5 C    --        --     +7.7% C
03   6976001    GDS and sign-off         -0.6      -0.6       -139.5 S   0         0      17,406
04   ab632ea    ECO, route stopped       --        --         --         --        --     --
05   2de6e1a    GDS and sign-off         -41.4 S   -66.6 S    +1.0 S     0         0      17,848
06   8505fe0    ECO trial on run 03      --        --         --         --        --     --
07   dfb5e54    ECO on run 05, sign-off  +31.7 S   0 S        +1.0 S     0         0      17,848
08   e42afb2    CTS trial, 20 ps margin  +19.1 C   --         +17.1 C    --        --     --
09   e42afb2    GRT trial, 10 ps margin  +21.5 G   0 G        -1.3 G     0         --     --
10   e42afb2    CTS trial, macro clocks  +22.7 C   --         +1.2 C     --        --     --
11   f5b7b08    GDS, ECO and sign-off    +34.1 S   0 S        +6.8 S     0         0      17,319
12   edbd5f4    CTS to ECO, stopped      --        --         --         0         0      --
13   6801b57    CTS to ECO, sign-off     +24.1 S   0 S        +8.0 S     0         0      17,322
14   b45025f    make signoff             +24.1 S   0 S        +8.0 S     0         0      17,322
15   6801b57    GRT trial, fanout 48     +18.6 C   --         +4.8 C     0         --     --
16   be5e6ea    GRT, stopped in route    -2.5 G    -10.0 G    -73.2 G    0         --     --
17   be64f2a    ECO on run 14, sign-off  +23.1 S   0 S        +7.1 S     0         0      17,322
18   f882de3    make signoff             +23.1 S   0 S        +7.1 S     0         0      17,322
19   f882de3    make eco, base record    --        --         --         0         0      17,322
20   --         metal ECO trial on 17    --        --         --         0         0      17,322
21   0d40639    metal ECO trial on 17    --        --         --         0         0      17,322
22   0d40639    metal ECO on 19          +22.9 S   0 S        +7.0 S     0         0      17,322
23   db076e5    make signoff             +22.9 S   0 S        +7.0 S     0         0      17,322
24   c9d3653    mutant draws, bench      --        --         --         --        --     --
25   55a6519    metal ECO rebuilt on 23  --        --         --         --        0      17,322
26   480d6f0    mutant draws, bench      --        --         --         --        --     --
27   480d6f0    partial sign-off on 23   --        --         --         --        --     --
28   a654c10    mutant draws, bench      --        --         --         --        --     --
29   a654c10    partial sign-off on 23   --        --         --         --        --     --
30   a654c10    CI, fresh clone          --        --         --         --        --     --
31   3a76fcd    CTS, release 1.2 flow    +20.3 C   --         +9.7 C     --        --     --
32   3a76fcd    CTS trial, SRAM feeds    +20.5 C   --         +9.5 C     --        --     --
33   3a76fcd    CTS trial, gate options  +27.0 C   --         +9.9 C     --        --     --
34   3a76fcd    CTS trial, feeds moved   +30.7 C   --         +9.8 C     --        --     --
35   3a76fcd    CTS trial, derate        +30.7 C   --         +9.8 C     --        --     --
36   3a76fcd    CTS trial, root cut      +22.4 C   --         +10.0 C    --        --     --
37   3a76fcd    CTS trial, chain runs    +22.2 C   --         +10.0 C    --        --     --
38   3a76fcd    CTS trial, lead 40 ps    +24.8 C   --         +10.0 C    --        --     --
39   3a76fcd    CTS trial, regs feed     +23.5 C   --         +9.8 C     --        --     --
40   96e44db    ECO session, stopped     +12.9 E   --         +8.1 E     0         0      --
41   4627b42    GRT trial on 40          --        --         -5.4 G     0         --     --
42   4627b42    make eco, views, record  +21.0 S   0 S        +8.2 S     0         0      17,114
43   4627b42    ECO session on 40        +21.0 E   --         +8.1 E     --        0      --
44   67fcddc    CI, fresh clone          --        --         --         --        --     --
45   3969c9d    make signoff             +21.0 S   0 S        +8.2 S     0         0      17,114
46   3969c9d    second checkout on 42    --        --         --         --        --     --
47   3969c9d    metal-only case, failed  --        --         --         --        1,023  --
48   3969c9d    CI, fresh clone          --        --         --         --        --     --
49   30c1efc    make signoff             +21.0 S   0 S        +8.2 S     0         0      17,114
50   314acb1    GRT trial on 42's CTS    +20.3 G   0 G        +10.0 G    0         --     --
51   eaffe56    metal-only case on 42    --        --         --         --        0      --
52   eaffe56    make eco, views, record  +22.4 S   0 S        +7.9 S     0         0      17,090
53   203dfcc    make signoff             +22.4 S   0 S        +7.9 S     0         0      17,090
54   203dfcc    CI, fresh clone          --        --         --         --        --     --
55   022dc68    metal-only case on 52    --        --         --         --        0      --
56   14669e8    make signoff             +22.4 S   0 S        +7.9 S     0         0      17,090
57   14669e8    CI, fresh clone          --        --         --         --        --     --
58   9a3741a    latency trace, bench     --        --         --         --        --     --
59   7151c7c    size check at 48,000     --        --         --         --        --     --
60   7151c7c    sign-off on 56's build   +22.4 S   0 S        +7.9 S     0         0      17,090
61   7151c7c    CI, fresh clone          --        --         --         --        --     --
62   418a40c    CI, fresh clone          --        --         --         --        --     --
63   418a40c    directed tests, bench    --        --         --         --        --     --
64   418a40c    directed tests, failed   --        --         --         --        --     --
65   a0752eb    directed tests, mutant   --        --         --         --        --     --
66   a0752eb    CI, fresh clone          --        --         --         --        --     --
67   a0752eb    make signoff             +22.4 S   0 S        +7.9 S     0         0      17,090
===  =========  =======================  ========  =========  =========  ========  =====  ==========

P is at placement with ideal clocks, T after the clock tree before repair,
C after the clock tree and its repair, G after global route and its repair,
E from an ECO session's extracted view, S from the sign-off run (hold in
shift for run 03, at FF for runs 05 and 07). Run 07 is the ECO on run 05's
routed database and the sign-off that gave SIGNOFF PASS; its record is
section 4 and 5 of ``run05_clean_flow.rst``. Runs 08 to 10 are recorded in
``run08_hold_trials.rst`` and runs 11 to 14 in ``run11_release_1_1.rst``;
runs 13 and 14 ended with SIGNOFF FAIL on one net's slew, run 15
is a trial of a flow change for it, in a clone that was not committed, and
run 16 the same change as a full run, stopped at global routing. Run 17 is
the ECO that splits the net, on run 14's build, and run 18 the release run
of release 1.1, which gave SIGNOFF PASS. Runs 19 to 23 are release 1.2's
metal-only change, recorded in ``run19_release_1_2.rst``: run 19 rebuilt
release 1.1 from its commit for the base digest, runs 20 and 21 tried the
change on run 17's database (run 20 failed electrical on one net's slew),
run 22 made it on run 19's base and gave the views, and run 23 is the
release run. Run 20 ran a first mapping that was changed before it was
committed. Run 22's change ran with the scripts of ``0d40639``, which
``db076e5`` keeps, and its later sign-off runs with the fixes of
``783fa3c``. Runs 24 to 30, recorded in ``run24_bench_1_2.rst``, changed
only the bench: run 24 took two mutant draws before the new tests, run 25
rebuilt the metal-only stage with its new inputs on a copy of run 23's build,
runs 26 and 28 took three draws after the tests, runs 27 and 29 the bench,
gate-level, coverage and mutant checks on run 23's build, and run 30 timed
CI.
Runs 31 to 48 are release 1.3, recorded in ``run31_release_1_3.rst``: runs
31 to 39 are CTS trials on one placement, run 40 the first base (stopped
after its ECO session), run 41 a global-route trial on it, run 42 the base
whose views and sign-off record ``3969c9d`` holds, with its ECO stage run
again for the SLVT recovery, run 43 the new ECO on run 40's database, runs
44 and 48 CI, run 45 the release run, run 46 a second checkout on run 42's
build folder and run 47 a metal-only change on a copy of it. Runs 32 to 39
and 41 ran the hooks as they stood in the working tree, with the settings
that the record gives; ``96e44db`` and ``4627b42`` hold their final form.
Runs 49 to 55 are recorded in ``run49_release_1_3.rst``: run 49 is the
clean ``make signoff`` of the first base, run 50 the global-route stage with
the clock-net split on a copy of run 42's CTS database (the hook as
``314acb1`` commits it, its record written onto the copy), run 51 the
one-gate metal-only case on a copy of run 42's build with the routing rules
taken off, run 52 the base whose views and sign-off record ``203dfcc``
holds, run 53 the release run, run 54 CI and run 55 the metal-only case on
a copy of run 52's build.
Runs 56 to 58 are recorded in ``run56_cell_count.rst``: run 56 is ``make
signoff`` with the placed-cell check against 48,000 and the own checks read
against the pending list, run 57 CI at the same commit, and run 58 the stage
trace of the latency test. A first attempt of runs 56 and 57 at ``33d9084``
is described there and has no number.
Runs 59 to 61 are recorded in ``run59_size.rst``: run 59 is sign-off's
size check under the locked ``cells = 48000`` on run 56's synthesized
netlist, run 60 the whole sign-off on run 56's build with those limits, and
run 61 CI at the same commit.
Runs 62 to 67 are recorded in ``run63_spec_tests.rst``: run 62 is CI after
the document corrections, runs 63 and 64 the first two versions of the
directed interface bench, run 65 its final version with mutant 108 and the
stage trace, run 66 CI with the directed tests, and run 67 ``make
signoff`` at the same commit.
The sign-off figures of run 07 are in ``runs/signoff.csv``; run 05's
sign-off ran on the database before its ECO.
Area is standard cells plus the 7,946 um2 of macros (run 01: the flow's design area).

2. Pictures
===========

The pictures and report excerpts in this folder are generated and listed in
the following table with their generator. The run 03 maps take the feed points of that run's
die from commit ``6976001``.

==========================  =====================================================================
File                        Generator
==========================  =====================================================================
``run52_units.png``         ``scripts/layout_picture.py units`` on run 52's ECO ``6_final.odb``
``run52_clock.png``         ``scripts/layout_picture.py clock`` on the same database
``run52_clock_tree.txt``    ``scripts/report_clock_tree.tcl`` on the same database and its SPEF,
                            SS, TT and FF, the per-SRAM tables left out
``run52_hold_buffers.rst``  ``make report-hold-buffers`` on the same database
``run55_change.png``        ``scripts/layout_picture.py change`` on run 52's ``eco/6_final.odb``,
                            run 55's ``metal/6_final.odb`` and its ``patch.tcl``
``run42_units.png``         ``scripts/layout_picture.py units`` on run 42's ECO ``6_final.odb``
``run42_clock.png``         ``scripts/layout_picture.py clock --width 1800`` on the same database
``run42_clock_tree.txt``    ``scripts/report_clock_tree.tcl`` on the same database and its SPEF,
                            SS, TT and FF
``run42_hold_buffers.rst``  ``make report-hold-buffers`` on the database of run 42's first ECO
``run13_units.png``         ``scripts/layout_picture.py units`` on run 13's ECO ``6_final.odb``
``run22_change.png``        ``scripts/layout_picture.py change`` on run 19's ``eco/6_final.odb``,
                            run 22's ``metal/6_final.odb`` and its ``patch.tcl``
``run05_units.png``         ``scripts/layout_picture.py units`` on run 07's ``6_final.odb``
``run05_routing.png``       ``scripts/layout_picture.py routing --width 900`` on run 07's GDS
``run0N_ir_RAIL.png/.rst``  ``scripts/ir_map.py`` on the sign-off ``RAIL.voltage.csv``, with
                            ``--feeds``, ``--def`` and ``--scale-mv 40``
==========================  =====================================================================
