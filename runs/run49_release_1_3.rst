====================================================================
Runs 49 to 55: the clock-net split, the metal-only route and release
====================================================================

1. Clean make signoff of the first base
=======================================

Run 49 was ``make signoff`` at 10 threads in a fresh clone of ``30c1efc``,
whose block is ``3969c9d``'s, with an empty build folder. It took 5,334 s,
the make target exited with status 0, and sign-off gave ``SIGNOFF PASS
lira_oct: 30 passed; not applicable: frozen, antenna, levels, faults``, with
the committed views rebuilt equal (4 of 4), the record within 2% (21 of 21)
and the figures of run 45: setup at SS +21.0 ps, hold at FF +8.2 ps, cell
area 9,168 um2, 136.6 mW. ``make report-eco-wires-bad`` moved one net and
saw the count fail, as it must, and ``make report-eco-wires`` passed with
no net changed, because the ECO added no cell and kept every wire.

2. Where the global route added hold buffers
============================================

The probes of this section read run 42's databases (``4_cts.odb`` on the
placement estimate, ``5_1_grt.odb`` on the global-route estimate, both at
FF) in sessions of their own, outside the flow. The arrival at every load
of every clock net was taken on both, and the change split into wire delay
per net and cell delay per driver.

* Every clock sink came later after global routing: median 17.3 ps, 90th
  percentile 23.9 ps, worst 75.8 ps. Per net the wire delay rose by about
  1 ps at the median, and cell delays by 0.5 ps.
* The outliers were the window trees of pipe 0: the w_clk registers came
  34.1 ps later, y_clk 33.8 ps and x_clk 24.1 ps, against 17 ps elsewhere.
  Their branch nets of 130 to 160 um, between the window SRAMs, were routed
  between 2% shorter and 23% longer than estimated, but in long serial
  runs: the wire
  delay of ``clknet_2_2_0`` of pipe 0's y_clk went from 34.2 to 83.3 ps,
  and of the two w_clk branch nets from 37.1 to 65.0 and 17.3 to 54.6 ps.
  The ungated tree's clock nets of 100 to 190 um gained 1 to 6 ps, 12.4 ps
  at most.
* The hold buffers of each database were traced to the clock nets of their
  launching and capturing registers. Of the 610 that global routing added,
  about 250 sat between pipe 0's window trees: from x_clk to y_clk 73, from
  y_clk to w_clk 71, into y_clk from logic 83, and from x_clk 22 more.

The clock-route check had passed these nets, since none was routed over
1.5 times its estimate.

3. The clock-net split at global route
======================================

``flow/hooks/clock_split.tcl`` records the estimated wire delay to each load
of each clock net between tree cells at the end of CTS, and after the
clock-route check moves the loads of a net that runs more than 15 ps over
its record to a new BUFx16f (Implementation Flow, section 3.5). Run 50 was
the global-route stage alone on a copy of run 42's CTS database, at four
threads, with the record written onto the copy by a script that does what
the CTS hook now does. Two earlier attempts, with the buffers made by
``dbInst_create``, stopped in the repair after the split with EST-0104
(inconsistent parasitics state), and ``insert_buffer``, used instead,
crashed in the detailed placer in a test session until that had run once
(Design Review, section 7, R19).

