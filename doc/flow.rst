=================================
Lira-OCT Implementation Flow
=================================

1. Design
=========

Lira-OCT is implemented as one flat block, ``lira_oct``, with ORFS on a
seven-metal ASAP7 stack (M1 to M7). The technology is derived at build time
from the installed ASAP7 platform, synthesis keeps the RTL hierarchy, every
flip-flop outside the synchronizers is replaced by a scan flip-flop before the
floorplan, and the chains are stitched by location after global placement.
The flow runs at the functional periods with ``scan_en`` and ``test_mode``
left free, so that shift paths also get hold repair. Sign-off then holds both
test controls by case analysis in its ``func`` and ``shift`` modes.

The stages are listed in the following table. Each stage saves its database
under ``build/lira_oct/orfs/results/asap7/lira_oct/base``.

=============  ============================  ==============================================
Stage          Database                      Work
=============  ============================  ==============================================
platform       ``build/platform/asap7_7m``   seven-metal copy of the ASAP7 platform
synth          ``1_synth.odb``               Yosys with hierarchy kept, WC corner
floorplan      ``2_floorplan.odb``           scan swap, outline, pins, macros, taps, grid
place-gp       ``3_3_place_gp.odb``          global placement, chain stitching, checks
place          ``3_place.odb``               repair, legalization, checks
cts            ``4_cts.odb``                 tree, macro clocks, re-read SDC, repair
route          ``5_route.odb``               global and detailed routing
final          ``6_final.odb``, GDS          fill, final report with timing per corner, GDS
eco            ``eco/6_final.odb``, GDS      ECO on the routed database, final report, GDS
=============  ============================  ==============================================

2. Technology
=============

``scripts/make_platform.py`` copies ``$FLOW_HOME/platforms/asap7`` to
``build/platform/asap7_7m`` and edits four files of the copy. ORFS is pointed
at the copy with ``PLATFORM_DIR`` and keeps ``PLATFORM = asap7``. The edits are
listed in the following table.

==================================  ================================================================
File                                Change
==================================  ================================================================
``lef/asap7_tech_1x_201209.lef``    layers V7, M8, V8, M9, V9 and Pad removed, with the vias and
                                    via rules that use them (VIA78, VIA89, VIA9Pad, M8_M7, M9_M8,
                                    Pad_M9)
``openRoad/make_tracks.tcl``        tracks of M8, M9 and Pad removed
``setRC.tcl``                       via RC of V7 and V8 removed
``rcx_patterns.rules``              tables of levels 8 to 10 removed, and the tables that couple
                                    M1 to M7 with them; M7 keeps only its tables over lower
                                    levels; ``LayerCount 7``
==================================  ================================================================

V9 and Pad sit above M9 and connect to nothing else, so they are removed with
it. Everything else, the KLayout technology and DRC deck included, is an exact
copy, so the kit's decks still apply. The script fails when a layer, track or
RC entry that it expects is missing, when a removed name is still referenced
in a file the flow reads, or when OpenROAD reads a routing stack other than M1
to M7 from the derived LEF.

The flow's own extraction reads the kit's rule file rather than the cut
copy, because sign-off extracts with it (section 3.6).

The copy is rebuilt only when the SHA-256 of the script and of every kit file
differs from the one stored in ``build/platform/asap7_7m/.kit_sha256``.

3. Settings by stage
====================

3.1 Synthesis
-------------

The synthesis settings are listed in the following table.

===========================  ======================  =======================================================
Setting                      Value                   Reason
===========================  ======================  =======================================================
``SYNTH_HDL_FRONTEND``       slang                   SystemVerilog RTL (packages, enums, generate blocks)
``SYNTH_HIERARCHICAL``       1                       cells keep their unit's name for the floorplan scripts
``SYNTH_MINIMUM_KEEP_SIZE``  0                       small units such as the synchronizers stay modules
``CORNER``                   WC                      the platform default maps at the fast corner
``ASAP7_USE_VT``             LVT RVT SLVT            flops and clock buffers take LVT, the first named
``ADDER_MAP_FILE``           empty                   the stock FA/HA map is too slow at 800 MHz
``SYNTH_ARGS``               ``-noabc``              the ORFS ABC pass maps once, for delay
``ABC_CLOCK_PERIOD_IN_PS``   1250                    the period is in the shared Tcl file, not the SDC
``DONT_USE_CELLS``           platform list, DFFHQx4  DFFHQx4 and DFFLQx4 have Q and no scan twin
===========================  ======================  =======================================================

The platform assigns ``DONT_USE_CELLS`` with ``=``, so the project's Makefile
passes it on make's command line.

