=====================================================
Correlation 1.0: the flow's timing against sign-off
=====================================================

1. Run
======

Sign-off's worst paths of release 1.0 were timed again in sessions that load
what each repairing stage of the flow loads. The sign-off side is run 07, the
sign-off of the ECO database of run 05. Every session ran on the databases of
run 05 (read only), with ``openroad -threads 3`` and at most two sessions side
by side. The scripts are in ``scripts/correlation``:

* ``worst_paths.py`` takes the 20 worst hold endpoints at FF and at SS in
  ``func`` and in ``shift`` and the 20 worst setup endpoints at SS in
  ``func`` from the per-endpoint slack list of sign-off's timing, with the
  startpoint of each endpoint's worst path.
* ``time_paths.tcl`` loads one stage's view and times each path with
  ``report_checks -from -through -to -path_delay min|max -scenes``,
  ``-format full_clock_expanded`` and ``-fields {slew cap input_pin}``.
* ``extract_spef.tcl`` extracts a routed database with a chosen rule file.
* ``path_table.py`` reads the launch and capture clock arrival, CRPR,
  uncertainty, library time, data delay and slack of every path from these
  reports and from sign-off's own path reports, where sign-off reports the
  path in full (the five worst of each path group).

Sign-off's ``func`` and ``shift`` hold lists hold the same 20 endpoints with
the same slacks at each corner, so they are listed once per corner below.

The sessions are listed in the following table. Derates (0.95 and 1.05 on
cells and nets, 0.90 and 1.10 on the macro cells) and clock uncertainty (38 ps
setup, 8 ps hold) were the same in every session and in sign-off.

=================  ===================  ==========  ==========================================  ==================================  =======  ========
Session            Database             Corners     Constraints                                 Parasitics                          Hold FF  Setup SS
=================  ===================  ==========  ==========================================  ==================================  =======  ========
cts                ``4_cts.odb``        slow, fast  ``3_place.sdc``, then flow SDC, tree built  ``estimate_parasitics -placement``  +12.7    +20.0
grt                ``5_1_grt.odb``      slow, fast  ``4_cts.sdc``                               global route run again, estimate    -17.2    -46.0
final              ``6_final.odb``      slow, fast  ``6_1_fill.sdc``, then flow SDC             flow SPEF, once and per corner      +0.8     -59.9
final_ecodb        ``eco/6_final.odb``  slow, fast  as final                                    ECO's flow SPEF                     +0.8     +10.9
eco                ``6_final.odb``      slow, fast  func SDC, tree built, before the SPEF       flow SPEF per corner                -24.4    -59.9
eco_spef_first     ``6_final.odb``      slow, fast  func SDC after the SPEF                     flow SPEF per corner                +0.8     -59.9
final_fast, _slow  ``eco/6_final.odb``  one each    as final                                    ECO's flow SPEF                     +1.1     +10.9
final_func         ``eco/6_final.odb``  slow, fast  func SDC only                               ECO's flow SPEF                     +0.8     +10.9
final_stockrcx     ``eco/6_final.odb``  slow, fast  as final                                    extracted with the kit's rules      +2.2     +31.7
signoff_like       ``eco/6_final.odb``  one each    func SDC only, sign-off's SEQ Liberty       extracted with the kit's rules      +1.0     +31.7
sign-off (run 07)  ECO database         one each    func SDC                                    sign-off's extraction               +1.0     +31.7
=================  ===================  ==========  ==========================================  ==================================  =======  ========

All figures are in ps. The flow's own logs give the same worst figures for
the stages that they report: +12.70 ps of hold and +19.97 ps of setup after
the repair of CTS, and -59.9 ps and +0.8 ps in the final report.

2. Result
=========

With the kit's own extraction rules the final stage's view agrees with
sign-off to 0.1 ps on 99 of the 100 paths. The remaining path, the scan input
``scan_in[5]`` into ``y_merged[242]/SI``, reads 1.2 ps more in the two-corner
session. The flow's final report as it stands reads setup 8 to 31 ps worse
than sign-off (20 to 24 ps on most paths) and hold within 2.4 ps, both from
its extraction.