Run 50 split 7 nets, five of pipe 0's window and two of pipe 1's, moving 3
to 10 loads each. The worst wire delay of a split net fell to 4.7 to
13.8 ps, and of its new net to 2.2 to 20.5 ps. The stage's setup repair
ended at +20.3 ps and its hold repair at +10.0 ps, where run 42's had left
-2.8 ps. Global routing added 359 hold buffers to the 1,472 after CTS,
against 610 in run 42. The repair's own line, ``Inserted 250 hold
buffers``, is not the total: the buffer column of its table starts again
from zero twice (run 42's said 10), and the commit message of ``314acb1``
repeats the wrong 250. ``make report-hold-buffers`` on the stage's
``5_1_grt.odb`` is given in the following table against run 42.

=============  =====================  =====================
Endpoint       Run 42, global route   Run 50, global route
=============  =====================  =====================
scan input     467                    443
macro input    357                    358
functional D   1,254                  1,026
reset          4                      4
total          2,082                  1,831
=============  =====================  =====================

The gated registers at FF spread over 80.9 ps after global routing, against
105.5 ps in run 42 (``scripts/report_clock_tree.tcl``).

4. The metal-only route
=======================

Two probes routed run 42's ``5_2_route.odb`` with no edit at two threads,
through the metal-only session's incremental global route and one pass of
the detailed router. With the clock nets' non-default rules in place, the
first pass had 386 violations at 70% of the die; with the rules taken off
the 224 nets that carry them, none. Both then stopped on a pin without
access (DRT-1231) of one scan flop, which the sessions handle by rerouting
that net. The ECO and metal-only sessions now take the rules off every net
that they leave alone for the route and put them back after it
(``flow/eco/route_rules.tcl``, ``eaffe56``).

Run 51 was the one-gate change of ``tests/cases/metal_eco`` on a copy of run
42's build, at four threads, in a checkout of ``eaffe56`` with the case's
RTL patch applied. ``make metal-synth`` was up to date, the patch generator
took ``spare_g7_3_and2b`` as in run 47, and ``make metal-eco`` connected it
and moved one pin. The first route attempt met one pin without access, and
the second ended clean after three passes (37, 7 and 0 violations).
``scripts/eco_wire_changes.tcl`` against the base found 4 nets with changed
wires (the change's two nets, the spare's tie net and the net rerouted for
access) and one new net, and no clock net. ``signoff run
signoff/lira_oct_metal.toml`` then gave ``SIGNOFF FAIL``: 21 checks passed,
among them ``frozen`` (9 of 9), ``equiv``, ``rtl``, ``drc``, ``lvs``,
``routing`` and ``macros``. ``bench`` failed because the locked bench finds
``ack_in_ready`` low after reset, and with it ``gatesim``, ``coverage``,
``mutants``, ``power`` and ``ir``, which run the bench's workload;
``slack`` failed on the combinational path from ``ack_in_valid`` to
``ack_in_ready`` that the change makes (-337 ps at SS); ``rebuilt``,
``goals`` and ``record`` failed because the copy has no views and lacks
figures. The frozen check's ``nets_rerouted`` was 227: in its DEF, 119 of
the untouched clock nets have their segments marked TAPER, with the same
geometry (R20).

5. The second base and its release run
======================================

Run 52 was ``make eco`` at 10 threads of ``eaffe56`` in the main checkout
with an empty build folder, then ``make views``, ``make views-commit`` and
``signoff run signoff/lira_oct.toml --record``. The split took the same 7
nets as in run 50, with the same figures. The ECO started at +3.5 ps and
-0.1 ps, moved one clock buffer of a port register, 54 setup-path cells to
SLVT and 61 hold-path cells to RVT, and 9,763 SLVT cells to LVT of which
187 went back, and ended at +22.4 ps and +7.9 ps with no cell added, so
every wire was kept. Sign-off gave ``SIGNOFF PASS lira_oct: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` in 4,814 s from the
start of the run. The views and ``runs/signoff.csv`` of ``203dfcc`` are
this run's. Its hold buffers by class are in ``run52_hold_buffers.rst``,
its clock tree in ``run52_clock_tree.txt``, and its pictures are
``run52_units.png`` and ``run52_clock.png``.

The hold buffers of run 52 by endpoint after CTS, after global routing and
at the end are given in the following table (``make report-hold-buffers``
at FF).

=============  ==========  ============  ==========
Endpoint       After CTS   After GRT     Final
=============  ==========  ============  ==========
scan input     383         443           443
macro input    289         358           358
functional D   796         1,026         1,026
reset          4           4             4
total          1,472       1,831         1,831
=============  ==========  ============  ==========

Run 53 was ``make signoff`` at 10 threads in a fresh clone of ``203dfcc``
with an empty build folder. It took 4,893 s, the make target exited with
status 0, and sign-off gave ``SIGNOFF PASS lira_oct: 30 passed; not
applicable: frozen, antenna, levels, faults``, with the committed views
rebuilt equal (4 of 4) and the record within 2% (21 of 21); every figure
equalled run 52's. Its own checks counted 63,919 placed cells without the
spares (run 45: 64,173), 1,168 SLVT cells (1.80% of 65,039 logic cells;
run 45: 1,289) and 1,040 spare cells in 40 groups (1.64%) within 19.94 um
of a group centroid. The ECO added no cell, ``make report-eco-wires``
passed with no net changed, and ``make report-eco-wires-bad`` saw its moved
net fail the count. Run 54 was ``.ci/run`` in a fresh clone of ``203dfcc``
with an empty HOME, beside run 53: rc 0 in 849 s.

Run 55 made the one-gate case of section 4 on a copy of run 52's build, the
release base, at eight threads, in a clone of ``022dc68`` with the case's
RTL patch applied. ``make metal-synth`` took 134 s, the generator took the
same spare, and ``make metal-eco`` took the rule off 224 nets; the first
route attempt met one pin without access and the second ended clean after
three passes (46, 1 and 0 violations). ``scripts/eco_wire_changes.tcl``
against the base found 4 nets with changed wires and one new net, and no
clock net. ``signoff run signoff/lira_oct_metal.toml --only
frozen,equiv,routing,drc,lvs,macros`` passed all six (frozen 9 of 9, with
``nets_rerouted`` 227 as in run 51) and ended ``SIGNOFF PARTIAL``, since
the other checks were left out; run 51 had shown which of them the case
fails and why. The change is drawn in ``run55_change.png``.

6. Not checked
==============

The probes of sections 2 and 4 and run 50 ran no sign-off, and run 55 ran
six checks of sign-off only. Run 50's figures
are the flow's own, on the global-route estimate. Which loads of a split
net set the views' insertion delay was not traced, and the split was not
tried on any base but run 42's placement.