3.2 Floorplan and scan swap
---------------------------

``flow/floorplan.mk`` sets the outline, pins, macro placement, taps and grid.
Before the floorplan's timing repair, ``flow/scan/swap_flops.tcl``
(``PRE_FLOORPLAN_TCL``) rebuilds every DFFHQN and DFFLQN as SDFH or SDFL of the
same drive and Vt, because odb cannot swap masters with different pins. QN
stays QN, so the logic is unchanged. SE is tied to ``scan_en`` and SI to the
flop's own D net until stitching. Flops inside ``lira_sync`` and
``lira_reset_sync`` instances stay plain; they are found by the module names
that hierarchical synthesis gives (``lira_sync$lira_oct.<path>``). The hook
fails on a flop without a scan twin (asynchronous set or reset, Q output).

3.3 Placement and stitching
---------------------------

``flow/hooks/post_global_place.tcl`` stitches the chains and then checks the
design. Chains 0 to 6 hold the ``clk_core`` scan flops, split into seven
vertical stripes of equal count, and chain 7 holds the ``clk_ring`` ones. Each
chain runs down the west half of its stripe and back up the east half, so both
ends lie near the scan pins on the north edge. Every link goes from QN to SI
and therefore inverts, and the order of every chain is written to
``scan_chains.txt`` in the reports folder for the shift testbench. The tie cell
that held ``scan_out`` low in the RTL is removed. The flow buffers its ports
before the chains exist, so each of the 16 scan ports then gets a BUFx2 of its
own beside its pin.

The placement-time order is also kept as ``scan_chains_placed.txt``. After the
tree is built, ``flow/scan/restitch_chains.tcl`` regroups each chain from it by
clock leaf net. A chain keeps its flops and its two ends, the flops of one
leaf net follow one another, and the groups keep the U order by their mean
place in it. A link between two leaf nets sees the skew between the branches,
across clock gates too, and needs hold buffers in shift. On run 05's tree the
leaf changes along the chains fell from 6,172 to 971 for 1.4% more scan wire.
Within each run of eight groups along a chain, the groups are put in
falling order of their clock arrival at FF, so that a link inside a run goes
from a later to an earlier branch and needs no hold buffer. The runs keep
the U order, so the chain still crosses the die as placed. The hold buffers
on scan links after CTS were 497 without the ordering (run 36), 445 with
runs of four (run 37) and 319 with runs of eight (run 39), and run 42's
chains were 4.8% longer, flop to flop, than the placement-time order.
Repair buffers left without a load are removed.

3.4 Clock tree
--------------

``LAYER_PARASITICS_FILE`` estimates clock wires on M5 in every stage.
``flow/hooks/pre_cts.tcl`` disconnects the 30 macro clock pins so that the tree
builder does not put the SRAMs on a separate macro tree. The tree builder
runs with its stock options; macro clustering of 8 gates within 40 um and
``-balance_levels`` (run 33) raised the hold buffers between clock gates
from 725 to 1,054, and ``-delay_buffer_derate 0.5`` (run 35) left the tree
unchanged.

