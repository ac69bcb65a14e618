=======================================================
Runs 08 to 10: spare cells, chains by leaf, hold margin
=======================================================

1. Runs
=======

Runs 08 to 10 are trials of release 1.1's placement and clock-tree changes,
made on one synthesis and floorplan of commit ``3794386`` with signals on M2
to M6 (``MAX_ROUTING_LAYER`` M6). The spare-cell groups of
``flow/spares/insert_spares.tcl`` went in after global placement and the
chains were regrouped by clock leaf net after CTS
(``flow/scan/restitch_chains.tcl``). The three runs differ only in the clock
tree stage, as listed in the following table. Each called the ORFS stages
directly with the overrides given, at 6 threads for CTS and 8 for global
route.

======  ==================  =========================================================
Run     Hold margin         Stage change
======  ==================  =========================================================
08      20 ps               none
09      10 ps               none, then global route and detailed route
10      10 ps               macro clock buffers fed two levels above the nearest leaf
======  ==================  =========================================================

2. Placement
============

The insert script placed 40 groups of 23 cells (21 spare cells and two tie
cells), 840 spare cells in all, 1.40% of the 60,087 logic cells at global
placement. The worst distance from a standard cell to a group centroid was
22.25 um at global placement. The global placement is the same in every run,
so every run starts CTS from the same 3_place.odb.

3. Clock tree
=============

The regrouping found 6,222 leaf changes along the eight chains and left 999.
The CTS repair figures are listed in the following table. Hold buffers and
placed cells are counted by ``scripts/checks/cell_count.py`` on
``4_cts.odb``, without the spare cells.

=====  ===========================  ============  ============  ==============  ============
Run    Hold endpoints below margin  Hold buffers  Placed cells  Setup (flow)    Hold (flow)
=====  ===========================  ============  ============  ==============  ============
1.0    not logged                   8,866         not counted   +20.0 ps        +12.7 ps
08     7,631                        7,091         69,324        +19.1 ps        +17.1 ps
09     2,532                        3,114         65,347        +22.0 ps        +7.2 ps
10     2,442                        2,946         65,178        +22.7 ps        +1.2 ps
=====  ===========================  ============  ============  ==============  ============

Run 08 shows what the regrouping alone gives at the old margin: 1,775 fewer
hold buffers after CTS than release 1.0. Run 09 shows what the margin costs:
the views before routing read the worst hold paths 19 to 22 ps better than
sign-off does (Correlation 1.0, section 3.3), so the 10 ps more margin of
run 08 bought 3,977 buffers without making the worst path safe.

Run 10 fed each macro clock buffer from the net two levels above the nearest
leaf, to clock the SRAMs about 20 ps earlier and relieve the 2,252 hold
buffers that 1.0 has on macro inputs. The new feeding nets lie farther from
the macros, and the repair stopped with RSZ-0064 at +0.4 ps on the bitmap's
``wd_in`` pins, against +10.0 ps in run 09. The change was not kept.

4. Global route of run 09
=========================

Global routing on M2 to M6 had no overflow. The congestion report's totals
are shown below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              619652        257352           41.53%             0 /  0 /  0
   M3              711592        281574           39.57%             0 /  0 /  0
   M4              626644        171289           27.33%             0 /  0 /  0
   M5              580279        106896           18.42%             0 /  0 /  0
   M6              434388         96896           22.31%             0 /  0 /  0
   Total          2972555        914007           30.75%             0 /  0 /  0

The stage's repair met setup at +21.5 ps in its own view and added 100 hold
buffers from 482 endpoints below the 10 ps margin. It stopped with RSZ-0064
at -1.3 ps on ``g_pipe[0].u_pipe/u_window/w_bitmap[121]/D``, where setup at
SS leaves no room: the capture flop sits on a leaf of the window's gated
``w_clk`` tree whose buffer the estimate gives 128 ps at FF, 118 ps after the
launch flop's ``y_clk`` leaf. After the stage, 5_1_grt.odb had 4,095 hold
buffers and 66,467 placed cells without the spares.

5. Not checked
==============

The trials ran no sign-off. Their timing figures are the flow's own views,
which Correlation 1.0 shows to be up to 22 ps optimistic on hold before
routing.