The hold repair, however, works on views that are far from sign-off's. The
repair after CTS reads the paths that sign-off finds worst 19 to 22 ps better
than sign-off does, and the global-route estimate reads clock latencies 26 to
59 ps longer than the routed ones. The global-route repair of run 05 ended at
+20.0 ps of hold in its own view, against +1.0 ps at sign-off, so its view was
at least 19 ps optimistic on the worst endpoint. The ECO then moves cells on
some hold paths to SLVT, which costs up to 7 ps at FF and 16 ps at SS. Section
4 proposes the kit's extraction rules for the final report, the SPEF ahead of
the SDC in the ECO, no SLVT swap on hold-critical cells, and a hold margin of
25 ps.

2.1 Hold at FF
--------------

The following table gives the slack of sign-off's 20 worst hold paths at FF
in each session. ``p0`` and ``p1`` stand for ``g_pipe[0].u_pipe`` and
``g_pipe[1].u_pipe``, and the ``$_DFF..._`` suffixes of the flops are left
out.

====  =======================================================  ========================================  ========  ====  =====  =====  ===========  =====  ==============
Rank  Endpoint                                                 Startpoint                                Sign-off  cts   grt    final  final_ecodb  eco    final_stockrcx
====  =======================================================  ========================================  ========  ====  =====  =====  ===========  =====  ==============
1     p0/u_window/y_merged[242]/SI                             scan_in[5]                                1.0       28.7  -12.7  0.8    0.8          -24.4  2.2
2     p0/u_window/x_select[255]/SI                             p0/u_window/err_ack_disabled[3]/QN        5.9       25.7  5.5    4.5    4.5          4.5    5.9
3     p0/u_window/x_select[117]/SI                             p0/u_window/err_ack_ahead[0]/QN           6.9       25.9  6.9    5.5    5.5          5.5    6.9
4     p0/u_window/x_select[160]/SI                             p0/u_window/err_ack_stale[1]/QN           9.3       28.5  9.2    7.8    7.8          7.8    9.3
5     p0/u_window/x_select[191]/SI                             p1/u_window/err_ack_ahead[0]/QN           10.0      28.6  10.0   8.7    8.7          8.7    10.0
6     p0/u_window/y_merged[13]/SI                              p0/u_fence/g_entry[7].pred[4]/QN          11.0      31.8  13.5   9.0    9.0          9.0    11.0
7     p0/u_fence/g_park[0].u_park/g_macro.u_macro/waddr_in[0]  p0/u_fence/entry_valid[0]/QN              11.2      25.5  28.2   13.2   13.2         13.2   11.2
8     p0/u_window/x_select[240]/SI                             u_ring_node/u_core_port/cmd_opcode[0]/QN  11.5      33.1  11.7   11.3   11.3         11.3   11.5
9     p1/u_window/g_bitmap[0].u_bitmap/u_macro/addr_in[2]      p1/u_window/init_count[2]/QN              12.0      30.5  15.1   13.0   13.0         13.0   12.0
10    p0/u_window/y_merged[73]/SI                              p0/u_fence/g_entry[14].pred[0]/QN         12.0      31.7  14.0   10.6   10.6         10.6   12.0
11    p0/u_window/x_select[167]/SI                             p0/u_window/err_op_disabled[0]/QN         12.2      30.0  8.1    11.0   11.0         11.0   12.1
12    p0/u_window/x_select[254]/SI                             u_ring_node/u_core_port/cmd_opcode[1]/QN  12.8      34.1  10.8   12.6   12.6         12.6   12.8
13    p0/u_window/y_merged[65]/SI                              p0/u_fence/g_entry[6].pred[1]/QN          13.0      31.8  13.8   11.1   11.1         11.1   13.0
14    p0/u_fence/g_park[1].u_park/g_macro.u_macro/waddr_in[0]  p0/u_fence/entry_valid[0]/QN              13.1      25.4  29.8   15.2   15.2         15.2   13.1
15    p0/u_window/y_merged[75]/SI                              p0/u_fence/g_entry[11].pred[2]/QN         13.4      32.8  16.2   11.8   11.8         11.8   13.4
16    p0/u_window/y_merged[68]/SI                              p0/u_fence/g_entry[6].pred[3]/QN          13.7      32.8  16.0   12.1   12.1         12.1   13.7
17    p0/u_window/cpl_entry[0][80]/SI                          p0/u_window/cpl_entry[0][76]/QN           13.7      20.6  21.6   20.7   13.8         20.7   13.7
18    p0/u_window/y_merged[74]/SI                              p0/u_fence/g_entry[11].pred[3]/QN         14.1      32.7  17.4   12.3   12.3         12.3   14.1
19    p0/u_window/w_bitmap[50]/SI                              p0/u_window/w_bitmap[53]/QN               14.1      24.1  20.9   19.5   14.4         19.5   14.1
20    p1/u_issue/stamp_op[62]/D                                p1/u_issue/fetch_op[62]/QN                14.5      31.2  21.8   14.7   14.7         14.7   14.5
====  =======================================================  ========================================  ========  ====  =====  =====  ===========  =====  ==============

