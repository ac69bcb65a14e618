==========================
Runs 11 to 18: release 1.1
==========================

1. Runs
=======

The runs of release 1.1 are listed in the following table. Every one ran at
10 threads, the Makefile's pinned count, on a checkout of its own, except run
15, which ran at 12.

=====  ==========================================  ================================================
Run    Command and commit                          Purpose
=====  ==========================================  ================================================
11     ``make signoff`` at ``f5b7b08``, the ECO    first full pass of the 1.1 flow
       then run again by ``make eco`` with the
       script of ``f263c96``; views, checks and
       ``signoff run`` as separate commands
12     ``make eco`` on run 11's placement with     first clock fix, stopped in its ECO
       the CTS hook and ECO of ``edbd5f4``
13     ``make eco`` on run 11's placement with     the views committed in ``views/``, and the
       the flow of ``33996eb``, then ``make        sign-off of the release flow
       views``, the own checks and ``signoff
       run``
14     ``make signoff`` in a fresh clone           the release run of ``b45025f``, moved while
                                                   it ran; SIGNOFF FAIL on one net's slew
15     the flow to global routing with a fanout    trial of a flow fix for the slew miss
       limit of 48, in an uncommitted clone
16     ``make signoff`` at ``be5e6ea`` (the        the same fix as a full run; stopped in
       fanout limit committed)                     detailed routing on hold at global route
17     ``make eco`` and ``make views`` in run      the ECO's net split; the views committed in
       14's build with the ECO of ``be64f2a``,     ``f882de3``; SIGNOFF PASS on its database
       then the own checks and ``signoff run``
18     ``make signoff`` in a fresh clone of        the release run of release 1.1; SIGNOFF PASS
       ``f882de3``
=====  ==========================================  ================================================

2. Run 11
=========

The flow placed the 40 spare groups (920 cells), regrouped the chains
(6,222 leaf changes to 999), and repaired hold with the 10 ps margin (525
hold buffers reported at CTS, 100 at global route). Global and detailed
routing on M2 to M6 ended with no overflow and no violation. The final
report, extracted with the kit's rules, read setup +7.1 ps and hold -11.2 ps,
the worst hold being a fakeregfile read address whose clock arrives 100 ps
after its launch flop's.

The ECO at a hold target of 6 ps moved 104 cells to SLVT (setup +7.1 to
+34.1 ps) and 50 to RVT (hold -11.2 to +6.1 ps), and added no cell. With the
target at 8 ps it moved 146 cells to RVT and read +8.0 ps, and sign-off then
read +6.8 ps of hold at FF and +34.1 ps of setup at SS. Sign-off failed three
items of the clocks check, the rebuilt check (the committed views were still
release 1.0's) and the record (cell area 9,372.9 um2 against 1.0's
9,902.2 um2, 5.3% less).

.. code-block:: text

   FAIL  clocks       13 of 16 items passed
     fail port_skew/func/SS/clk_core: 0.065847 ns (at most 0.0625),
          u_op_merge/skid_data_q[33]$_DFF_P_/CLK at 0.3348, mean 0.4006; 92 of 587 port registers over
     fail slew/func/TT: 66.234 ps (at most 60), g_pipe[0].u_pipe/u_window/y_merged[144]$_DFF_P_/CLK; 2 of 8877 pins over
     fail slew/shift/TT: 66.234 ps (at most 60), g_pipe[0].u_pipe/u_window/y_merged[144]$_DFF_P_/CLK; 2 of 8877 pins over

The two registers of the slew miss sat 30 um from their leaf buffer, the
tree builder's sink clustering having put them on that leaf, and the branch
to them was routed on M3 (54 um) and M2 (22 um). An ECO that routes the leaf
net again was tried on a copy: the router stopped on a pin of an untouched
scan-enable net (DRT-1231) in its first pass, as in runs 06 and 07, so the
fix went into the CTS hook. The port skew came from the operation merge's
gated ``skid_clk`` branch, whose registers arrived 65.8 ps before the mean of
the port registers at SS.

The own scan check failed on run 11 because it took the RTL register
``u_op_merge/spare_data_q[36]`` for a spare flop. It now knows spare flops by
their top-level name and passed on run 11 (8 chains, 8,823 flops).

3. Runs 12 and 13
=================

