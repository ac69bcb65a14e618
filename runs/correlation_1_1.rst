========================================================
Correlation 1.1: the flow's final view against sign-off
========================================================

1. Run
======

Sign-off's worst paths of release 1.1 were timed again in the flow's final
view and in the ECO's view, with the scripts and recipes of Correlation 1.0,
section 1. The data are those of run 11, read only: the routed database
before the ECO with the final report's SPEF, the ECO database with its SPEF,
and sign-off's run on the ECO database. Every session ran with
``openroad -threads 3``, at most two side by side.

``worst_paths.py`` took 100 paths from sign-off's per-endpoint slack lists.
Sign-off's ``func`` and ``shift`` hold lists hold the same 20 endpoints,
startpoints and slacks at each corner, and every session gives the two the
same figures, so each is listed once per corner below.

Both SPEFs of run 11 hold 93.480 pF of total net capacitance, the figure of
sign-off's own extraction, so both were extracted with the kit's rules. The sessions are listed in the following table, with each
session's own worst slack.

=================  ===================  ==========  ================================  ===================  =======  ========
Session            Database             Corners     Constraints                       Parasitics           Hold FF  Setup SS
=================  ===================  ==========  ================================  ===================  =======  ========
final              ``6_final.odb``      slow, fast  ``6_1_fill.sdc``, then flow SDC   final report's SPEF  -11.2    +7.1
final_ecodb        ``eco/6_final.odb``  slow, fast  as final                          ECO's SPEF           +8.0     +34.1
eco                ``eco/6_final.odb``  slow, fast  func SDC after the SPEF           ECO's SPEF           +8.0     +34.1
eco_sdc_first      ``eco/6_final.odb``  slow, fast  func SDC before the SPEF          ECO's SPEF           +7.1     +34.1
final_fast, _slow  ``eco/6_final.odb``  one each    as final                          ECO's SPEF           +6.8     +34.1
final_fastfirst    ``eco/6_final.odb``  fast, slow  as final                          ECO's SPEF           +6.8     +34.1
sign-off           ECO database         one each    func SDC                          sign-off's own       +6.8     +34.1
=================  ===================  ==========  ================================  ===================  =======  ========

All figures are in ps. The final session gives the figures of run 11's
final report in Runs 11 to 13: release 1.1, section 2 (+7.1 ps of setup and
-11.2 ps of hold), and the eco session gives +8.0 ps of hold, the ECO's hold
target. The session eco_sdc_first loads the ECO in the read order of release
1.0.

2. Result
=========

On the ECO database, which is the one sign-off read, the final recipe agrees
with sign-off within 0.1 ps on every listed path but one. That path is rank 1
of hold at FF, which reads 2.9 ps more than sign-off in both of its lists.
The eco session gives the same figures as final_ecodb on all 100 paths, in
launch, capture, CRPR, library time, data delay and slack. The flow and
sign-off therefore agree within 5 ps on these paths at the final stage.

The final report of the flow itself times the database before the ECO. There
the hold paths at SS read up to 16.0 ps better than at sign-off, and the
setup paths at SS between 10.2 ps worse and 33.6 ps better, because the ECO
changed cells on these paths afterwards (section 3.1).

The largest difference from sign-off in each set is given in the following
table, with its rank in brackets. A positive difference means the session
reads more slack than sign-off.

=================  ===========  ===========  ==========  ===================
Set                final        final_ecodb  eco         final_fast, _slow
=================  ===========  ===========  ==========  ===================
hold, FF, func     +2.9 (1)     +2.9 (1)     +2.9 (1)    below 0.1
hold, FF, shift    +2.9 (1)     +2.9 (1)     +2.9 (1)    below 0.1
hold, SS, func     +16.0 (9)    below 0.1    below 0.1   below 0.1
hold, SS, shift    +16.0 (9)    below 0.1    below 0.1   below 0.1
setup, SS, func    +33.6 (4)    below 0.1    below 0.1   below 0.1
=================  ===========  ===========  ==========  ===================

In the tables below ``p0`` and ``p1`` stand for ``g_pipe[0].u_pipe`` and
``g_pipe[1].u_pipe``, and the ``$_DFF..._`` suffixes of the flops are left
out. The difference is final_ecodb less sign-off, and the sessions report
slack to 0.1 ps.

2.1 Hold at FF
--------------

The following table gives the slack of sign-off's 20 worst hold paths at FF.