``flow/hooks/post_cts.tcl`` first shortens the string of BUFx24 delay buffers
that the tree builder puts between the ``clk_core`` port and the root of the
register tree (``clkbuf_regs_0_clk_core``) to balance the ungated registers
against the gated ones. Its estimate of the gated latency is high, and after
the tree the ungated registers arrived 24 ps after the gated ones at FF
(run 42, the hook's own reading). Delay buffers are taken out, the last one
first, while the ungated mean arrival stays more than 5 ps after the gated
mean; two of four went in runs 36 and 42, which left the ungated mean 1 ps
before the gated one.

Each macro then gets a clock buffer beside its clock pins. The buffer is fed
from the nearest net of the ungated tree, the gate tree included, whose
early arrival plus the buffer's own delay leads the mean clock arrival of the
registers that launch into the macro's inputs by 30 to 50 ps at FF. The
delay through the buffer and its new wire is measured after each move and a
macro that lands late moves again, three rounds at most. An SRAM input needs
50 ps of hold at every corner, and beside a leaf the SRAM clock arrived up to
70 ps after those registers, which cost 2,053 hold buffers in release 1.1.
The earlier clock takes the same time from setup into the SRAM inputs, which
kept at least 169 ps at SS (run 36), and gives it to the paths out of the SRAMs.
The hook then gives the
registers that sink clustering left more than 20 um from their leaf buffer
a BUFx4 of their own at their centroid (run 11 had two such registers 30 um
away on M2 and M3, with 66 ps of clock slew at TT against the 60 ps that
sign-off allows), regroups the scan chains, sets ``::clock_tree_built``, reads the flow SDC again
(``LIRA_FLOW_SDC``, because ORFS clears ``SDC_FILE`` after synthesis), and
repairs setup with ``SETUP_SLACK_MARGIN`` of 20 ps and hold with
``HOLD_SLACK_MARGIN`` of 10 ps. ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%
apply to every repair_design. The views before routing read the worst hold
paths 19 to 22 ps better than sign-off (Correlation 1.0, section 3.3), so a
larger hold margin buys buffers on many paths without making the worst one
safe. Run 08 added 7,091 hold buffers at 20 ps and run 09 3,114 at 10 ps. The
ECO closes hold on the extracted view. Registers on port paths, as func times them with the test controls
held, keep their leaf: in run 12 the extra buffer put them up to 80 ps after
the mean arrival that the port budgets count from, and sign-off allows
62.5 ps. Run 13 added 40 buffers for 99 registers.
``SKIP_CTS_REPAIR_TIMING`` = 1 keeps the stock repair from running
before the port budgets follow the tree. Last, the hook records the Steiner
length of every clock net, as the placement estimate sees it, in the database
(section 3.5).

3.5 Routing
-----------

Signals route on M2 to M6 and clocks on M4 to M6. M7 holds the power grid
and the reserved tracks of the host buses, so the abstract's M7 obstructions
stay those of release 1.0.

``SKIP_INCREMENTAL_REPAIR`` = 1 stops the stock repair after global routing,
and ``flow/hooks/post_global_route.tcl`` runs it in the stock order after a
check of the clock routes (``flow/hooks/clock_routes.tcl``). The check
compares each clock net's global-route length with the Steiner length that
CTS recorded, which is the net's estimated wire capacitance over the clock
wire's capacitance per um, and stops the stage when a net is routed more
than 2.0 times and more than 60 um over its estimate. In run 16 a mid-level
net of a gated tree was routed 182 um for a 64 um pin box, and hold at global
routing fell to -136.5 ps. On release 1.2's tree the largest ratio of a net
more than 60 um over was 1.58, and the largest excess of a net above 2.0
times was 41.4 um. The check writes the worst 20 ratios to
``clock_routes.rpt`` in the reports folder. ``make check-clock-routes-bad``
moves one leaf buffer of a copy of ``4_cts.odb`` by 100 um, routes it and must
see the check fail on that net.

A route within those bounds can still take far longer to drive than CTS
estimated. Around pipe 0's window SRAMs the global router joined branch
nets of the window's w_clk and y_clk trees, 130 to 160 um long, in serial
runs, and one net's wire delay at FF went from 34 ps on the estimate to
83 ps; the window's registers came 34 ps later than after CTS, against
17 ps for the rest of the die, and about 250 of the 610 hold buffers that
global routing added sat between the window's trees (run 42). At the end of
CTS, ``flow/hooks/clock_split.tcl`` records on each clock net between tree
cells the estimated wire delay to each load at FF. After the clock-route
check, a net whose routed wire delay runs more than 15 ps over its record to
any load, with some loads within it, has the loads more than 10 ps over
moved onto a new BUFx16f at their centroid (``insert_buffer``), and the
incremental global route joins the new nets before the repair. On run 42's
CTS database it split 7 nets, five of pipe 0's window and two of pipe 1's;
the worst routed wire delay of a split net fell to 13.8 ps, the gated
registers' spread at FF after global routing from 105.5 to 80.9 ps, and the
hold buffers at global route from 2,082 to 1,831 (run 50).

The stage sets the platform's ``DONT_USE_CELLS`` again, which bars the HB
hold buffers, so the hook releases them before its timing repair as the
clock-tree stage does. Barred, the repair of run 40 used 1,202 BUFx2 for 709
endpoints, and on the same CTS database with the HB cells released it used
756 HB4xp67 and left hold at -5.4 ps against -7.8 ps (run 41). Global
routing of run 42 used 30.1% of the resources on M2 to M6 with no overflow.

3.6 Final report
----------------

``flow/hooks/post_final_report.tcl`` reads the extracted SPEF once for each
corner, reads the flow SDC again with the built tree, and reports setup,
hold, slew and capacitance per corner. The stock report reads the SPEF once
and skips its timing with ``SKIP_REPORT_METRICS``. The extraction uses the
kit's own rule file (``RCX_RULES`` on make's command line). The seven-level
copy of the platform gave 6.4% more net capacitance than sign-off's
extraction and read setup 8 to 31 ps worse (Correlation 1.0, section 3.1).

3.7 ECO
-------