Run 12 took run 11's placement through the CTS hook with buffers for far
registers (42 buffers for 104 registers) and the ECO that balances port
registers. Its ECO read 12 port registers more than 45 ps after the mean,
the latest ``u_op_merge/op_out_valid`` 79.5 ps late behind ``clkbuf_far_34``,
which flavour swaps cannot take back, so the run was stopped and port
registers keep their leaf from then on.

Run 13 took run 11's placement again, with 40 buffers for 99 registers. Its
routed block read setup -12.1 ps and hold +4.8 ps in the final report. The
ECO moved 18 clock cells of port registers (130 port registers more than
50 ps off the mean before, 22 by at most 52 ps after), 107 cells to SLVT for
setup and 76 to RVT for hold, and read setup +24.1 ps and hold +8.0 ps with no
wire moved. Its first ECO session stopped with a Tcl error because its
script was edited while it ran, and the swap-only session made the database.
A later try resized the one remaining slew driver to BUFx16f, which left the
session's count at 29 of 30 pins, and its incremental route reached 2,875
transient violations in the router's first pass over the die; it was
stopped and taken back, and the database of the swap-only session stands.
``make views`` on it wrote the views that are committed in ``views/``.

Its sign-off gave the verdict below. Every own check and the floorplan
check passed.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 28 pins over; worst g_pipe[0].u_pipe/u_window/_19379_/B 0.3384 ns (at most 0.32)
     fail slew/func/FF: 30 pins over; worst g_pipe[0].u_pipe/u_window/_19379_/B 0.3573 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL lira_oct (not signed off): 29 passed; failed: electrical

The pins over the limit are the loads of one net (72 loads, 140 um of wire
over a box of 34 x 12 um, BUFx10 SLVT driver). The slew is nearly the same at
every corner, so it is set by the wire's resistance, and the flow's repair
before routing, which works on estimated wires with 20% of slew margin, did
not see it. The main figures of run 13 are listed in the following table
against run 11 and release 1.0.

=============================  ===============  ===============  ===============
Figure                         Release 1.0      Run 11           Run 13
=============================  ===============  ===============  ===============
setup at SS (ps)               +31.7            +34.1            +24.1
hold at FF, func/shift (ps)    +1.0             +6.8             +8.0
hold at SS / TT (ps)           +29.3 / +14.7    +26.7 / +15.9    +22.4 / +15.7
clock slew at TT (ps)          46.3             66.2             52.0
port skew at SS (ps)           42.4             65.8             49.7
hold buffers                   10,749           4,095            4,030
placed cells without spares    72,948           66,467           66,448
SLVT share                     13.98%           14.96%           14.98%
utilization start / final      52.02 / 57.04%   52.39 / 55.36%   52.39 / 55.37%
power (mW)                     137.1            137.0            137.0
IR drop VDD / VSS              2.48 / 2.78%     2.48 / 2.78%     2.48 / 2.78%
=============================  ===============  ===============  ===============