====  ==================================  =====================================  ========  ===================  ===  ==========
Rank  Endpoint                            Startpoint                             Sign-off  Final, ECO database  ECO  Difference
====  ==================================  =====================================  ========  ===================  ===  ==========
1     p0/u_window/y_lwm_high_next[4]/D    p0/u_window/x_lwm[11]/QN               6.8       9.7                  9.7  +2.9
2     p1/u_fence/g_entry[5].stream[0]/SI  p1/u_issue/fetch_op[47]/QN             8.0       8.0                  8.0  0.0
3     u_op_merge/spare_data_q[7]/D        p0/u_fence/stamped_data[7]/QN          8.0       8.0                  8.0  0.0
4     u_cpl_writer/cpl_data[9]/D          u_cpl_writer/head_zero_q[9]/QN         8.0       8.0                  8.0  0.0
5     p0/u_window/w_bitmap[226]/D         p0/u_window/y_merged[226]/QN           8.0       8.0                  8.0  0.0
6     p1/u_window/x_next[20]/SI           p1/u_fence/g_entry[19].distance[2]/QN  8.1       8.1                  8.1  0.0
7     u_op_merge/op_out_data[49]/SI       p1/u_issue/g_queue[3].data[32]/QN      8.2       8.2                  8.2  0.0
8     p0/u_window/update_stream[6]/D      p0/u_window/y_stream[6]/QN             8.2       8.2                  8.2  0.0
9     p1/u_window/x_bitmap[106]/SI        p0/u_fence/g_entry[9].pred[1]/QN       8.2       8.2                  8.2  0.0
10    u_cpl_writer/cpl_data[55]/D         u_cpl_writer/head_zero_q[55]/QN        8.3       8.3                  8.3  0.0
11    p0/u_window/slot_select[43]/D       u_ingest/ack_data[43]/QN               8.4       8.4                  8.4  0.0
12    u_cpl_writer/cpl_data[19]/D         u_cpl_writer/head_zero_q[19]/QN        8.4       8.4                  8.4  0.0
13    p0/u_window/w_bitmap[238]/D         p0/u_window/y_merged[238]/QN           8.5       8.5                  8.5  0.0
14    u_cpl_writer/cpl_data[22]/D         u_cpl_writer/head_zero_q[22]/QN        8.5       8.5                  8.5  0.0
15    p0/u_window/w_bitmap[247]/D         p0/u_window/y_merged[247]/QN           8.5       8.5                  8.5  0.0
16    p0/u_window/w_bitmap[80]/D          p0/u_window/y_merged[80]/QN            8.6       8.5                  8.5  0.0
17    p0/u_window/y_merged[215]/D         p0/u_window/x_bitmap[215]/QN           8.6       8.6                  8.6  0.0
18    u_ingest/g_queue[0].data_q[347]/D   u_ingest/g_queue[0].data_q[468]/QN     8.6       8.6                  8.6  0.0
19    u_op_merge/spare_data_q[4]/D        p0/u_fence/stamped_data[4]/QN          8.6       8.6                  8.6  0.0
20    u_cpl_writer/cpl_data[27]/D         u_cpl_writer/head_zero_q[27]/QN        8.6       8.6                  8.6  0.0
====  ==================================  =====================================  ========  ===================  ===  ==========

2.2 Hold at SS
--------------

The following table gives the same for the 20 worst hold paths at SS.

====  ==================================  ===================================  ========  ===================  ====  ==========
Rank  Endpoint                            Startpoint                           Sign-off  Final, ECO database  ECO   Difference
====  ==================================  ===================================  ========  ===================  ====  ==========
1     p1/u_window/cpl_entry[0][55]/SI     p1/u_window/cpl_entry[0][61]/QN      26.7      26.7                 26.7  0.0
2     p1/u_issue/read_op[51]/SI           p1/u_issue/g_queue[3].data[39]/QN    27.3      27.3                 27.3  0.0
3     p1/u_issue/read_op[9]/SI            p1/u_issue/g_queue[3].data[41]/QN    27.4      27.4                 27.4  0.0
4     p1/u_window/cpl_entry[0][56]/SI     p1/u_window/cpl_entry[0][59]/QN      27.8      27.8                 27.8  0.0
5     p0/u_window/w_bitmap[103]/SI        p0/u_window/w_bitmap[106]/QN         28.0      28.0                 28.0  0.0
6     p0/u_window/w_bitmap[73]/SI         p0/u_window/w_bitmap[66]/QN          28.0      28.0                 28.0  0.0
7     u_ingest/g_queue[0].data_q[193]/SI  p0/u_window/slot_select[56]/QN       28.6      28.6                 28.6  0.0
8     p1/u_window/cpl_entry[0][18]/SI     p1/u_window/cpl_entry[0][12]/QN      28.9      28.9                 28.9  0.0
9     p1/u_window/cpl_entry[0][60]/SI     p1/u_window/cpl_entry[0][55]/QN      29.1      29.1                 29.1  0.0
10    p1/u_issue/g_queue[1].data[17]/SI   p1/u_issue/g_queue[0].data[13]/QN    29.3      29.3                 29.3  0.0
11    p0/u_window/y_merged[46]/SI         p0/u_window/y_zero_upper[3][3]/QN    29.7      29.7                 29.7  0.0
12    u_op_merge/op_out_data[34]/D        u_op_merge/spare_data_q[34]/QN       29.7      29.7                 29.7  0.0
13    p1/u_fence/g_entry[5].stream[0]/SI  p1/u_issue/fetch_op[47]/QN           30.3      30.3                 30.3  0.0
14    p1/u_issue/g_queue[2].data[44]/SI   p1/u_issue/g_queue[1].data[54]/QN    30.3      30.3                 30.3  0.0
15    p0/u_window/update_lwm[16]/SI       p1/u_window/reset_stages[3]/QN       30.4      30.4                 30.4  0.0
16    p0/u_issue/stamp_op[8]/SI           p0/u_fence/g_entry[22].stream[0]/QN  30.6      30.6                 30.6  0.0
17    p0/u_issue/g_queue[2].data[9]/SI    p0/u_issue/g_queue[3].data[10]/QN    30.6      30.6                 30.6  0.0
18    p1/u_window/y_zero_upper[6][3]/SI   p1/u_window/w_bitmap[95]/QN          30.9      30.9                 30.9  0.0
19    p1/u_window/w_bitmap[205]/SI        p1/u_window/y_merged[201]/QN         31.1      31.1                 31.1  0.0
20    u_ingest/g_queue[1].data_q[409]/SI  u_ingest/g_queue[1].valid_q[2]/QN    31.1      31.1                 31.1  0.0
====  ==================================  ===================================  ========  ===================  ====  ==========