``flow/eco/eco_fix.tcl`` works on the routed database with the SPEF of the
final report, which is extracted with the kit's own rule file as sign-off's
extraction is. It reads the SPEF before the sign-off constraints of func, so
that the port budgets take their reference pins from routed latencies. The
session defines the fast corner first, because a fast corner defined second
loses the FF arcs that the SS Liberty lacks, which read hold up to 2.9 ps
better than sign-off on run 11. With both, its worst figures agree with
sign-off's within 0.1 ps on sign-off's 100 worst paths (Correlation 1.0 and
1.1). It buffers any scan port that meets a flop directly, and then works in
the order below.

1. The clock cells of registers on port paths that arrive more than 50 ps
   before or after the mean arrival at their clock's registers move to a
   slower or faster flavour, from the register up to the clock gate of its
   branch, so that the port budgets, which count from that mean, hold within
   the 5% of the period that sign-off allows. Run 11 had the gated
   ``skid_clk`` branch of the operation merge 65.8 ps early at SS.
2. Drivers of nets over the slew limit, and the cells of every path with less
   than 20 ps of setup, move to the SLVT flavour of their own cell. A cell with
   less than 10 ps of hold at its output, a clock-tree cell and a spare cell
   keep their flavour. A flavour swap keeps the footprint and every pin, so no
   wire moves.
3. A net whose slew the driver swap leaves over the limit is split: the half
   of its loads farther from the driver (by Manhattan distance) moves to a
   new BUFx10 at their centre. On run 13's database the one such net, 72
   loads over 140 um of wire, most of it on M2 and M3, read 1.45 to 1.53
   times its global-route slew once extracted, so no driver size mends it.
   What is left over the limits goes to ``repair_design`` (10% margin) and
   ``repair_timing -setup`` (5 ps). ``repair_design`` sees no estimated
   parasitics in this session (EST-0027) and did nothing on runs 13 and 14.
4. The cells of every path with less than 8 ps of hold, the launching flop
   included, move to the RVT flavour of their own cell where their output
   keeps at least 40 ps of setup. This moves no wire either. Each cell is
   judged alone, so several swaps on one path can take it under the setup
   target (run 40, +21.0 to +12.9 ps), and the setup swaps of step 2 then
   run again.
5. Hold still below 8 ps goes to ``repair_timing -hold`` with a margin of
   8 ps and no setup given up.
6. Every SLVT cell off the clock tree whose output keeps more than 60 ps of
   setup moves back to LVT, and the cells of the paths that then fall under
   the setup target go back to SLVT, three rounds at most. Drivers of nets
   that this takes over the slew limit go back to SLVT as well. The flow's
   repairs and steps 2 and 3 had left 11,065 SLVT cells on run 42's base,
   against release 1.2's 10,089, and the step left 1,289 (run 42). On the
   release base it moved 9,763 cells to LVT and 187 of them back, and
   1,168 SLVT cells remain (runs 52 and 53).

Every flavour swap is made with the incremental global route closed. Made
with it open, closing it dropped the wires of every net on a swapped cell,
which the router then rebuilt: on a copy of run 23's base 415 nets of
swapped cells changed for one added buffer. The route is opened only around
the port buffers, the net split, ``repair_design``, ``repair_timing`` and
the hold repair up to the reroute. The session writes the changed nets
(``eco_changed_nets.txt``, the DRT-1231 retries included), the nets of the
cells beside new or moved cells (``eco_neighbour_nets.txt``) and the swapped
cells (``eco_swapped_cells.txt``). ``make report-eco-wires``
(``scripts/eco_wire_changes.tcl``) then compares every net's wire before and
after the ECO and classes each changed one as changed, neighbour, swapped,
clock or other. On that copy, 1,032 nets outside the lists changed with the
swaps made under the open route and 505 without. 487 of the 505 also change
when the routed database goes through the detailed router with no edit at
all: the router finds 631 spacing violations on M1 and M2, each beside a
clock net, and from its fourth pass reroutes those clock nets and their
neighbours. Those are the clock nets with CTS's non-default rules, and since
``eaffe56`` the session takes the rule off every net outside its reroute
list for the route and puts it back after it (``flow/eco/route_rules.tcl``,
section 7.5). The ECO of the release builds adds no cell and keeps every
wire, so this part of the session has not run on a release base since.
make signoff records the count's verdict, and ``make
report-eco-wires-bad`` moves one net outside the lists by one track and must
see the count fail. The setup and hold swaps share one path walk, and the
ECO and ``flow/hooks/post_cts.tcl`` share one search for port registers
(``flow/hooks/port_registers.tcl``).