The hold buffers of run 13 are classified by ``make report-hold-buffers``
(timed at FF on the ECO database's SPEF) in the following two tables.
Release 1.0's tables are in ``runs/hold_buffers_1_0.rst``. The chains into
scan inputs fell from 5,760 (6,799 buffers) to 468 (536 buffers), and the
macro inputs are now the largest class.

============  ======  =======  =========  =================
Endpoint      Chains  Buffers  Skew (ps)  Slack before (ps)
============  ======  =======  =========  =================
scan input       468      536        3.4                1.5
macro input     1885     2053       25.5               -2.8
functional D    1224     1436       25.9                1.3
reset              5        5        1.8                  -
other              0        0          -                  -
total           3582     4030       23.9               -0.2
============  ======  =======  =========  =================

===============================  ======  =======  =========  =================
Clock relation                   Chains  Buffers  Skew (ps)  Slack before (ps)
===============================  ======  =======  =========  =================
same leaf net                        39       40        0.0               -5.1
same clock gate, different leaf       9       12        6.1                7.2
ungated, different leaf              30       30        6.0                7.1
different clock gates              1355     1596       14.7                1.9
ungated and gated                   134      157       11.4              -10.4
macro and register                 1885     2060       25.5               -2.8
port input                          130      135          -                0.9
total                              3582     4030
===============================  ======  =======  =========  =================

4. Run 14
=========

Run 14 was ``make signoff`` in a fresh clone of ``350e4cd``, started while
run 13 was routing so that it would end within the working session. While it
was in its detailed route, its checkout was moved to ``b45025f``, which
differs in the ECO script, ``views/`` and ``runs/signoff.csv``, files that no
stage before the ECO reads. It took 6,080 s and ended as below.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   FAIL  electrical   7 of 13 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL lira_oct (not signed off): 29 passed; failed: electrical
   make signoff rc=2 in 6080 s

Its ECO log, its figures and its abstract are those of run 13, byte for byte
in the case of the abstract, and its cell count is 66,448 with 4,030 hold
buffers. The floorplan check and the nine own checks passed.

5. Trial of a fanout limit (run 15)
===================================

Run 15 tried the flow change named for the electrical miss, in a scratch
clone that was not committed: ``set_max_fanout 48 [current_design]`` at the
end of ``constraints/lira_oct.flow.sdc``, which only the flow reads, with the
flow of ``6801b57`` otherwise, at 12 threads. The placement's repair found
224 fanout violations and inserted 2,216 buffers in 607 nets (the count
includes the long-wire and slew repairs). After CTS no signal net has more
than 48 loads (the net of the miss had 72), and 629 nets have more than 32. The figures after CTS are listed in the following table
against run 13.

===========================  ================  ================
Figure after CTS             Run 13            Run 15
===========================  ================  ================
placed cells (no spares)     65,396            65,708
hold buffers                 3,125             3,492
repair buffers               2,836             2,784
setup / hold, flow view      +21.4 / +7.2 ps   +18.6 / +4.8 ps
===========================  ================  ================

Global routing of run 15 had no overflow (30.69% of the resources). The run
was stopped there at the end of the session, so it shows the cost of the
change before routing, not that the miss is gone after detailed routing. The
change would also change the views, so it needs the two runs of a release.

6. Run 16: the fanout limit to global routing
=============================================

Run 16 was ``make signoff`` in a fresh clone of ``be5e6ea``, which put the
fanout limit of run 15 into the flow's constraints, at 10 threads. Through
CTS it repeated run 15's figures exactly (224 fanout violations, 2,216
buffers in 607 nets at placement, setup +18.55 ps and hold +4.82 ps in the
flow's view after CTS), although run 15 had run at 12 threads.

Run 15's record above stops at the first global route. The stage went on to
repair there, and run 16 shows what it gave: setup repair ended at -2.5 ps
(64 endpoints), and 990 endpoints failed hold, the worst
``g_pipe[0].u_pipe/u_window/y_merged[158]$_DFF_P_/D`` at -136.5 ps. Hold
repair ended at -73.2 ps on ``y_merged[169]`` (SI), with a total of
-1,647 ps and RSZ-0064, after the area had grown by 1.2%; the stage took
27 min 19 s, against 10 min 17 s in run 13. Run 13's stage ended with hold
met in the flow's view after 111 hold buffers.

A session on run 16's CTS database (global route as the flow runs it,
parasitics from the global route, FF) timed the path from
``x_select[158]`` to ``y_merged[158]`` at +25.9 ps with placement parasitics
and -113.4 ps with global-route parasitics. The difference is one net of the
window's ``y_clk`` tree, ``clknet_2_3_0``: its global route is 181.8 um long
for a box of 63.9 um, on M4 and M5, and its wire to ``clkbuf_leaf_7`` took
167.4 ps against 47.1 ps estimated. The registers behind that leaf capture
late, so the paths into them fail hold. The new placement made this net; run
13's did not. The run was stopped in its detailed route after 3,750 s, and
the limit was taken out of the constraints again (``3886406``), so run 13's
placement stands. The commit message of ``3886406`` speaks of thousands of
hold buffers; the repair's table does not give the count (its closing line
says 36), only the 1.2% of area.

7. Run 17: the ECO splits the net
=================================

Run 17 was ``make eco`` in run 14's clone and build, with the ECO script of
``be64f2a``; every stage before the ECO was up to date by content. The new
step in the ECO's first session split the one net still over the limit after
the driver swap::

   eco: net g_pipe\[0\].u_pipe/u_window/net7365 split, 36 of 72 loads to eco_slew_buffer_0 at 121.28 94.91 um
   eco: 1 nets split for slew
   eco: func setup 26.309954320393885 hold 3.0056790510021716 slew 0 cap 0
   eco: 76 cells on hold paths moved to RVT, 104 kept
   eco: func setup 24.148239060508455 hold 8.010675488313819 slew 0 cap 0
   eco: 2 nets rerouted
   eco: detailed route done after 1 attempts