2.2 Hold at SS
--------------

The following table gives the same for the 20 worst hold paths at SS.

====  ===============================  ===================================  ========  ====  ====  =====  ===========  ====  ==============
Rank  Endpoint                         Startpoint                           Sign-off  cts   grt   final  final_ecodb  eco   final_stockrcx
====  ===============================  ===================================  ========  ====  ====  =====  ===========  ====  ==============
1     p0/u_window/x_select[255]/SI     p0/u_window/err_ack_disabled[3]/QN   29.3      59.4  31.4  27.2   27.2         27.2  29.3
2     p0/u_window/x_select[117]/SI     p0/u_window/err_ack_ahead[0]/QN      30.7      59.2  32.3  28.9   28.9         28.9  30.7
3     p0/u_window/w_bitmap[207]/D      p0/u_window/y_merged[207]/QN         32.1      36.2  83.2  34.5   34.5         34.5  32.1
4     p0/u_window/w_bitmap[200]/D      p0/u_window/y_merged[200]/QN         32.7      37.5  80.6  34.9   34.9         34.9  32.7
5     p0/u_window/w_bitmap[202]/D      p0/u_window/y_merged[202]/QN         33.4      39.1  83.3  35.9   35.9         35.9  33.4
6     p0/u_window/w_bitmap[50]/SI      p0/u_window/w_bitmap[53]/QN          33.8      57.2  50.3  47.4   34.3         47.4  33.8
7     p0/u_window/x_bitmap[232]/SI     p0/u_window/y_merged[203]/QN         34.7      36.6  71.4  35.0   35.0         35.0  34.7
8     p0/u_window/x_select[160]/SI     p0/u_window/err_ack_stale[1]/QN      35.3      64.3  37.6  33.1   33.1         33.1  35.3
9     p0/u_window/cpl_entry[0][80]/SI  p0/u_window/cpl_entry[0][76]/QN      36.1      50.5  52.6  52.8   36.4         52.8  36.1
10    p0/u_window/x_select[191]/SI     p1/u_window/err_ack_ahead[0]/QN      36.1      64.5  38.5  34.4   34.4         34.4  36.1
11    p1/u_window/w_bitmap[38]/SI      p1/u_window/w_bitmap[46]/QN          36.7      52.1  53.0  52.3   37.4         52.3  36.7
12    p0/u_window/w_bitmap[217]/D      p0/u_window/y_merged[217]/QN         36.8      42.2  86.4  38.9   38.9         38.9  36.8
13    p0/u_window/x_bitmap[208]/SI     p0/u_window/y_merged[210]/QN         36.9      39.7  73.0  36.9   36.9         36.9  36.9
14    p1/u_fence/stamped_data[54]/SI   p1/u_fence/buffer_descriptor[59]/QN  37.2      37.1  37.6  37.5   37.5         37.5  37.2
15    p0/u_window/x_bitmap[189]/SI     p0/u_window/y_merged[202]/QN         37.4      40.0  74.1  37.7   37.7         37.7  37.4
16    p0/u_window/cpl_entry[0][17]/SI  p0/u_window/cpl_entry[0][23]/QN      37.7      48.7  49.8  51.8   38.0         51.8  37.7
17    p0/u_window/x_bitmap[205]/SI     p0/u_window/y_zero_all[12][3]/QN     38.2      38.8  75.1  38.9   38.9         38.9  38.2
18    p1/u_fence/stamped_data[53]/SI   p1/u_fence/buffer_descriptor[55]/QN  38.4      37.7  38.5  38.7   38.7         38.7  38.4
19    p1/u_window/w_bitmap[253]/SI     p1/u_window/w_bitmap[250]/QN         38.4      54.3  54.5  53.9   39.1         53.9  38.4
20    p1/u_window/w_bitmap[168]/SI     p1/u_window/w_bitmap[178]/QN         38.4      51.8  54.1  54.0   38.7         54.0  38.4
====  ===============================  ===================================  ========  ====  ====  =====  ===========  ====  ==============