New and resized cells are legalized with every other cell locked, the changed
nets and the nets of the cells beside them lose their wires, and an
incremental detailed route follows. Clock nets keep their wires. When the
router stops at a pin without an access point (DRT-1231), every net that the
attempt names is rerouted, three times at most. The session fails when the
route does not finish or leaves a violation. ``make eco`` then runs a second
session that makes only the flavour swaps of steps 1, 2 and 4, so the routed
wires are kept. An ECO that changes no cell keeps
the routed wires. On run 17 the split's two nets and the cell beside the new
buffer were routed in one attempt, and the router's passes over the whole die
took 12 minutes at 10 threads (3,940 violations after the first pass, none
after the seventh). Its database goes through the flow's final report and GDS
merge as the variant ``eco``, which sign-off and the own checks read. Shift is
not judged separately, because its hold paths are those of func, and a second
``read_sdc`` in one session adds to the first.

4. Constraints
==============

All constraint files are in ps and fF. ``constraints/lira_oct.common.tcl``
holds the clocks, loads, derates, port budgets and exceptions, arranged by
clock and interface. ``lira_oct.func.sdc`` and ``lira_oct.shift.sdc`` are the
sign-off modes, and ``lira_oct.flow.sdc`` is the flow's. The modes differ as
listed in the following table.

===================  ================  ================  ==========================
Item                 func              shift             flow
===================  ================  ================  ==========================
``clk_core``         1250              10000             1250
``clk_ring``         10000             10000             10000
``scan_en``          case 0            case 1            free, zero budget
``test_mode``        case 0            case 1            free, zero budget
scan ports           false path out    4000 budget       40% of the period
resets               bound 1250        4000 budget       bound 1250, bypass 6000
===================  ================  ================  ==========================

Port budgets are taken from the mean clock arrival at the registers through
``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. Once ``::clock_tree_built`` is
set, they gain a reference pin and the clocks become propagated. Every port
has a BUFx2_ASAP7_75t_R driver and a 10 fF load. Cells and nets are derated by
5% early and late, and the four SRAM masters by 10% because they have a
typical view only.

The ring node's core port (``u_ring_node/u_core_port``) is the only place where
the two clock domains meet. Paths between its ``clk_core`` registers and the
``clk_ring`` registers are bounded to 1250 ps with ``-ignore_clock_latency``
and have no hold check. Any other path between the domains stays a timed
cross-clock path, so an unintended crossing shows up as a violation. The reset
pins are bounded to the first stage of their synchronizers.

Every port, cell or pin pattern in the constraints must match; the read stops
with an error otherwise.

Note that in ``shift`` the clock gates have SE held at 1, which OpenSTA treats
as passing no edge, so a local ``check_setup`` in that mode lists the gated
registers as unclocked. Sign-off times them.

5. Flow checks
==============

The flow stops with an error when a check in the following table fails.

=======================  ==================================  =====================================
Check                    Stage                               Condition
=======================  ==================================  =====================================
SDC patterns             every read of the SDC               each pattern matches an object
check_setup              global place, detail place, CTS     no warning of any kind
macros                   global place, detail place          19 macros, fixed, inside the core,
                                                             no overlap
supplies                 global place, detail place, CTS     every supply pin on a net of its kind
                                                             after ``global_connect``
check_placement          detail place, CTS                   no violation
macro clock pins         CTS                                 exactly 30 found and reconnected
clock routes             global route, before repair         no clock net routed over 2.0 times
                                                             and 60 um over its CTS estimate; an
                                                             estimate for every clock net
=======================  ==================================  =====================================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets: utilization of 45 to 62% of the core with macros, macro
keep-outs of 1.08 x 0.54 um and orientations without rotation, pin edges and
layers, no M7 shape within a wire width and spacing of a reserved track
(x = 0.016 + 0.192 j um from the die origin), routing layers M1 to M7 in the
database and signal routing on M2 to M6 in ``flow/config.mk``, every flop
outside a synchronizer and the spare groups a scan flop on ``scan_en``, and
eight stitched chains once stitching has run. It
prints ``CHECK_FLOORPLAN PASS`` or ``CHECK_FLOORPLAN FAIL`` and exits non-zero
on a miss. It runs on the legalized placement, because globally placed cells
still sit in the macro keep-outs. ``tests/cases/check_floorplan_moved_pin.tcl``
moves one pin to the wrong edge and must make it fail.

6. Running
==========

The targets of the project's Makefile are listed in the following table. Each
flow stage reruns only when the SHA-256 of its inputs, its command or the
previous stage's stamp has changed. Stamps are kept in ``build/lira_oct/stamps``.
Paths inside the project enter the hash relative to the project's root, in
the list of inputs and in the command, so a checkout at another path that
shares the build folder finds every stage up to date.

