====================================================
Runs 31 to 41: release 1.3 on a new base
====================================================

1. Clock-tree trials
====================

Runs 31 to 39 are trials of the clock-tree stage on one synthesis,
floorplan and placement of the folded RTL (commit ``3a76fcd``, the release
1.2 flow). Run 31 is that flow through CTS at 10 threads. Each later run
copied its placement and ran the ORFS CTS stage alone at three or four
threads with the hooks as they stood, the knobs given in the table set
through the environment. The placement has release 1.2's spare groups, so
the cell counts differ slightly from the release build. Hold buffers were
counted by ``make report-hold-buffers HOLD_ODB=.../4_cts.odb``, which times
the database at FF on the flow's placement estimate, and the SRAM timing was
read by ``scripts/report_clock_tree.tcl`` at SS and FF.

The runs are listed in the following table.

===  ====================================================================
Run  Change against the run before, or against run 31
===  ====================================================================
31   release 1.2's flow on the folded RTL, SRAM clock one level above the
     nearest ungated leaf
32   SRAM clock buffer fed by latency, lead 10 ps, delay through the new
     buffer taken from before the move
33   run 32 with ``CTS_ARGS`` macro clustering of 8 within 40 um and
     ``-balance_levels``
34   run 32 with the delay through each new feed measured and the feed
     moved again, three rounds
35   run 34 with ``-delay_buffer_derate 0.5``
36   run 34 with a lead of 30 ps and the root delay string cut
37   run 36 with chains ordered by arrival in runs of four leaf groups
38   run 37 with a lead of 40 ps and runs of eight groups
39   run 37 with runs of eight and SRAM feeds from the register tree alone
===  ====================================================================

The hold buffers by endpoint class after each run's repair are listed in
the following table, with the worst setup into an SRAM input at SS and the
flow's own worst setup and hold after the stage.

===  =====  ==========  =========  ============  =================  ===============  ============
Run  Total  SRAM input  Scan link  Functional D  SRAM setup SS ps   Setup (flow) ps  Hold (flow)
===  =====  ==========  =========  ============  =================  ===============  ============
31   3,109  2,061       445        598           --                 +20.3            +9.7
32   1,828  582         491        750           183.3              +20.5            +9.5
33   2,117  642         489        982           168.9              +27.0            +9.9
34   1,660  452         493        710           189.5              +30.7            +9.8
35   1,660  452         493        710           189.5              +30.7            +9.8
36   1,591  360         497        730           169.5              +22.4            +10.0
37   1,537  358         445        730           175.6              +22.2            +10.0
38   1,524  228         360        932           176.9              +24.8            +10.0
39   1,977  978         319        675           209.5              +23.5            +9.8
===  =====  ==========  =========  ============  =================  ===============  ============

In release 1.2's CTS database (run 23), read the same way, the SRAM clocks
arrived 6 to 71 ps after the mean clock of the registers that launch into
them at FF, and 2,061 of run 31's 3,109 hold buffers sat on SRAM inputs. Feeding each SRAM buffer from an earlier net of the ungated tree
cut the SRAM class by three quarters (run 32), and measuring the delay of
each new feed and moving it again brought every SRAM ahead of its launch
mean (run 34). The tree builder put four delay buffers between the
``clk_core`` port and the register tree, and the ungated registers arrived
29 ps after the gated ones at FF. Two of the four were taken out in run 36,
which gave the SRAM feeds earlier nets near the macros. The gate-tree
options of run 33 raised the hold buffers between clock gates from 725 to
1,054, and the derate of run 35 left the tree as it was, so neither was
kept. Runs 38 and 39 traded one class for another, and the settings of run
37 went into the release flow.

2. Not checked
==============

The trials ran no routing and no sign-off, and their figures are the flow's
own views at CTS with the placement estimate.