2.3 Setup at SS
---------------

The following table gives the slack of the 20 worst setup paths at SS in
``func``. The cts, grt and final sessions time the netlist before the ECO,
whose SLVT swaps gave ranks 9, 17 and 20 their slack at sign-off.

====  ========================================  ================================================================  ========  =====  =====  =====  ===========  ====  ==============
Rank  Endpoint                                  Startpoint                                                        Sign-off  cts    grt    final  final_ecodb  eco   final_stockrcx
====  ========================================  ================================================================  ========  =====  =====  =====  ===========  ====  ==============
1     p1/u_fence/g_entry[5].u_gate/u_cell/ENA   p1/u_window/update_stream[5]/QN                                   31.7      105.9  30.3   11.1   11.1         11.1  31.7
2     p1/u_window/x_cum_far/D                   p1/u_state_port/g_state[0].u_state/g_macro.u_macro/rdata_out[31]  31.9      69.2   85.9   23.9   23.9         23.9  31.9
3     p1/u_window/y_zero_upper[10][0]/D         p1/u_window/x_lwm[1]/QN                                           34.0      135.3  46.4   12.4   12.4         12.4  34.0
4     p1/u_fence/g_entry[3].u_gate/u_cell/ENA   p1/u_window/update_stream[5]/QN                                   36.3      99.0   35.9   13.6   13.6         13.6  36.3
5     p1/u_fence/g_entry[30].u_gate/u_cell/ENA  p1/u_window/update_stream[5]/QN                                   36.7      120.6  38.4   13.7   13.7         13.7  36.7
6     p1/u_fence/g_entry[26].u_gate/u_cell/ENA  p1/u_window/update_stream[5]/QN                                   36.9      111.4  29.5   15.4   15.4         15.4  36.9
7     p0/u_window/y_zero_all[13][0]/D           p0/u_window/x_lwm[1]/QN                                           37.6      94.2   71.9   16.2   16.2         16.2  37.6
8     p1/u_window/y_zero_all[1][1]/D            p1/u_window/x_lwm[1]/QN                                           39.3      148.9  69.4   15.1   15.1         15.1  39.3
9     p0/u_window/w_bitmap[65]/D                p0/u_window/y_full_upper[15]/QN                                   39.3      72.6   -46.0  7.3    19.1         7.3   39.3
10    p0/u_window/x_base_far/D                  p0/u_window/update_stream[2]/QN                                   40.6      81.5   33.8   27.5   27.5         27.5  40.6
11    p1/u_window/y_zero_upper[10][1]/D         p1/u_window/x_lwm[1]/QN                                           41.1      150.6  60.0   19.3   19.3         19.3  41.1
12    p0/u_window/x_base_wrap/D                 p0/u_window/update_stream[2]/QN                                   42.1      74.9   35.3   28.5   28.5         28.5  42.1
13    p0/u_window/x_base_edge/D                 p0/u_window/update_stream[2]/QN                                   42.2      75.0   35.2   28.6   28.6         28.6  42.2
14    p1/u_window/y_zero_upper[15][2]/D         p1/u_window/x_lwm[1]/QN                                           42.3      136.6  48.4   20.0   20.0         20.0  42.3
15    p1/u_window/y_zero_all[1][0]/D            p1/u_window/x_lwm[1]/QN                                           43.9      156.9  76.3   19.2   19.2         19.2  43.9
16    p1/u_fence/g_entry[31].u_gate/u_cell/ENA  p1/u_window/update_stream[5]/QN                                   44.9      79.2   47.0   22.2   22.2         22.2  44.9
17    p0/u_window/cpl_entry[0][12]/D            p0/u_window/y_full_upper[15]/QN                                   45.2      64.3   -27.1  7.1    24.9         7.1   45.2
18    p1/u_window/y_full_upper[11]/D            p1/u_window/x_lwm[1]/QN                                           47.1      135.5  60.3   24.4   24.4         24.4  47.1
19    p0/u_window/y_zero_upper[1][2]/D          p0/u_window/x_lwm[1]/QN                                           47.3      167.4  89.1   16.6   16.7         16.6  47.3
20    p0/u_window/w_bitmap[86]/D                p0/u_window/y_full_upper[15]/QN                                   47.4      101.7  14.5   2.0    24.0         2.0   47.4
====  ========================================  ================================================================  ========  =====  =====  =====  ===========  ====  ==============

