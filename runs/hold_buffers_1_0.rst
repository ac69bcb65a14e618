=============================================
Hold buffers of release 1.0 by cause
=============================================

1. Run
======

``scripts/hold_buffers.py`` ran on the signed-off ECO database of run 05
(``eco/6_final.odb``), once on the layout alone and once with openroad's sta
at FF: the FF Liberty files of the seven-metal platform copy (RVT, LVT and
SLVT, plus the four SRAM models), ``eco/6_final.spef`` and
``constraints/lira_oct.func.sdc``, 3 threads. It also ran on
``base/4_cts.odb`` without timing. Worst hold slack in the FF session was
+1.07 ps, which matches the sign-off figure of +1.0 ps.

A chain is a connected run of ``hold<N>`` instances grown from the first net
that is not driven by one; most chains (7,693 of 8,714) are a single buffer.
The endpoint of a chain is the endpoint reached through the most buffers,
found by tracing through combinational cells. With timing, the launch point
is the startpoint of the worst FF hold path to that endpoint. Skew is the
capture minus the launch clock arrival at FF. The slack before buffering is
estimated as the present hold slack minus the delay of the buffers on the
path, so it ignores the load change at the driver.

2. Classes at FF
================

The hold buffers of the ECO database are counted by endpoint below. Buffers
are counted by the deepest endpoint below each buffer, chains by the deepest
endpoint of the chain.

============  ======  =======  =========  =================
Endpoint      Chains  Buffers  Skew (ps)  Slack before (ps)
============  ======  =======  =========  =================
scan input      5760     6799        0.1               12.8
macro input     1986     2252       20.6                4.4
functional D     700     1275       15.7               14.0
reset              8        8        2.3               13.1
other            260      415          -                  -
total           8714    10749        1.2               11.3
============  ======  =======  =========  =================

Skew and slack are medians over the chains of a class. The same chains are
counted below by the clock relation of launch and capture. Every buffer of a
chain is counted under the relation of the chain.

===============================  ======  =======  =========  =================
Clock relation                   Chains  Buffers  Skew (ps)  Slack before (ps)
===============================  ======  =======  =========  =================
same leaf net                      1014     1128       -0.0               20.9
same clock gate, different leaf     713      844        0.1               17.3
ungated, different leaf             490      493        0.5               17.5
different clock gates              3484     4462        1.3                7.3
ungated and gated                   589      931        1.7              -12.9
macro and register                 1986     2453       20.6                4.4
clk_ring and clk_core                 0        0          -                  -
port input                          178      178          -               28.6
port output                         260      260          -                  -
===============================  ======  =======  =========  =================

The skew spread of each relation is given below, over the chains where both
clock arrivals were read.

===============================  ===========  ======  ===========  =======
Clock relation                   10th (ps)    Median  90th (ps)    Max (ps)
===============================  ===========  ======  ===========  =======
same leaf net                         -0.5       0.0         0.5      3.6
same clock gate, different leaf       -2.7       0.1         6.3     32.0
ungated, different leaf               -3.0       0.5         5.3     27.5
different clock gates                -12.2       1.3        25.0     55.0
ungated and gated                    -18.7       1.7        36.9     54.7
macro and register                    -0.8      20.6        64.5     68.6
===============================  ===========  ======  ===========  =======

Scan links make up 5,760 chains. 3,024 of them cross between clock gates and
562 between the ungated tree and a gate, so 3,586 chains (4,769 buffers) are
scan links that leave their clock gate domain. The 260 chains on output ports
are there for the ports' minimum output delay. The sta session does not
report a slack on a port, so they carry no estimate.

3. What CTS added
=================

``base/4_cts.odb`` holds 8,866 hold buffers in 8,020 chains. Routing and the
ECO added 1,883 more, mostly BUFx2 (1,903 BUFx2 in the ECO database against
10 after CTS), mostly on functional D pins (582 to 1,275 buffers),
output ports (0 to 260) and scan links between clock gates (3,209 to 3,867).
The counts by class after CTS are given below. This run had no timing, so
the launch point is taken from the fan-in cone of each chain.

===============================  ======  =======
Clock relation                   Chains  Buffers
===============================  ======  =======
same leaf net                      1010     1042
same clock gate, different leaf     699      736
ungated, different leaf             458      459
different clock gates              3025     3293
ungated and gated                   583      853
macro and register                 1972     2208
clk_ring and clk_core                 1        1
port input                          272      274
===============================  ======  =======

The CTS log ends with ``RSZ-0032 Inserted 188 hold buffers`` and
``RSZ-0064 Unable to repair all hold checks within margin``. The placed
count went from 62,121 to 70,987 cells in that step, and 9,205 endpoints
were found with hold violations against the 20 ps margin.

4. Delay-buffer strings
=======================

CTS splits ``clk_core`` into a tree for the 103 clock-gate pins, which it
treats as macro sinks with the latency of their own gated trees, and a tree
``clk_core_regs`` for the 1,666 ungated registers. The latency balancer then
added 43 delay buffers on ``clk_core`` and 2 on ``clk_ring`` (``CTS-0036``),
all BUFx24:

======================================  =======  =======================================
Branch                                  Buffers  Drives
======================================  =======  =======================================
``clk_core`` port to ``clkbuf_regs_0``        6  every ungated register and all macros
``clkbuf_1_0_0`` to ICG branches              5  40 gates, mostly pipe 1's
``clkbuf_1_1_0`` to ICG branches              5  36 gates, mostly pipe 0's
leaf nets of the ICG tree                    27  1 to 12 gates each
``clk_ring`` port to ``clkbuf_regs_1``        2  60 ring registers
======================================  =======  =======================================

