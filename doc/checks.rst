================================
Lira-OCT Own Sign-off Scripts
================================

1. Design
=========

The sign-off command judges most of the block's limits. The targets of the
Lira-OCT Block Specification that it does not measure are checked by nine
scripts in ``scripts/checks``. Each one reads a final view of the block (the
netlist, the routed database or the GDS) or the RTL, prints its figures and
ends with one verdict line. Routing DRC, LVS, IR drop, slack, port skew, clock
slew, placement legality and antennas are left to the sign-off command and
are not repeated here. The limits come from the Lira-OCT Block Specification,
sections 5, 6, 7.5 and 7.6.

The scripts are listed in the following table.

==========================  ==========================================  ===========================  ===================================
Script                      Target                                      Limit                        Input
==========================  ==========================================  ===========================  ===================================
``slvt_share.py``           SLVT share of the instances                 at most 35%                  final netlist
``cell_count.py``           placed standard cells                       36,000 to 60,000             final database
``utilization.py``          3:2 die and starting utilization            52% +- 1 point at start      floorplan settings, two databases
``reserved_tracks_odb.py``  no M7 shape on a reserved track             none                         final database
``reserved_tracks_gds.py``  no M7 shape on a reserved track             none                         final GDS
``upper_layers_gds.py``     no shape on V7, M8, V8 or M9                none                         final GDS
``scan_shift.py``           every scan chain shifts its length          8 chains                     final netlist, chain report
``reset_x.py``              no unknown control output after reset       none                         RTL and macro models
``spare_grid.py``           spare-cell groups and their reach           1% of logic cells, 25 um     final database
==========================  ==========================================  ===========================  ===================================

``netlist_reader.py``, ``odb_session.py`` and ``gds_layers.py`` hold the
reading code that several scripts share. The database scripts run inside
``openroad -python`` and start it themselves when they are called with plain
``python3``. The GDS scripts need the klayout module and are run with
``$PYTHON_EXE``.

2. Running
==========

``make own-checks`` runs every script, including after a failure, and keeps
each one's log in ``build/checks/final/logs``. ``listed_misses.py`` then
compares the results with ``signoff/pending``, whose rows use the target's
name without ``check-`` as their key (``cell_count`` for
``check-cell-count``). A missed figure, that is exit status 1 after the
script's own ``FAIL`` line, is open when its row is listed and fails when it
is not. A check that could not run fails whether or not it is listed, and so
does a listed check that passes, until its row is removed. The verdict line
of ``make own-checks`` is ``PASS``, ``OPEN`` or ``FAIL``, and only ``FAIL`` ends
with a nonzero exit status. Each script also has its own target
(``check-slvt``, ``check-cell-count``, ``check-utilization``,
``check-reserved-odb``, ``check-reserved-gds``, ``check-upper-layers``,
``check-scan-shift``, ``check-reset-x``, ``check-spare-grid``). The inputs are variables of
``mk/checks.mk``, listed in the following table with their defaults.