2.3 Setup at SS
---------------

The following table gives the slack of the 20 worst setup paths at SS in
``func``.

====  ========================================  ================================================================  ========  ===================  ====  ==========
Rank  Endpoint                                  Startpoint                                                        Sign-off  Final, ECO database  ECO   Difference
====  ========================================  ================================================================  ========  ===================  ====  ==========
1     p0/u_window/w_bitmap[16]/D                p0/u_window/y_full_upper[10]/QN                                   34.1      34.1                 34.1  0.0
2     p0/u_window/x_base_edge/D                 p0/u_state_port/g_state[0].u_state/g_macro.u_macro/rdata_out[24]  35.0      35.0                 35.0  0.0
3     p0/u_window/x_base_wrap/D                 p0/u_state_port/g_state[0].u_state/g_macro.u_macro/rdata_out[24]  35.5      35.5                 35.5  0.0
4     p0/u_fence/stamped_data[91]/D             p0/u_window/update_valid/QN                                       36.1      36.1                 36.1  0.0
5     p0/u_fence/stamped_data[95]/D             p0/u_window/update_stream[2]/QN                                   36.9      36.9                 36.9  0.0
6     p0/u_fence/stamped_data[92]/D             p0/u_window/update_stream[2]/QN                                   39.5      39.5                 39.5  0.0
7     p0/u_window/x_base_far/D                  p0/u_state_port/g_state[0].u_state/g_macro.u_macro/rdata_out[24]  40.8      40.8                 40.8  0.0
8     p0/u_window/x_base_near/D                 p0/u_state_port/g_state[0].u_state/g_macro.u_macro/rdata_out[24]  41.8      41.8                 41.8  0.0
9     p0/u_window/w_bitmap[7]/D                 p0/u_window/y_full_all[14]/QN                                     43.8      43.8                 43.8  0.0
10    p0/u_fence/g_entry[30].u_gate/u_cell/ENA  p0/u_window/update_lwm[6]/QN                                      44.1      44.1                 44.1  0.0
11    p0/u_window/w_bitmap[221]/D               p0/u_window/y_full_upper[4]/QN                                    44.6      44.6                 44.6  0.0
12    p0/u_window/x_cum_far/D                   p0/u_window/update_stream[4]/QN                                   45.2      45.2                 45.2  0.0
13    p0/u_window/w_bitmap[90]/D                p0/u_window/y_full_upper[10]/QN                                   46.5      46.5                 46.5  0.0
14    p0/u_window/w_bitmap[92]/D                p0/u_window/y_full_upper[4]/QN                                    46.8      46.8                 46.8  0.0
15    p0/u_window/w_bitmap[210]/D               p0/u_window/y_full_all[14]/QN                                     47.8      47.8                 47.8  0.0
16    p0/u_window/y_zero_upper[1][0]/D          p0/u_window/x_lwm[7]/QN                                           47.9      47.9                 47.9  0.0
17    p0/u_window/w_bitmap[196]/D               p0/u_window/y_full_upper[10]/QN                                   48.9      48.9                 48.9  0.0
18    p0/u_window/y_zero_upper[1][1]/D          p0/u_window/x_lwm[7]/QN                                           50.0      50.0                 50.0  0.0
19    p1/u_window/x_base_near/D                 p1/u_state_port/g_state[0].u_state/g_macro.u_macro/rdata_out[30]  50.1      50.1                 50.1  0.0
20    p1/u_window/x_base_wrap/D                 p1/u_state_port/g_state[0].u_state/g_macro.u_macro/rdata_out[25]  50.6      50.6                 50.6  0.0
====  ========================================  ================================================================  ========  ===================  ====  ==========