The six buffers at the root of the register tree add 99 ps at FF (31.2 ps to
130.4 ps in the sign-off FF path from ``err_ack_disabled[3]``), so every
ungated register and, through ``clkbuf_macro_*``, every SRAM is clocked
about 100 ps later so that it meets the gated registers, which sit behind
the gate tree, the ICG and two or three levels of their own tree. The short
gated trees (fence entries with 22 sinks, issue queues with 65) get extra
delay buffers to match the window gates with 494 to 593 sinks. The gate tree
was clustered 4 to a buffer within 84 um (``CTS-0029``) and its average sink
wire is 187 um, and CTS itself notes that a better solution may be found if
the cluster settings are left automatic (``CTS-0205``).

The balance holds on average (median skew 1.3 ps between gates, 1.7 ps
between the ungated tree and a gate), but its spread is what costs hold
buffers. The 10th to 90th percentile skew runs from -18.7 ps to +36.9 ps
between ungated and gated registers, and the median hold slack before
buffering in that class is -12.9 ps.

The ``clock_tree_synthesis`` options that would need fewer strings, none of
them tried here, are listed below.

* Leaving out the fixed cluster settings of the gate tree, or setting
  ``-macro_clustering_size`` and ``-macro_clustering_max_diameter`` (for
  example 8 and 40 um) in ``CTS_ARGS``, would shorten the 187 um sink wires
  and the latency that the register tree must match.
* ``-balance_levels`` keeps the same number of levels across clock gates, so
  fewer leaf-level delay buffers would be needed for the short gated trees.
* ``-delay_buffer_derate`` below 1 inserts only part of the delay, so the
  strings become shorter and the rest of the skew is left to hold repair.
* ``-no_insertion_delay`` ignores the latency below the gates and removes
  most of the balancing, but it would leave the gated registers about 40 ps
  late at FF against the ungated ones and is not recommended.
* ``CTS_BUF_DISTANCE`` is not set and the log shows no long-wire buffering
  on the trees, so it is not expected to change the strings.

5. Pipe 1 error counters
========================

The four 32-bit counters of pipe 1 (128 flops named
``g_pipe[1].u_pipe/u_window/err_*``) lie at x 155 to 208 um and y 54 to
120 um, in the east half beside ``u_ring_node`` (x 164 to 207 um) and below
the ring pins on the north edge (x 177 to 184 um). The rest of pipe 1's
window has its mean at y 51 um. Pipe 0's counters lie at x 176 to 200 um and
y 102 to 121 um, also in the east. No region or group exists in the database
and ``flow/floorplan/*.tcl`` creates none, so nothing holds the counters in
pipe 1's part of the die. The likely pull is the core port of the ring node,
which reads all 256 counter bits through its error read mux, and the ring
pins. That was inferred from the placement and the RTL and was not traced
net by net.

Their hold cost is small. 97 chains with 111 buffers end on or start from a
pipe 1 counter, 69 of them between leaves of the ungated tree and 25
between the ungated tree and a gate. The pipe 0 counters have 96 chains with
114 buffers. Their SI links are at most 11 um long in pipe 1, but pipe 0's
counters are stitched to ``scan_in_buffer_6`` over 105 um. The counters
cost more as scan wire than as hold buffers.

6. Fixes by expected saving
===========================

The savings below are estimates from the FF slack before buffering. None of
them was run through the flow.

==  =================================================================  =====================
#   Change                                                             Expected saving
==  =================================================================  =====================
1   ``flow/config.mk``: lower ``HOLD_SLACK_MARGIN`` from 20 to 8 ps,   up to 5,178 buffers
    the difference run 03 read between the flow and sign-off at FF
2   ``flow/scan/stitch_chains.tcl``: order the flops of each stripe    about 2,500 buffers
    by clock gate, then by place, so that a link leaves its gate
    domain only at a group boundary
3   ``flow/hooks/post_cts.tcl``: drive each ``clkbuf_macro_*`` from    about 630 to 900
    a net two levels above the leaf, or choose the net by latency      buffers
    rather than distance, to take about 20 ps off the SRAM clock
4   ``flow/hooks/post_cts.tcl``: release only HB1xp67 and HB2xp67      area, not count
    for hold repair, because one HB4xp67 gives a median 43 ps at FF
    where most links need 5 to 20 ps
5   ``flow/config.mk``: ``CTS_ARGS`` with automatic gate-tree          up to 43 delay
    clustering and ``-balance_levels``                                 buffers, skew spread
6   ``constraints/lira_oct.common.tcl``: review the minimum output     up to 260 buffers
    delay of the output ports
7   a placement region for the pipe 1 error counters in the            about 100 buffers
    floorplan hooks, or a register stage between the counters and
    the ring node's read mux
==  =================================================================  =====================

Fix 1 counts the 4,770 chains (5,178 buffers) whose estimated slack before
buffering is at least 8 ps at FF. It needs a check at SS and with the
sign-off extraction before release, because only FF was timed here. Fix 2
counts the scan links that leave their domain and still had a negative
slack before buffering (1,520 chains, 2,500 buffers). Fix 3 counts the 852
macro chains that needed a buffer at FF, of which 508 (631 buffers) were
within 20 ps and 639 (904 buffers) had more than 20 ps of skew. The savings
overlap and must not be added.

7. Not run or not checked
=========================

* Only FF in func mode was timed, with the flow's SPEF. SS, TT, shift mode
  and the sign-off extraction were not read.
* The slack before buffering is an estimate and ignores the changed load of
  the driver. 465 chains (467 buffers) have no estimate, most of them on
  output ports and on port inputs.
* The reset class holds 8 chains, traced back through buffers only. Reset
  that merges into logic before a D pin is counted as functional D.
* No CTS option, hook change or floorplan region was tried, so every saving
  in section 6 is unverified.
