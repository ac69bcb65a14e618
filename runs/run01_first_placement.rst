=========================================
Run 01: first placement and clock tree
=========================================

1. Run
======

The first full-size run of the real RTL (commit ``84582d7`` RTL with the trial
outline of 8,000 um2 of cells) went through synthesis, scan swap, floorplan,
placement and the clock tree with 8 threads. It was stopped during hold repair
after the tree.

2. Placement
============

Placed timing at SS in ``func`` was met with ideal clocks, scan flops and 5%
derates in, as read by ``scripts/report_timing.tcl`` on ``3_place.odb``:

.. code-block:: text

   worst slack max 2.4
   tns max 0.0
   worst slack min 38.2
   Startpoint: g_pipe[0].u_pipe/u_issue/stamp_op[8]$_DFF_P_
   Endpoint: g_pipe[0].u_pipe/u_fence/g_entry[26].distance[4]$_DFF_P_

The worst paths ran from the issue's stamp register into the fence entries,
the stream lookup that the pipe later moved into I1.

3. Clock tree
=============

The macro clock pins were taken off the tree before CTS and hung directly on
the nearest register leaf net after it. For the bitmap banks of pipe 1 the
nearest leaf driver was 37 to 52 um away:

.. code-block:: text

   post_cts: g_pipe\[1\].u_pipe/u_window/g_bitmap\[1\].u_bitmap/u_macro/clk on clknet_leaf_103_clk_core_regs, driver 51.6 um away
   worst slack max -151.98
   worst slack min -121.51
   ... | -101.797 | -51206.297 | g_pipe[1].u_pipe/u_window/g_bitmap[1].u_bitmap/u_macro/wd_in[8]

The macros were clocked late at the end of long leaf wires, so every fakeram
input needed more than its 50 ps of hold. After 15 minutes and 5,000
iterations of hold repair the worst hold slack had not moved from -101.8 ps,
so the run was stopped.

4. Fix
======

``flow/hooks/post_cts.tcl`` now gives each macro a clock buffer of its own,
placed beside its clock pins and driven from the net one level above the
nearest leaf, so that the macro sees about the latency of the registers.

=======================================  ===========  ===========
Figure                                   Run 01       Next run
=======================================  ===========  ===========
placed WNS at SS, func, ideal clocks     +2.4 ps      see run 02
hold WNS after the tree, before repair   -121.5 ps    see run 02
=======================================  ===========  ===========