3. Causes
=========

3.1 ECO cell changes
--------------------

Every difference over 5 ps lies in the final session, on the database
before the ECO, and on each such path the ECO changed the flavour of one
cell or two. The changes are listed in the following table, read from the
cells of the path reports of final and final_ecodb.

===================  ====================================  ================  ==============
Set and ranks        Cells changed by the ECO              Change            Final less
                                                                             sign-off
===================  ====================================  ================  ==============
hold SS, 1, 4, 8, 9  both ``cpl_entry`` flops of the path  SDFHx1, L to SL   +15.7 to +16.0
hold SS, 5, 6, 11    the launching flop                    SDFHx1, L to SL   +11.8 to +12.7
setup SS, 1, 5       the capturing flop                    SDFHx1, L to R    +5.8 to +9.3
setup SS, 4          the launching flop ``update_valid``   SDFHx1, L to R    +33.6
setup SS, 9, 15      ``_14896_``                           OA211x2, L to SL  -8.5
setup SS, 11, 14     ``place5966``                         BUFx5, L to SL    -9.9 to -10.2
===================  ====================================  ================  ==============

final_ecodb, the same recipe on the ECO database, reads these paths within
0.1 ps of sign-off, so no other cause is left on them.

3.2 Arcs of the RVT FF library below 5 ps
-----------------------------------------

The 2.9 ps of rank 1 at FF lies in the data path. The kit's RVT SIMPLE
library at FF gives XOR2, XNOR2 and HAxp5 a third, non-unate arc from each
input, which the SS library of the same cells lacks. A session that defines
and reads the slow corner first matches the fast corner's arcs to the slow
cell's, and these 14 arcs find no match (warning below). At FF ``_24650_``
(XNOR2x2) is then timed without them, and the path starts on a rising ``QN``.

.. code-block:: text

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R
     A -> Y timing group combinational not found in cell
     asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R.

Sign-off times FF on its own and keeps them. Its path starts on a falling
``QN`` and arrives 2.9 ps earlier (data delay 64.4 ps against 67.3 ps), with
the same launch, capture, CRPR and library time. final_fast, which defines
the fast corner only, reads 6.8 ps on this path and sign-off's slack within
0.1 ps on all 40 paths at FF. Its worst hold is +6.8 ps, sign-off's.
final_fastfirst, both corners in one session with the fast corner defined
and read first, gives the same warnings but reads sign-off's slack within
0.1 ps on all 100 paths, with +6.8 ps of hold at FF and +34.1 ps of setup at
SS as its worst.

The ECO defines both corners too, and leaving out the file named ``250407``
does not help, because the file named ``211120`` holds the same library. The
ECO's worst hold of +8.0 ps is rank 2, and the 1.2 ps down to sign-off's
+6.8 ps comes from rank 1, which the ECO reads at 9.7 ps. The same 1.2 ps in
Correlation 1.0 had another cause, the port budget of a scan input.

3.3 ECO read order
------------------

With the SPEF read first, as in release 1.1, the eco session reads the same
as the final recipe on every listed path. Read in the order of release 1.0,
eco_sdc_first gives the same figures on the 100 listed paths, but its worst
hold at FF is the port path ``ack_in_data[112]`` into
``u_ingest/in_data_q[112]/D`` at +7.1 ps. Sign-off reads that path at
+10.4 ps, and the eco session at no less than its worst of +8.0 ps.

4. Not checked
==============

* TT was not timed, and ``shift`` setup was not timed.
* The ``shift`` hold lists were timed with the constraints of each stage
  (flow SDC, or func SDC in the ECO), not with the shift SDC, because the
  recipes load no shift constraints. Sign-off's ``shift`` lists equal its
  ``func`` lists.
* Only sign-off's 20 worst paths of each set and each session's own worst
  path were compared. Other paths through RVT XOR2, XNOR2 and HAxp5 cells
  can read up to a few ps more at FF in the flow than at sign-off. Their
  number was not counted.
* Every session finds 1,549 unannotated drivers, against 698 in Correlation
  1.0. They were not looked at.
* The ECO's own log of run 11 was not read. The eco session is the ECO's
  load on its output database, not the view in which it made its swaps.
* The fast-first order was not tried in the final report or the ECO. Its
  effect at SS, where the slow cells lack the 14 arcs, was checked on the 60
  listed SS paths and the worst slack only.