============================  ===========================================================
Target                        Work
============================  ===========================================================
``platform``                  derives the seven-metal platform
``synth`` to                  run the flow up to that stage
``final``
``place-gp``                  the flow through global placement
``eco``                       the routed-database ECO and its final report and GDS
``views``                     GDS, LEF abstract, Liberty for SS, TT and FF (one session
                              each), netlist, chain table, SPEF and SDC into
                              ``build/views`` (Lira-OCT Integration Notes, section 2)
``integration-check``         two abstracts on the NIC's grid with buses on the
                              reserved tracks, and its two failing placements
``ci``                        the test command: bench, coverage and mutants, the check
                              scripts' failing cases, then ``ci-flow``, ``early`` and
                              ``ci-integration``
``ci-flow``                   the flow through legalized placement, then the floorplan
                              check on the good and the moved-pin database
``check-floorplan``           the floorplan check on ``3_place.odb``
``check-clock-routes``        the clock-route check on ``5_1_grt.odb`` (section 3.5)
``check-clock-routes-bad``    the same check on a copy with one leaf buffer moved,
                              which must fail
``early``                     ``signoff run --early`` on the placed database
``bench``                     ``signoff run --only lock,design,bench``
``model``                     the Murphi models in ``model/murphi``
``report-hold-buffers``       hold-buffer classes at FF of the final database, or of
                              ``HOLD_ODB`` (a CTS or global-route database) on the
                              flow's estimate
``metal-synth``               the flow's synthesis of changed RTL, apart from the base
``metal-eco``                 a metal-only change, ``METAL_PATCH=FILE``, on the base
                              (section 7.5)
``metal-eco-bad``             a patch that resizes a base cell, which must be refused
``report-metal-paths``        worst setup, hold and slew through a change's new nets
``fence-proofs``              the proofs of two fence-unit mutants and their control
                              mutant, outside CI
``signoff``                   the base and its ECO from an empty build folder, the
                              views, the floorplan check, the own checks, the failing
                              cases, ``early`` and ``ci-integration``, and
                              ``signoff run signoff/lira_oct.toml``
============================  ===========================================================

``NUM_CORES`` defaults to 10 and can be set on the command line, as can
``BUILD`` for another build folder, for example
``make BUILD=build/trial NUM_CORES=6 place``.

7. Spare cells and metal-only changes
=====================================

7.1 Grid
--------

Spare cells are placed in the base layers so that a late functional fix can
be made on the metal layers alone. ``flow/spares/insert_spares.tcl`` adds them
in ``flow/hooks/post_global_place.tcl`` after the chains are stitched, and
``flow/spares/fix_spares.tcl`` fixes them at the end of
``flow/hooks/post_detail_place.tcl``, once detailed placement has legalized
them. Later stages, the ECO and fill therefore leave them where they are.

The groups sit on a grid of 8 columns and 5 rows over the core
(217.674 x 144.990 um), which gives a pitch of 27.21 x 29.00 um. The farthest
point of a grid cell is 19.9 um from its centre, so every standard cell lies
within the specification's 25 um of a group centroid with 5 um left for
points that must move off a macro. A group fills four rows about its grid
point. When one of those rows is missing (a macro with its row halo) or a
placement blockage lies under the group, the group moves to the nearest free
origin within 25 um. A point with no free origin is skipped with a message.
The script stops the flow when a standard cell ends up more than 25 um from
every group centroid, or when fewer than 700 spare cells result, and writes
each group's origin, centroid and shift to ``spare_cells.txt`` in the
reports folder.

The block has fewer than 67,500 placed cells, so the specification's 1% comes
to at most 675 spare cells. The grid gives 40 groups of 26 spare cells, that
is 1,040 spare cells and 80 tie cells.

7.2 Group contents
------------------

Each group holds the cells listed in the following table. Every cell is RVT.
The drive is the smallest that the flow's ``DONT_USE`` list allows, because
it bars every fractional drive (``x1p*``, ``xp*``). AND2 and OR2 therefore
come at x2. The RVT libraries have no MUX2, so a multiplexer is made from
AO22 and an inverter of the group, and XOR2 and XNOR2 are provided as well.