The buffer (``g_pipe[0].u_pipe/u_window/eco_slew_buffer_012676``, BUFx10
LVT; the tool appends a number to the name) moved 0.1 um in legalization.
Its two nets were routed again, and the router's passes over the whole die
took 11 min 51 s: 3,940 violations after the first pass, 943, 809, 32, 7, 7
and none after the seventh. The new nets have no extracted parasitics in the
session, so its figures after the split are those of the other nets. The
eco variant's final report, extracted again with the kit's rules, read
setup +23.1 ps and hold +7.1 ps and lists no slew violation (run 14: 30
pins up to 357 ps). 16,432 of the 67,180 nets of the base SPEF have another
capacitance in the eco SPEF, so the router moved wires well beyond the two
nets. The ECO took 1,350 s with its report and GDS.

``make views views-compare`` then wrote the views. The abstract is byte for
byte the committed one and equal to release 1.0's (400 pins, 602 ports, 534
M7 obstructions). The Liberty models differ from run 13's in 1,359 to 1,378
lines, by at most 2.1 ps or fF, and were committed in ``f882de3``, the
release commit.

In the same clone, moved to ``f882de3`` (same files as the build, the views
now committed), ``make check-floorplan``, ``make -k own-checks`` and
``signoff run signoff/lira_oct.toml -j 4`` then ran on run 17's database.
The floorplan check and the nine own checks passed (SLVT 14.98%, 10,089 of
67,369 logic cells; 66,449 placed cells with 4,030 hold buffers; 840 spare
cells, worst reach 19.97 um; 8 chains shifted). Sign-off gave:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS lira_oct: 30 passed; not applicable: frozen, antenna, levels, faults

The worst slew is now 286.8 ps at SS on ``g_pipe[1].u_pipe/u_window/place6961/A``
(limit 320 ps). Setup is +23.1 ps at SS, +196.0 at TT and +280.1 at FF;
hold is +23.3 ps at SS, +16.2 at TT and +7.1 at FF, in func and shift alike.
Clock slew at TT is 52.0 ps, port skew at SS 50.9 ps, IR drop 2.48% (VDD)
and 2.78% (VSS), power 137.0 mW. This sign-off ran on a database made by
``make eco`` in an older build, so it is not the release run; run 18 is.

8. Run 18: the release run
==========================

Run 18 was ``make signoff`` in a fresh clone of ``f882de3``, the release
commit, with an empty build folder, at the Makefile's 10 threads, started at
17:40 and not moved. For its first 60 minutes the machine also ran run 17's
sign-off (4 jobs) and a CI check (4 threads). It ended as below.

.. code-block:: text

   CHECK_FLOORPLAN PASS
   PASS compare_abstracts: .../views/lira_oct.lef has the outline, pins and M7 obstructions of .../views/release_1.0/lira_oct.lef
   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS lira_oct: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff rc=0 in 7240 s

The nine own checks passed with run 17's figures, and sign-off's figures and
the items of its clocks, electrical and slack checks equal run 17's; only the
bench's run time differs. Its ECO log equals run 17's line for line apart
from paths and run times. The figures of release 1.1 are listed in the
following table.

=============================  ==========================  ==========================
Figure                         Run 14                      Run 18
=============================  ==========================  ==========================
sign-off                       FAIL, electrical            PASS, 30 checks
worst slew at SS (ps)          338.4                       286.8
setup at SS / TT / FF (ps)     +24.1 / +196.2 / +280.3     +23.1 / +196.0 / +280.1
hold at FF / SS / TT (ps)      +8.0 / +22.4 / +15.7        +7.1 / +23.3 / +16.2
clock slew at TT (ps)          52.0                        52.0
port skew at SS (ps)           49.7                        50.9
hold buffers                   4,030                       4,030
placed cells without spares    66,448                      66,449
SLVT share                     14.98%                      14.98%
cell area (um2)                9,375.9                     9,376.1
power (mW)                     137.0                       137.0
IR drop VDD / VSS              2.48 / 2.78%                2.48 / 2.78%
=============================  ==========================  ==========================

9. Not checked
==============

TT and shift setup were not compared with the flow's view. The ECO's split
has been run on one net only; a net whose loads lie on both sides of the
driver is split by distance alone, which was not tried. No probe compared
the global-route estimate with the extracted slew for nets other than those
near the limit in run 14. The ECO that adds hold buffers was not run to its
end on a 1.1 database, because the swaps met the hold target in every run.
