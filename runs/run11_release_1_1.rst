==========================
Runs 11 to 14: release 1.1
==========================

1. Runs
=======

The three runs of release 1.1 are listed in the following table. Every one
ran at 10 threads, the Makefile's pinned count, on a checkout of its own.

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
14     ``make signoff`` in a fresh clone           the release run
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
ECO moved 18 clock cells of port registers (130 registers more than 50 ps
off the mean before, 22 by at most 52 ps after), 107 cells to SLVT for setup
and 76 to RVT for hold, and read setup +24.1 ps and hold +8.0 ps with no
wire moved. Its first ECO session stopped with a Tcl error because its
script was edited while it ran; the swap-only session made the database.
The block has one net over the slew limit at SS (72 loads, 140 um, driven by
a BUFx10 that is SLVT already), at 357 ps against 320 ps, which no flavour
swap can mend. The ECO now resizes such a driver to BUFx16f and routes its
nets again, and run 13's ECO is being run again with it.

4. Run 14
=========

Run 14 is ``make signoff`` in a fresh clone of ``350e4cd``, started while run
13 was routing, so that it ends within the session. Its flow files up to the
final report equal those of the release commit. Before its ECO stage the
checkout is to be moved to the release commit, whose other changes are the
ECO script, the views of run 13 and ``runs/signoff.csv``. It has not
finished.