=============  ========================  =====  ==============
Cell suffix    Cell                      Count  Inputs tied to
=============  ========================  =====  ==============
``inv0/1``     INVx1_ASAP7_75t_R         2      low
``buf``        BUFx2_ASAP7_75t_R         1      low
``nand2a/b``   NAND2x1_ASAP7_75t_R       2      high
``nor2a/b/c``  NOR2x1_ASAP7_75t_R        3      low
``and2a/b``    AND2x2_ASAP7_75t_R        2      high
``or2a/b``     OR2x2_ASAP7_75t_R         2      low
``nand3``      NAND3x1_ASAP7_75t_R       1      high
``nor3``       NOR3x1_ASAP7_75t_R        1      low
``and3``       AND3x1_ASAP7_75t_R        1      high
``or3``        OR3x1_ASAP7_75t_R         1      low
``aoi21a/b``   AOI21x1_ASAP7_75t_R       2      low
``oai21a/b``   OAI21x1_ASAP7_75t_R       2      low
``aoi22``      AOI22x1_ASAP7_75t_R       1      low
``oai22``      OAI22x1_ASAP7_75t_R       1      low
``ao22``       AO22x1_ASAP7_75t_R        1      low
``xor2``       XOR2x1_ASAP7_75t_R        1      low
``xnor2``      XNOR2x1_ASAP7_75t_R       1      low
``dff``        DFFHQNx1_ASAP7_75t_R      1      D low, CLK on ``clk_core``
``tielo``      TIELOx1_ASAP7_75t_R       1      drives the low net
``tiehi``      TIEHIx1_ASAP7_75t_R       1      drives the high net
=============  ========================  =====  ==============

The mix follows the use of release 1.2's metal-only change, which took 37
cells from the four groups beside the core port and the error counters
(g6_3, g6_4, g7_3 and g7_4). The counters' reset and clear drivers were NOR2
functions, made from NOR2, NOR3, AOI21, OAI21, AOI22 and OAI22 cells with
inputs moved to a tie net, and once those ran out from AND2 and AND3 cells
on the active-low reset nets. The strobes and the command decode took OR2,
OR3 and AND2 cells. Each of the four groups gave up its only AND2 and OR2,
three of them their AOI and OAI cells, and 790 spare cells were left. Each
group therefore holds a third NOR2 and a second AND2, OR2, AOI21 and OAI21,
which adds 200 cells to the 840 of release 1.1. The groups are the same
everywhere, because a rebuilt base places the core port and the counters
anew.

A group's instances are named ``spare_g<column>_<row>_<suffix>`` and its tie
nets ``spare_g<column>_<row>_low`` and ``spare_g<column>_<row>_high``. Outputs
are left open. VDD and VSS are connected by the script. The NAND and AND
gates take the high net, so that both tie cells have loads.

7.3 Spare flop clock
--------------------

The spare flop's CLK is connected at global placement to the net that the
ungated ``clk_core`` registers use, which is the ``clk_core`` port's net. When
the port has a buffer, the script follows it to the net behind. The tree
builder then takes the spare flops as sinks of the register tree, so their
clock needs no change when a fix uses one.

The flop is a DFFHQNx1, which has no scan twin. It is added after the scan
swap and the stitching, so it has no SI or SE and stays outside the chains.
Its D is tied low and its QN drives nothing, so it has no effect on the scan
patterns.

Every spare cell except the flop, and both tie nets, are marked dont_touch in
the database, so repair_design and repair_timing neither resize nor rebuffer
them. The flop is left unmarked, because a dont_touch instance on a clock net
stops the tree builder (ODB-0370).

7.4 Spares in the flow
----------------------

The scripts were first tried on a copy of run 05's global placement
(``3_3_place_gp.odb``), followed by repair_design, repair_timing,
detailed placement, ``fix_spares.tcl`` and clock_tree_synthesis in one
OpenROAD session at the slow corner. The tree was built with BUFx4 and
without the project's CTS hooks, so the macro clock pins stayed on it. The
results are listed in the following table.

===================================  ===================================================
Item                                 Result
===================================  ===================================================
groups                               40 of 40 grid points, four of them moved off a macro
                                     (g3_0 and g3_4 by 16.2 um, g4_0 and g4_4 by 2.7 um)
cells                                23 a group, 920 in all, 840 without the tie cells
share                                1.40% of the 59,967 logic cells at global placement
worst distance to a centroid         22.03 um at global placement, 19.85 um legalized
check_placement after legalization   no violation, 920 cells FIRM
repair and clock tree                no spare cell resized, 880 cells and 80 tie nets
                                     still dont_touch
clock tree                           1,706 register sinks, all 40 spare flops on tree buffers
===================================  ===================================================

In the full flow of run 14, the 40 groups held 920 cells (840 spare cells,
1.27% of the 65,965 logic cells), every standard cell lay within 19.97 um of
a group centroid, and ``make check-spare-grid`` passed on its final
database, as did equivalence and gate-level simulation. In run 42 the 40
groups of 26 held 1,120 cells (1,040 spare cells, 1.63% of the 63,690 cells
that ``make check-spare-grid`` counts), and every standard cell lay within
19.94 um of a group centroid; in the release run 53, 1,040 spare cells were
1.64% of 63,436, with the same reach. The groups are drawn in
``runs/run52_units.png``.