2.4 Path figures
----------------

The following table breaks down the paths that sign-off reports in full
(the five worst of each path group). Launch is the clock arrival at the
startpoint's register, or at the reference pin of a port's budget, capture is
the clock latency at the endpoint, and data is the arrival less the launch.
CRPR and the library time are given as they enter the required time.

========  ====  ===========  ======  =======  =====  =======  ======  =====
Path      Rank  View         Launch  Capture  CRPR   Library  Data    Slack
========  ====  ===========  ======  =======  =====  =======  ======  =====
hold FF   1     sign-off     253.8   329.6    0.0    5.6      90.4    1.0
hold FF   1     grt          296.5   388.8    0.0    6.3      93.8    -12.7
hold FF   1     final_ecodb  257.5   334.1    0.0    5.6      91.0    0.8
hold FF   2     sign-off     275.1   293.6    0.0    5.3      37.8    5.9
hold FF   2     cts          276.8   275.8    0.0    5.3      38.0    25.7
hold FF   2     grt          301.3   321.9    0.0    5.5      39.7    5.5
hold FF   2     final_ecodb  277.6   297.6    0.0    5.4      37.9    4.5
hold FF   3     sign-off     277.0   294.8    0.0    5.5      38.2    6.9
hold FF   3     grt          303.9   322.6    0.0    5.7      39.2    6.9
hold FF   3     final_ecodb  279.5   298.8    0.0    5.6      38.4    5.5
hold SS   3     sign-off     438.0   496.5    -27.1  4.5      75.9    32.1
hold SS   3     grt          513.6   530.4    -29.8  4.1      82.4    83.2
hold SS   3     final_ecodb  445.0   501.7    -27.5  4.5      76.2    34.5
setup SS  1     sign-off     509.0   336.1    24.4   -54.1    977.7   31.7
setup SS  1     grt          524.7   365.5    27.0   -54.0    995.5   30.3
setup SS  1     final_ecodb  515.7   339.9    24.7   -54.3    995.5   11.1
setup SS  2     sign-off     533.3   436.5    0.0    -17.7    1065.6  31.9
setup SS  2     final_ecodb  538.2   443.0    0.0    -17.6    1075.3  23.9
setup SS  3     sign-off     509.1   392.0    27.4   -23.1    1065.2  34.0
setup SS  3     final_ecodb  516.4   396.9    27.7   -23.1    1084.6  12.4
========  ====  ===========  ======  =======  =====  =======  ======  =====

The sessions final_stockrcx and signoff_like give sign-off's figures of this
table to 0.1 ps in every column.

3. Causes
=========

3.1 Extraction rules
--------------------

The flow's final report extracts with the platform copy's
``rcx_patterns.rules``, cut to seven levels, while sign-off extracts with the
kit's own file. On the ECO database the cut rules give 99.75 pF of total net
capacitance against 93.76 pF, 6.4% more. Setup at SS then reads 8 to 31 ps
worse (data delay +17.8 ps on rank 1 of setup, +1.8%), and hold at FF reads
between 2.0 ps worse and 2.1 ps better.
``extract_spef.tcl`` with the kit's file on ``eco/6_final.odb`` writes a SPEF
that matches sign-off's in every net's total capacitance, and
final_stockrcx, the final recipe on that SPEF, gives sign-off's slack to
0.1 ps on 99 paths. Setting the cut layers' resistance from ``setRC.tcl``
before extraction was also tried, and it leaves the SPEF unchanged byte for
byte (session final_cutvia reads the same as final_ecodb on all 100 paths).