====================  =============================================================
Variable              Default
====================  =============================================================
``CHECKS_RESULTS``    ``build/flow/results/asap7/lira_oct/base``
``CHECKS_FINAL_ODB``  ``$(CHECKS_RESULTS)/6_final.odb``
``CHECKS_FINAL_GDS``  ``$(CHECKS_RESULTS)/6_final.gds``
``CHECKS_FINAL_V``    ``$(CHECKS_RESULTS)/6_final.v``
``CHECKS_START_ODB``  ``$(CHECKS_RESULTS)/3_3_place_gp.odb`` (first global placement)
``CHECKS_CHAINS``     ``build/flow/reports/asap7/lira_oct/base/scan_chains.txt``
``CHECKS_FLOORPLAN``  ``flow/floorplan.mk``
``CHECKS_LAYER_MAP``  ``$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt``
``CHECKS_TECH_LEF``   technology LEF of the seven-metal platform
``CHECKS_RTL``        ``rtl/*.sv``
``CHECKS_MODELS``     ``sim/macros/*.sv``
``CHECKS_WORK``       ``build/checks/final`` (testbenches and simulation logs)
====================  =============================================================

Every script ends with a line that starts with ``PASS`` or ``FAIL`` and the
script's name, followed by the main figure. The exit status is 0 on a pass,
1 when the figure misses its limit, and 2 when the check cannot run. A
missing tool, input file, layer, report line or simulation summary, and a line
that cannot be parsed, give status 2 and a ``FAIL`` line with the reason.

3. Checks
=========

3.1 SLVT share
--------------

The final netlist is read with its hierarchy expanded. Every instance of an
ASAP7 cell whose name ends in ``_SL`` is counted as SLVT. The share is taken
over the logic cells, so fill, decap and tap cells and the macros are left
out of the denominator, which is the stricter reading. The share over all
instances is printed as well. An instance whose master is neither a module of
the netlist, an ASAP7 cell nor a macro stops the check.

3.2 Placed cell count
---------------------

Every placed instance of the final database that is neither a macro nor a
fill, decap or tap cell is counted. The count and its ratio to the required
48,000 placed cells are printed (Lira-OCT Block Specification, section 7.5.1).
The project reads "about" as 0.75 to 1.25 times the requirement (36,000 to
60,000 cells). An unplaced standard cell fails the check. Spare cells
(``spare_*``, tie cells included) are left out of the count and printed on a
line of their own. ``make ci`` also counts the legalized placement, which has
no clock tree or hold buffers yet.

3.3 Outline and utilization
---------------------------

``DIE_AREA`` and ``CORE_AREA`` are taken from ``flow/floorplan.mk`` as make
expands them, so computed outlines are read correctly. The check passes when
all of the following hold:

- the die is 3:2 within 1%, because the core margins alone bring the die to
  about 1.4925:1 when its core is exactly 3:2,
- the die of both databases equals ``DIE_AREA``,
- each edge of the database core lies within one row (0.27 um) of
  ``CORE_AREA``,
- the first placement has every instance placed,
- the starting utilization is 51% to 53%.

Utilization is the area of every instance except fill and decap cells,
macros and taps included, over the database core. The starting figure comes
from the first global placement and the final figure from the final
database. The final figure is reported and has no limit.

3.4 Reserved M7 tracks
----------------------

The reserved tracks lie at x = 0.016 + 0.192 j um from the die origin. A
shape of the block fails when any part of it lies within 0.048 um of a
reserved track's centre line, which is half the M7 width (0.016 um) plus the
M7 spacing (0.032 um). A minimum-width wire on a free track therefore passes
and leaves exactly the spacing to a wire on the reserved track. Width and
spacing are read from the database, or from the technology LEF for the GDS.

``reserved_tracks_odb.py`` reads the M7 boxes of special wires and vias,
detailed routing segments and vias, block pins, the pins and obstructions of
placed masters, and fill. It fails on a database without detailed routing.
With ``--before-routing`` it judges the grid and pins of a placed database.
Block obstructions on M7 are counted in a note and not judged, because the
floorplan places routing blockages on the reserved tracks.

``reserved_tracks_gds.py`` flattens the GDS and merges every datatype of the
M7 layer from the platform's layer map (70, with pin shapes on datatype 251).
It takes the die origin from the ``DIEAREA`` layer (235), or from
``--die-origin`` when the GDS has no such shape. Text labels have no area and
are not judged.

3.5 Layers above M7
-------------------

``upper_layers_gds.py`` counts every shape on V7, M8, V8 and M9, and on V9
above them, in every datatype and through the whole hierarchy, text labels
included. The limit is zero.

3.6 Scan shift
--------------

The final netlist is simulated in Icarus in shift mode (``scan_en`` = 1,
``test_mode`` = 1) with both resets released and every functional input low.
Both clocks run at 10 ns, ``clk_ring`` 2.5 ns behind ``clk_core``. A
pseudo-random pattern enters each ``scan_in[k]`` and is compared with
``scan_out[k]`` after the chain's length in cycles. A chain passes when 256
bits arrive in order with one polarity, because each SDFH link inverts the
data through QN. The outputs of the chain's first and last flop are compared
in the same way, after one cycle and after the chain's length. When
``scan_out`` misses, the script reports the chain length that the output
actually follows, if there is one. The spare flops (``spare_*``) have no scan
twin and are not shifted. They are counted by name and printed, and a chain
report that lists one fails the check.

The chain report of ``flow/scan/stitch_chains.tcl`` gives the order and
length. Its format is given in the following table.

=================================  ===============================================
Line                               Content
=================================  ===============================================
``# ...``                          comment
``chain N LENGTH HEAD TAIL``       chain index (0 to 7), flop count, first and last flop
two spaces and a flop name         one flop of the chain, ``scan_in`` side first
=================================  ===============================================

Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by ``clk_ring``. All
eight chains must be listed, each listing must match its length, head and
tail, and no flop may appear twice. Every listed flop must be a scan flop of
the netlist, where names are matched with or without escapes and hierarchy
separators.

The cell models are the kit's Verilog files, written for the R, L and SL
flavours into the work folder. The flops get a 10 ps clock-to-output delay in
those copies, because zero-delay flops would race the buffered clock tree.
Fill, decap and tap cells get empty modules, and the macros use the project's
models in ``sim/macros``.

3.7 Four-state reset simulation
-------------------------------

The RTL and the macro models are compiled with ``iverilog -g2012``, with the
kit's cell models as libraries for the clock gate. Both resets are held low
for 80 ns (8 ``clk_ring`` cycles) and released together, off the clock edges,
with every input idle (``op_out_ready`` high, every other input low,
``ring_node_id`` = 5). From the third edge of each clock after release, the
control outputs are sampled at every falling edge of their own clock for 600
``clk_core`` cycles: ``op_in_ready``, ``op_out_valid``, ``ack_in_ready``,
``cpl_valid`` and ``scan_out`` on ``clk_core``, and ``ring_out_frame`` on
``clk_ring``. Any X or Z fails the check. Unknown data outputs are noted and
not judged. When Icarus cannot compile the RTL, the script prints each error
with its source line and fails. Icarus messages that it does not fully support
a construct but compiled it (constant selects in ``always_*`` processes) are
printed as warnings.

3.8 Spare cells
---------------

``spare_grid.py`` reads the spare groups of the final database by their names
(``spare_g<column>_<row>_<cell>``). The logic cells are the placed standard
cells without taps, fill, decap, tie cells and spares. The check passes when
all of the following hold:

- the spare cells, tie cells left out, number at least 1% of the logic cells,
- every group holds an inverter, a buffer, an inverting and a non-inverting
  gate of two and of three inputs, an AOI or OAI, an AO22, XOR2, XNOR2 or
  MUX2, a non-scan flip-flop, a TIELO and a TIEHI,
- every spare cell is RVT (``_ASAP7_75t_R``),
- every logic cell's centre lies within 25 um of a group centroid, the mean of
  its cells' centres,
- every spare input, except the flop's CLK, is on a net driven by a tie cell
  of its own group alone, and every tie net reaches only inputs of its group,
- every spare output drives nothing,
- the spare flop's CLK is on a net with a driver that is neither a spare nor
  a tie cell,
- every spare cell is fixed (``FIRM`` or ``LOCKED`` in the database, ``FIXED``
  in DEF).

A ``spare_*`` instance outside the naming also fails the check. A used spare
is renamed from ``spare_`` to ``eco_`` by a metal-only change (Lira-OCT
Implementation Flow, section 7.5), so the check judges the cells that are
left.

4. Failure cases
================

``tests/run_check_cases.sh`` runs every script on its cases and fails when a
case does not end as expected. The bad inputs are kept in
``tests/cases/checks``. ``make_scan_cases.py`` and ``make_layout_cases.py``
wrote them, and the second also writes the good layouts into
``build/checks/cases`` at every run. ``make_spare_cases.py`` writes the spare
layouts there at every run, with 12 groups on a 108 x 72 um die built from
the group table of ``flow/spares/insert_spares.tcl``. The pending-list cases
read the pending lists and check logs in ``tests/cases/checks/pending``,
``logs`` and ``logs_crash``. The cases are listed in the following
table with the verdict that was seen.

=========================  =========================================  ========  ===========================================================
Case                       Input                                      Expected  Verdict seen
=========================  =========================================  ========  ===========================================================
``slvt_bad``               ``slvt_bad.v``, 2 of 4 cells SLVT          fail (1)  FAIL 50.00% SLVT (2 of 4 logic cells), limit 35%
``slvt_good``              ``slvt_good.v``                            pass      PASS 25.00% SLVT
``slvt_missing``           no file                                    fail (2)  FAIL cannot read the netlist
``cell_count_small``       ``reserved_m7_good.def``, 1 cell           fail (1)  FAIL 1 placed cells, 0.000 of the required 48000
``cell_count_required``    generated DEF, 48,000 cells                pass      PASS 1.000 of the required 48000
``cell_count_release``     generated DEF, 63,919 cells                fail (1)  FAIL 1.332 of the required 48000, outside 0.75 to 1.25
``listed_all_pass``        two checks passed, empty pending list      pass      PASS 2 passed
``listed_miss``            ``check-cell-count`` missed, row listed    open      OPEN listed misses check-cell-count
``listed_unlisted``        ``check-cell-count`` missed, no row        fail (1)  FAIL check-cell-count
``listed_cannot_run``      exit 2, row listed                         fail (1)  FAIL check-cell-count
``listed_crash``           exit 1 after a traceback, row listed       fail (1)  FAIL check-cell-count
``listed_stale``           ``check-cell-count`` passed, row listed    fail (1)  FAIL check-cell-count
``listed_no_reason``       pending row without a reason               fail (1)  FAIL has a key and no reason
``listed_no_file``         no pending list                            fail (1)  FAIL no pending list
``listed_bad_result``      result without its exit status             fail (1)  FAIL cannot read the result
``utilization_low``        small DEF at 0.04%                         fail (1)  FAIL start 0.04% (target 52 +- 1)
``utilization_die``        die 108 x 72 um against 19.2 x 12.8 um     fail (1)  FAIL 4 problems (die and core differ from the settings)
``utilization_good``       generated DEF at 52.00%                    pass      PASS start 52.00%
``reserved_odb_bad``       ``reserved_m7_bad.def``                    fail (1)  FAIL 4 M7 shapes on reserved tracks (strap, wire, via, pin)
``reserved_odb_good``      ``reserved_m7_good.def``                   pass      PASS 0 of 8 M7 shapes on the 100 reserved tracks
``reserved_odb_unrouted``  generated DEF without routing              fail (2)  FAIL no detailed routing
``reserved_gds_bad``       ``gds_bad.gds``                            fail (1)  FAIL 3 M7 overlaps (shape, pin and subcell shape)
``reserved_gds_good``      generated GDS, shapes touching the bands   pass      PASS no M7 shape within 0.048 um
``upper_layers_bad``       ``gds_bad.gds``                            fail (1)  FAIL 3 shapes on V7, M8, M9
``upper_layers_good``      generated GDS                              pass      PASS no shape on V7, M8, V8, M9, V9
``scan_broken``            ``scan_broken.v``, chain 4 tied low        fail (1)  FAIL chain 4 of 8 does not shift its length
``scan_good``              ``scan_good.v`` (gated clock, inverter)    pass      PASS 8 chains, 46 flops
``scan_report_cut``        chain report cut after chain 4             fail (2)  FAIL no line for chain 5, 6, 7
``reset_x_bad``            ``reset_x_bad.sv``, ``cpl_valid`` unreset  fail (1)  FAIL 600 unknown control-output samples (cpl_valid)
``spare_good``             generated DEF, 12 groups                   pass      PASS 252 spare cells (3.82% of 6601), worst reach 17.80 um
``spare_dropped``          group g0_0 left out                        fail (1)  FAIL reach, worst 37.83 um
``spare_slvt``             XOR2 of g2_1 swapped to SLVT               fail (1)  FAIL flavour
``spare_mixed``            BUF and flop left out of g3_2              fail (1)  FAIL mix
``spare_wired``            output loaded, input on another group's    fail (1)  FAIL ties, loads
                           tie
``spare_placed``           spares PLACED, not fixed                   fail (1)  FAIL status
``spare_crowded``          26,401 logic cells for 252 spares          fail (1)  FAIL count, 252 fewer than 265
``spare_missing``          no file                                    fail (2)  FAIL missing database
=========================  =========================================  ========  ===========================================================

5. Runs on design data
======================

The scripts were run on the design data that existed when they were written.
The results are given in the following table. The final views (``6_final.v``,
``6_final.odb`` and ``6_final.gds``) and the real chain report did not exist
yet, so no final verdict is recorded here.

==========================  ============================================  ==========================================================
Script                      Input                                         Result
==========================  ============================================  ==========================================================
``reset_x.py``              ``rtl/*.sv``, ``sim/macros/*.sv``             PASS, 600 core and 73 ring cycles, readies high at the end
``slvt_share.py``           two synthesized stand-in netlists             PASS, 32.27% of 35,056 and 0.00% of 56,738 cells
``cell_count.py``           placed stand-in database                      PASS, 57,172 cells, 1.191 of the required count
``utilization.py``          ``flow/floorplan.mk``, placed stand-in        FAIL, start 56.64% (die 206.400 x 138.288 um, 1.4925:1)
``reserved_tracks_odb.py``  placed stand-in, ``--before-routing``         PASS, 0 of 13,824 M7 grid and pin shapes
``scan_shift.py``           synthesized stand-in netlist, models only     compiled with the script's models, 2,000 cycles in 6 s
``reserved_tracks_gds.py``  not run on design data                        no GDS of the block exists
``upper_layers_gds.py``     not run on design data                        no GDS of the block exists
``spare_grid.py``           run 05's global placement with the spares,    PASS, 40 groups, 840 spare cells (1.35% of 62,040),
                            legalized, fixed and clock tree built         worst reach 19.85 um
``spare_grid.py``           run 05's ECO ``6_final.odb``                  FAIL (2), no spare cell, as expected for release 1.0
==========================  ============================================  ==========================================================

The stand-in databases carry a netlist of other cells than the final block,
so their utilization says nothing about the settings. The scan check has not
shifted a real chain, because no stitched netlist exists yet.