7.5 Metal-only changes
----------------------

A late functional fix on this base is made on the metal layers with the spare
cells, as release 1.2's error-counter clear was made on release 1.1 (commit
``db076e5`` holds that change's derivation script and the digest of its
base). The fix is made in the RTL, model and bench as usual, and the layout
change is written as a patch file in Tcl that sets two lists:

=================  ==================================================================
List               Entry
=================  ==================================================================
``eco_gates``      ``{spare output_net {{pin net} ...} function label}`` for each spare
                   cell used; the output net is new or an existing one
``eco_rewires``    ``{instance pin old_net new_net}`` for each base pin moved
=================  ==================================================================

``make metal-netlist`` writes the base's cells, places and connections, from
which the patch is written. ``make metal-synth`` synthesizes the changed RTL
with the flow's own settings in a folder of its own, and ``make metal-eco
METAL_PATCH=FILE`` applies the patch to the base of ``make eco`` in one
OpenROAD session (``eco/metal_eco.tcl``). Neither rebuilds the base, since
the changed RTL would make every base stage rerun. The session lifts the
dont_touch mark of each used spare and tie net for the edit and sets it
again, stops when any cell was added, removed, moved or resized, removes the
wires of every changed net, closes the incremental global route and runs the
detailed router on M2 to M6. For the route, the non-default rule that CTS
gave 224 clock nets is taken off every net that the patch leaves alone and
put back after it (``flow/eco/route_rules.tcl``): with the rules on, a
router that reads the routed database finds Metal Spacing between those
nets and the rails on M1 and M2 and reroutes them, which stopped run 47.
The ECO's route does the same. Pins without an access point (DRT-1231) lose
their nets' wires and are routed again, three attempts at most. The stage
fails when the router leaves a violation. The result goes through the flow's
final report and GDS merge as the variant ``metal``.

``signoff run signoff/lira_oct_metal.toml`` signs the change off against
the changed RTL and ``make metal-synth``'s netlist. Its ``[frozen]`` table
takes the base as its start and keeps the base layers (cells, places and
fill), placement, clock tree, ports, pins, pin order and outline, and the
layers V6 and M7. M1 is not held, because the V1 vias to a used spare's pins
change it. ``make check-spare-grid`` with the patch as its list of used
spares checks that every other spare is still tied and unloaded, counts the
spares left and names each group that gave up its only cell of a kind.
``make report-metal-paths`` gives the worst setup, hold and slew through the
new nets, one session for each mode and corner, on sign-off's extraction.
``make metal-eco-bad`` gives the session a patch that resizes one base cell
and must see it refused before any wire is touched.

``tests/cases/metal_eco`` holds a one-gate change for trying the stage: an
RTL patch that ANDs ``ack_in_ready`` with ``ack_in_valid`` at the port, and a
script that writes its patch for a given base. On a copy of run 42's build
(run 47) the session connected the spare AND2 and moved the port buffer's
pin, but the detailed router stopped at 1,023 violations, nearly all Metal
Spacing between clock nets and VDD on M1 and M2, so the stage failed. With
the rules taken off for the route (run 51, same copy, four threads), the
router's first attempt met one pin without access, and the second ended
clean after three passes (37, 7 and 0 violations). Four nets changed wires
and one net is new; no clock net changed (``scripts/eco_wire_changes.tcl``
against the base). ``signoff run signoff/lira_oct_metal.toml`` passed 21
checks, among them ``frozen`` (9 of 9: base layers, placement, clock tree,
ports, pins, pin order, outline, V6, M7), ``equiv`` against the changed
RTL, ``rtl``, ``drc``, ``lvs`` and ``routing``. It failed ``bench`` and the
checks that run the bench's workload (``gatesim``, ``coverage``,
``mutants``, ``power``, ``ir``), because the locked bench expects
``ack_in_ready`` high after reset, and ``slack``, because the change makes
a combinational path from ``ack_in_valid`` to ``ack_in_ready`` that misses
the output budget by 337 ps at SS; ``rebuilt``, ``goals`` and ``record``
failed for want of views and figures in the copy. The case exercises the
stage; it is not a change that the bench accepts. On a copy of the release
base (run 55) the case routed clean on the second attempt as well, changed
the wires of 4 nets and no clock net, and passed sign-off's ``frozen``,
``equiv``, ``routing``, ``drc``, ``lvs`` and ``macros`` checks, the only
ones run.