3.2 ECO read order
------------------

``flow/eco/eco_fix.tcl`` reads ``lira_oct.func.sdc`` with the tree built
before it reads the SPEF. ``at_mean_arrival`` therefore picks the reference
pin of every port budget from latencies without wires. For ``scan_in[5]`` it
chose ``p0/u_fence/stamped_data[11]/CLK``, whose routed early arrival at FF
is 232.3 ps, where sign-off's own choice arrives at 253.8 ps. That put the
hold of ``y_merged[242]/SI`` at -24.4 ps. The session eco_spef_first, the
same load with the SPEF read first, gives +0.8 ps on that path and as worst
hold at FF, the final report's figure. The ECO's own comment, which puts the
-24.4 ps on the fast corner taking slow latencies, is wrong: final_fast and
final_slow, one corner each, read the same as the two-corner session on all
register paths.

3.3 Estimates before routing
----------------------------

The last hold repair runs in the global-route stage, on the global-route
estimate, and the one before it after CTS, on the placement estimate.
The CTS view puts the capture clock of the worst sign-off paths 22 ps
earlier than the routed layout does (rank 2: 275.8 ps against 297.6 ps), on
the gated ``x_clk`` branch, so it reads the register paths 19 to 22 ps better
than sign-off and the scan input 28 ps better.

The global-route estimate, run again on ``5_1_grt.odb`` with the stage's own
routing arguments, gives clock latencies 26 to 59 ps longer than the routed
ones at FF. On the register paths of ranks 2 to 5 the two sides cancel to
within 0.4 ps. The macro inputs (ranks 7 and 14) read 17 ps better than
sign-off, the paths with CRPR (ranks 17, 19 and 20) 7 to 8 ps better, and the
``y_merged`` to ``w_bitmap`` and ``x_bitmap`` paths at SS 36 to 51 ps better.
The scan input of rank 1 reads 13.7 ps worse, because its reference pin
arrives 42.7 ps late and its endpoint's clock 59.2 ps late.

This re-routed view is not the one that the stage's repair worked on. In run
05 that repair started from 1,142 endpoints below the margin and ended with
every endpoint at +20.0 ps or more, and ranks 2 to 5 have no hold buffer, so
the repair saw them at +20 ps or more. The re-routed view reads them at 5.5 to
10.0 ps and its worst hold at -17.2 ps (``p0/u_window/y_merged[203]/SI``), and
the resizer in that session (``LIRA_CORR_REPAIR_PROBE``) starts from the same
-17.2 ps, so it works at FF. The gap lies in the parasitics that the stage held
during its repair, before ``detailed_placement`` and the incremental route
that follow it. It was not traced further.

3.4 SLVT swaps of the ECO
-------------------------

The ECO moved 202 cells of failing setup paths to SLVT. Some of them also sit
on hold paths. final on the database before the ECO and final_ecodb on the
one after it differ only on those paths: ranks 17 and 19 at FF lose 6.9 and
5.1 ps, ranks 6, 9, 11, 16, 19 and 20 at SS lose 13 to 16 ps. The flow's
final report runs before the ECO and cannot see this.

3.5 Differences below 5 ps
--------------------------

A second ``read_sdc`` in one session doubles the exceptions (2,344 lines of
written SDC against 1,504) and replaces the port budgets, and the flow SDC
leaves ``scan_en`` and ``test_mode`` free. final_func, with the func SDC read
once, reads the same as final_ecodb on all 100 paths. The two-corner
session picks another reference pin for the port budgets than a single-corner
one (``update_stream[3]/CLK`` against sign-off's
``g_queue[2].data[0]/CLK``), which is the 1.2 ps of rank 1 at FF in
final_stockrcx. Sign-off's SEQ Liberty files drop the ``when`` of the clock
gates' checks. signoff_like, which reads them, gives the same slack as
final_stockrcx on every clock-gate endpoint. Derates and uncertainty are the
same in every session. Note that CRPR is zero in every view for paths whose
launch and capture trees part at the ``clk_core`` port, although the port's
driving cell gives 16 ps of early-late difference there.

4. Proposed edits
=================

The edits below are proposals and were not made in the flow files. E1 and E2
were shown on copies of the views in section 2 (final_stockrcx and
eco_spef_first). E3 and E4 were not run.

**E1. Extraction with the kit's rules.** The platform's ``config.mk`` sets
``RCX_RULES`` with ``=``, so only make's command line can change it. In the
``Makefile``:

.. code-block:: make

   ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(ROOT)/flow/config.mk \
            WORK_HOME=$(BUILD_DIR)/orfs \
            DONT_USE_CELLS='$(DONT_USE)' \
            RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

This applies to the final report of both the base and the ``eco`` variant,
and so to the SPEF that the ECO reads. With it the final stage reads
sign-off's slack to 0.1 ps on 99 of the 100 paths and 1.2 ps on the scan
input. The cut rule file of the platform copy is then read by nothing.

**E2. SPEF ahead of the SDC in the ECO.** In ``flow/eco/eco_fix.tcl``:

.. code-block:: tcl

   source $root/flow/hooks/set_rc.tcl
   foreach corner {slow fast} {
       read_spef -corner $corner $::env(LIRA_ECO_SPEF)
   }

   # The port budgets take their reference pins from the routed latencies.
   set ::clock_tree_built 1
   read_sdc $root/constraints/lira_oct.func.sdc

The comment above ``eco_figures`` should then give the read order, not the
corners, as the cause of the -24.4 ps of run 05. With E2 the ECO reads +0.8 ps
of hold at FF on run 05's database, as the final report does.

**E3. No SLVT swap on hold-critical cells.** In ``eco_swap_setup_paths`` of
``flow/eco/eco_fix.tcl``, after the clock-tree test:

.. code-block:: tcl

   # A faster flavour also takes hold slack, so cells whose output has less
   # than 10 ps of hold left keep theirs.
   set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
   if {$output ne "" && [get_property $output slack_min] < 10.0} {
       continue
   }

**E4. Hold margin.** In ``flow/config.mk``:

.. code-block:: make

   export HOLD_SLACK_MARGIN      = 25

The margin has to cover what the last hold repair's view reads beyond
sign-off, and leave sign-off the 4 to 6 ps of hold that flat timing at the
top loses. In run 05 the global-route repair ended at +20.0 ps and sign-off
read +1.0 ps, so its view was 19 ps optimistic on the worst endpoint, and the
re-routed estimate is 17 ps optimistic on the macro inputs. 19 ps plus 6 ps
gives 25 ps. This assumes E3, which keeps the ECO's swaps off paths with less
than 10 ps of hold. Without E3 the swaps took up to 7 ps more at FF, and the
margin would be 32 ps. The comment above the margins in ``flow/config.mk``,
which quotes run 03, should quote this record instead. The cost of 5 ps more
margin in hold buffers and setup was not measured.

5. Not checked
==============

* The stage's own view during the global-route repair was not rebuilt. The
  session grt routes ``5_1_grt.odb`` again from scratch, and it disagrees
  with the repair's final +20.0 ps by 10 to 15 ps on ranks 2 to 5 at FF.
* No flow stage was run again with E1 to E4. The margin of E4 is therefore
  not shown to give 6 ps at sign-off, and its cost in hold buffers is not
  known.
* E3 was not run, and ``get_property ... slack_min`` was not tried in this
  version of OpenROAD.
* TT was not timed, and ``shift`` setup was not timed.
* Sign-off's SPEF names the tree builder's escaped nets with plain slashes,
  so it cannot be read onto the flow's database. The kit-rules SPEF of
  ``extract_spef.tcl`` was used in its place, and it matches sign-off's in
  every net's total capacitance.
* In every SPEF session, 698 drivers are left unannotated, the same count in
  the flow's SPEF and in the kit-rules one. They were not looked at.
* The resizer probe of the grt session gave its starting worst slack only.
  Its hold margin was read in ns in that run, so its endpoint count is void.
