===============================
Lira-OCT Integration Notes
===============================

1. Design
=========

Lira-OCT (``lira_oct``) is a hard block of the NIC, placed twice. It is built
on the seven-metal ASAP7 stack (M1 to M7) and uses no shape above M7. Signal
pins are on M4 on the west and east edges and on M5 on the north and south
edges. Supply enters only at M7 feed landings, and every third M7 track over
the block is left to the NIC's host-to-port buses. The ports and their
function are defined in the Lira-OCT Interface Specification, section 2, and
the floorplan and grid in the Lira-OCT Floorplan and Power Grid.

The block is handed off as the views of section 2, made by ``make views``
from the release database, whose ECO results ``make views`` reads. The
tables of sections 3 and 4 are printed by
``scripts/views/integration_tables.py`` from a database and name it. A
figure that is taken from an earlier run is named as such.

2. Hand-off views
=================

2.1 Files
---------

``make views`` writes the files of the following table into ``build/views``,
from the ECO variant's results (``VIEWS_RESULTS``). ``SHA256SUMS`` beside them
lists their checksums.

=============================  ================================================================
File                           Content and source
=============================  ================================================================
``lira_oct.gds``               layout with cells and macros merged, the flow's ``6_final.gds``
``lira_oct.lef``               abstract, written from ``6_final.odb`` (section 2.2)
``lira_oct_ss.lib``            timing model at SS, mode func (section 2.3)
``lira_oct_tt.lib``            timing model at TT, mode func
``lira_oct_ff.lib``            timing model at FF, mode func
``lira_oct.func_model.sdc``    the func constraints that the timing models are made from
``lira_oct.v``                 netlist with scan, the flow's ``6_final.v``
``lira_oct_scan_chains.rst``   chain table traced in the database (section 6)
``lira_oct.spef``              parasitics, the flow's ``6_final.spef``, for every corner
``lira_oct.func.sdc``          sign-off constraints, mode func
``lira_oct.shift.sdc``         sign-off constraints, mode shift
``lira_oct.common.tcl``        clocks, budgets and exceptions that both modes source
``lira_oct_integration.rst``   the tables of sections 3 and 4 for the release database
``make_platform.py``           the script that derives the seven-metal technology
=============================  ================================================================

The abstract and the three timing models are also committed in ``views/``, as
``lira_oct.lef``, ``lira_oct_ss.lib``, ``lira_oct_tt.lib`` and
``lira_oct_ff.lib``. ``make views-commit`` copies them there from
``build/views`` after a run, once the abstract has passed the comparison of
section 2.4. ``make signoff`` builds the views after the ECO, and sign-off
then requires each committed file to equal the one just built (the Liberty
figures within 1% or 0.5 ps). The committed files of release 1.3 were made
from run 52's ECO database, and run 53 rebuilt them equal.
``views/release_1.0/lira_oct.lef`` holds the
release 1.0 abstract as the reference for section 2.4.

The kit has no layout for the four SRAM masters, so the GDS holds them as
empty cells named after the masters (``fakeram_256x64`` and the three
fakeregfiles), and their layout must be merged once it exists.

The technology is derived from the installed ASAP7 platform by
``python3 scripts/make_platform.py`` (``make platform``), which writes
``build/platform/asap7_7m``. ``--kit`` names another platform folder and
``--out`` another output, and the copy in ``build/views`` needs ``--out``,
because its default output counts from the script's own folder. The script is
described in the Lira-OCT Implementation Flow, section 2.

ASAP7 has one RC set, so one extraction serves every corner. The SPEF is read
at SS, TT and FF alike. The SDC files are those that sign-off reads. They take
times in ps and loads in fF, and ``lira_oct.common.tcl`` sources the sign-off
tool's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a session that
reads them needs that file too.

2.2 LEF abstract
----------------

``scripts/views/abstract_lef.py`` writes the abstract from the database, with
the pins as placed and no orientation other than R0 (no ``SYMMETRY``). Its
contents are listed in the following table.

=========  ================================================================================
Layer      Content
=========  ================================================================================
M1 to M3   obstruction over the whole block
M4, M5     obstruction over the whole block, with a notch of one spacing around each pin
M6         obstruction over the whole block
M7         the supply pins and the release 1.0 envelope as obstructions, nothing else
=========  ================================================================================

Each VDD and VSS landing is one port of its pin, made of the landing's 16 M7
stubs. The reserved-track blockages of the database are routing blockages of
the block's own router and are not written. OpenROAD's ``write_abstract_lef``
covers M7 with one obstruction over nearly the whole block, with or without
``-bloat_occupied_layers``, which would close the reserved tracks (run 03).

The M7 obstructions are a fixed envelope, the 534 M7 obstructions of the
release 1.0 abstract (made from the ECO database of run 05). Each is a signal
wire of 0.032 um width on a free track. The envelope is committed as
``views/m7_envelope.txt`` and is generated from the reference abstract by
``scripts/views/m7_envelope.py`` (``make views-envelope``). Release 1.1 routes
its signals on M2 to M6 only and keeps the M7 supply grid and landings, so it
has no M7 signal wire, and its abstract still obstructs the same M7 area as
release 1.0. The NIC can therefore take the new abstract without a change at
its top.

``abstract_lef.py`` reads the envelope (``--m7-envelope``) and the reserved
tracks (``--grid``). It stops without writing the abstract when an envelope
rectangle lies outside the die or within one spacing of a reserved wire, or
when an M7 shape of the block lies inside no envelope rectangle. Supply shapes
under a landing are the pins themselves and are not tested. The message names
the net or instance of the shape and the reserved track that it blocks.
``make views-envelope-bad`` adds an M7 wire on the reserved track at
x = 57.616 um to a copy of the database and requires the abstract to stop.

``scripts/views/check_lef.py`` reads the abstract and fails when an M7 pin or
obstruction comes within one M7 spacing (0.032 um) of a reserved wire, when a
pin of the west or east edge is not on M4 or one of the north or south edge
not on M5, when a pin lies on no edge or outside the outline, when a supply
pin has a shape off M7, or when the obstructions cover less than 99% of any of
M1 to M6. ``make views`` runs it on the abstract that it writes, and
``make views-check`` runs it alone. ``make views-check-bad`` runs it on the
cases in ``tests/cases/integration``. The abstract with one M7 obstruction
across the block and the one with its west pin on M5 must fail, and the small
good one must pass.

2.3 Timing models
-----------------

The Liberty files are made by ``write_timing_model`` in one OpenROAD session
a corner, because with several corners loaded every model takes the slow
clock-to-output. Each session reads the routed database, the standard cells
of its corner, the SRAM Liberty and the SPEF, and the func constraints with
``set_driving_cell`` left off the clock ports. With the driving cell on
``clk_core``, every arc of the TT model moved by 52 to 71 ps (run 03). The
SDC's 5% derates on cells and nets, and 10% on the macros, are in the models.

The 19 SRAM macros are timed by the fakeram and fakeregfile Liberty, which
have one typical view only. Every arc through a macro is therefore an
estimate, and at SS and FF it is the typical macro delay under the 10%
derate. Each model says so in its header.

The clock insertion delay that the models carry, from the clock pin to its
sinks (``min_clock_tree_path`` and ``max_clock_tree_path``, rise), is given in
the following table for release 1.3's views, made from run 52's ECO
database, with release 1.2's views (run 22) in parentheses.

======  ===============================  =============================
Corner  ``clk_core`` (ps)                ``clk_ring`` (ps)
======  ===============================  =============================
SS      182 to 373 (219 to 388)          128 to 150 (128 to 150)
TT      154 to 291 (173 to 305)          99 to 112 (98 to 111)
FF      138 to 245 (146 to 259)          82 to 91 (81 to 91)
======  ===============================  =============================

The ``clk_core`` minimum fell by 8 to 37 ps and the maximum by 14 to 15 ps.
Release 1.3 clocks the SRAMs ahead of their launching registers, shortens
the delay string in front of the register tree, and splits the clock nets of
the window trees that the global router made slow; which sinks set the
views' minimum was not traced. Against the views of run 42, which the first
build of release 1.3 committed, the ``clk_core`` maximum moved from 367 to
373 ps at SS, 299 to 291 ps at TT and 261 to 245 ps at FF. A top that
balances its clock to the views must use these figures for hold into the
block.

2.4 Comparison with release 1.0
--------------------------------

``scripts/views/compare_abstracts.py`` compares an abstract with the
reference and prints one PASS or FAIL line for each of the following items.

===============  ====================================================================
Item             Equal when
===============  ====================================================================
macro            the macro has the same name
outline          ``SIZE`` and ``ORIGIN`` are the same
pins             the same pins, each with the same ``DIRECTION``, ``USE`` and ports,
                 every port with the same rectangles on the same layers
M7 obstructions  the same set of rectangles
===============  ====================================================================

Obstructions on M1 to M6 are not compared, because the abstract derives them
from the pins. The script exits with 1 on a difference and with 2 when either
file is missing or has a line that it does not parse. ``make views-compare``
compares the abstract just built and the committed ``views/lira_oct.lef`` with
the reference. ``make views-compare-bad`` requires the reference to pass
against itself, and a copy with ``op_in_valid`` moved one M4 track
(0.048 um) north and a copy cut off after 3,000 lines to fail.

``abstract_lef.py`` with the envelope was run on the release 1.0 ECO
database. Its abstract has the outline, the 400 pins with their 602 ports and
the 534 M7 obstructions of the release 1.0 abstract. The two files differ only
in three comment lines of the header, which name the database path of the run
and describe the M7 obstructions as the envelope. The abstract of run 05's
placed database also passed the comparison.

3. Placement
============

3.1 Rule
--------

Each copy is placed in R0 with its lower left corner on the NIC's feed grid,
at x and y that are whole multiples of the feed pitch, 24.960 um. All
positions in these notes are measured from the block's lower left corner.
The NIC's feeds of each rail stand at the block's landing centres taken
modulo the feed pitch (section 3.3), repeated every 24.960 um in x and y.

A mirrored or rotated copy is not allowed, and neither is a copy half a feed
pitch off. Half a pitch puts each rail's landings on the other rail's feeds,
and a mirror puts the landings off the feeds (section 9). Because 24.960 um
is 130 reserved pitches of 0.192 um and 520 M4 tracks of 0.048 um, every copy
placed by the rule has its reserved tracks and pin tracks on the NIC's grids.

3.2 Outline
-----------

The outline and placement figures of the following table are read from the
placed database of run 05.

=========================  =========================================================
Item                       Value
=========================  =========================================================
Outline                    219.840 x 147.216 um, origin at the lower left corner
Feed pitch                 24.960 um in x and y
Outline in feed pitches    8.808 x 5.898
Least step between copies  9 pitches (224.640 um) east, 6 pitches (149.760 um) north
Reserved M7 tracks         1145, x = 0.016 + 0.192 j um, j = 0..1144
=========================  =========================================================

3.3 Feed landings
-----------------

The block has 102 VDD and 102 VSS landings, each of 16 M7 stubs that span
2.912 x 3.000 um. The centres of the stub groups, from the die origin, are
given row by row in the following table (the placed database of run 05).

==========  ===========================  ===========================
Row y (um)  VDD landings x (um)          VSS landings x (um)
==========  ===========================  ===========================
4.944       9.968 + 24.960 i, i = 0..8   22.448 + 24.960 i, i = 0..7
17.424      22.448 + 24.960 i, i = 0..7  9.968 + 24.960 i, i = 0..8
29.904      9.968 + 24.960 i, i = 0..8   22.448 + 24.960 i, i = 0..7
42.384      22.448 + 24.960 i, i = 0..7  9.968 + 24.960 i, i = 0..8
54.864      9.968 + 24.960 i, i = 0..8   22.448 + 24.960 i, i = 0..7
67.344      22.448 + 24.960 i, i = 0..7  9.968 + 24.960 i, i = 0..8
79.824      9.968 + 24.960 i, i = 0..8   22.448 + 24.960 i, i = 0..7
92.304      22.448 + 24.960 i, i = 0..7  9.968 + 24.960 i, i = 0..8
104.784     9.968 + 24.960 i, i = 0..8   22.448 + 24.960 i, i = 0..7
117.264     22.448 + 24.960 i, i = 0..7  9.968 + 24.960 i, i = 0..8
129.744     9.968 + 24.960 i, i = 0..8   22.448 + 24.960 i, i = 0..7
142.224     22.448 + 24.960 i, i = 0..7  9.968 + 24.960 i, i = 0..8
==========  ===========================  ===========================

Taken modulo the feed pitch, the landing centres fall on the points of the
following table. The NIC's feeds of each rail stand on these points in every
cell of 24.960 um.

====  =================================
Rail  Points modulo the feed pitch (um)
====  =================================
VDD   (9.968, 4.944), (22.448, 17.424)
VSS   (9.968, 17.424), (22.448, 4.944)
====  =================================

The stubs sit on the lower free track of each reserved pitch, so a stub group
is not centred on its landing. The stub shapes in the abstract are exact, and
the NIC's feed must meet them with shapes of the same rail only.

3.4 Reserved M7 tracks
----------------------

The reserved tracks stand at x = 0.016 + 0.192 j um over the whole height of
the block. The NIC may route wires of the minimum M7 width (0.032 um) along
them. The block keeps every M7 shape at least one spacing (0.032 um) from
such a wire, and its stubs and M7 wires run on the two free tracks between.
Over the block the NIC must place nothing on M1 to M6, and on M7 only its
bus wires on the reserved tracks and its feeds on the landings.
The abstract closes M1 to M6 but not the free tracks on which the block has no
shape, so a router that is not held to the reserved tracks can wander onto
them (section 9).

4. Pins
=======

The signal pins are listed by edge in the following table (the placed database
of run 05). Positions are pin centres from the die origin along the edge, from
the lowest bit to the highest, and every pin touches its edge. The pins
measure 0.024 x 0.240 um or 0.240 x 0.024 um.

=====  =====  ======================  ====  ====================  ==============
Edge   Layer  Port                    Pins  Centres (um)          Pitch (um)
=====  =====  ======================  ====  ====================  ==============
west   M4     ``op_out_ready``        1     y 42.108              --
west   M4     ``op_out_data[95:0]``   96    y 78.972 to 42.492    0.384
west   M4     ``op_out_valid``        1     y 79.356              --
west   M4     ``op_in_ready``         1     y 79.740              --
west   M4     ``op_in_data[64:0]``    65    y 104.700 to 80.124   0.384
west   M4     ``op_in_valid``         1     y 105.084             --
east   M4     ``ack_in_data[120:0]``  121   y 101.916 to 44.316   0.480
east   M4     ``ack_in_ready``        1     y 102.396             --
east   M4     ``ack_in_valid``        1     y 102.876             --
north  M5     ``scan_in[7:0]``        8     x 104.460 to 106.572  0.288 to 0.384
north  M5     ``rst_core_n``          1     x 106.956             --
north  M5     ``scan_en``             1     x 107.244             --
north  M5     ``test_mode``           1     x 107.532             --
north  M5     ``clk_core``            1     x 109.932             --
north  M5     ``scan_out[7:0]``       8     x 112.764 to 115.020  0.288 to 0.432
north  M5     ``clk_ring``            1     x 176.844             --
north  M5     ``rst_ring_n``          1     x 177.132             --
north  M5     ``ring_node_id[3:0]``   4     x 177.420 to 178.380  0.288 to 0.384
north  M5     ``ring_in_frame``       1     x 178.668             --
north  M5     ``ring_in_data[7:0]``   8     x 178.956 to 181.164  0.288 to 0.384
north  M5     ``ring_out_data[7:0]``  8     x 181.452 to 183.660  0.288 to 0.384
north  M5     ``ring_out_frame``      1     x 183.948             --
south  M5     ``cpl_valid``           1     x 154.908             --
south  M5     ``cpl_data[63:0]``      64    x 155.196 to 174.924  0.288 to 0.432
south  M5     ``cpl_credit``          1     x 175.212             --
=====  =====  ======================  ====  ====================  ==============

Every pin is on a track of its layer counted from the die origin (M4 at
y = 0.012 + 0.048 n, M5 at x = 0.012 + 0.048 n). The M5 pitch varies because
the pins step over the M5 supply straps. The port budgets are those of the
Lira-OCT Interface Specification, section 2.1, counted from the mean clock
arrival at the block's registers.

5. Clocks and resets
====================

The two clocks are asynchronous to each other and both must run in every mode
and during every reset. Their periods are given in the following table.

============  ===========  ===========  =====================================
Clock         func         shift        Sinks
============  ===========  ===========  =====================================
``clk_core``  1.25 ns      10 ns        datapath registers and all 19 macros
``clk_ring``  10 ns        10 ns        ring side of the ring node
============  ===========  ===========  =====================================

Each reset pin is active low, may assert at any time and passes a two-flop
synchronizer in its own domain. The requirements on the top are given in the
following table, from the Lira-OCT Interface Specification, section 9.

=================================  ==================================================================
Requirement                        Value
=================================  ==================================================================
low time of each reset pin         at least 8 ``clk_ring`` cycles (80 ns)
clocks during a reset              both running
quiet inputs after a release       ``ring_in_frame`` and ``cpl_credit`` low for 3 cycles of their clock
readies after a core release       high within 264 ``clk_core`` cycles
reset pins in shift                held high, because the raw pins reach the registers there
=================================  ==================================================================

6. Test
=======

Two modes are signed off, func (``scan_en`` = 0, ``test_mode`` = 0) and shift
(``scan_en`` = 1, ``test_mode`` = 1). Both test pins are static in func and
must not change during a functional test. In shift both clocks run at 10 ns
and the scan pins have a budget of 4 ns. Every flip-flop outside the
synchronizers is a scan flop, and every link runs from QN to SI, so the data
inverts at each flop (Lira-OCT Implementation Flow, section 3.3). The shift
check of the final netlist saw 256 bits leave each chain in order with one
polarity (run 03). Capture is not timed, and no test patterns have been made.

The chains of run 03 are given in the following table. ``make views`` traces
them again in the release database and writes the table with the first and
last flop of each chain to ``lira_oct_scan_chains.rst``.

=====  ================  =================  ============  =====
Chain  Scan in           Scan out           Clock         Flops
=====  ================  =================  ============  =====
0      ``scan_in[0]``    ``scan_out[0]``    ``clk_core``  1,240
1      ``scan_in[1]``    ``scan_out[1]``    ``clk_core``  1,240
2      ``scan_in[2]``    ``scan_out[2]``    ``clk_core``  1,241
3      ``scan_in[3]``    ``scan_out[3]``    ``clk_core``  1,240
4      ``scan_in[4]``    ``scan_out[4]``    ``clk_core``  1,241
5      ``scan_in[5]``    ``scan_out[5]``    ``clk_core``  1,240
6      ``scan_in[6]``    ``scan_out[6]``    ``clk_core``  1,241
7      ``scan_in[7]``    ``scan_out[7]``    ``clk_ring``  140
=====  ================  =================  ============  =====

7. Power and supply
===================

The block's static drop is budgeted at 3% of the supply per rail, 21 mV at the
TT supply of 0.70 V, counted from the feed landings. Sign-off analyses the
block with every landing held at the supply, so the top must hold each landing
at the supply and count its own drop up to the landings in its own budget. The
power and drop of the sign-off workload are given in the following table for
run 53, the sign-off run of release 1.3, on the die of 219.840 x 147.216 um
with 102 landings a rail.

==================================  ======================================================
Figure (run 53, TT, sign-off)       Value
==================================  ======================================================
power in func, sign-off workload    136.6 mW
power in shift                      not measured
current a rail                      195 mA at 0.70 V
mean current a landing              1.9 mA
static drop, VDD                    2.47% of the supply (17.3 mV), 82% of the limit
static drop, VSS                    2.78% of the supply (19.5 mV), 93% of the limit
==================================  ======================================================

The drop analysis adds the specification's SRAM power to each macro's own
Liberty power, so the macros are counted twice. The mean current a landing is
the rail current shared evenly. The real share is
uneven, since the cells crowd at the west edge, and it has not been taken
from the analysis.

8. Estimates
============

The figures below rest on models or assumptions that are not sign-off
quality.

* Every timing arc through an SRAM macro, at every corner, because the fakeram
  and fakeregfile Liberty have one typical view (section 2.3).
* The macro power (123.2 mW of run 45's 136.6 mW), which comes from the
  fakeram and fakeregfile Liberty, and the specification's SRAM powers that
  the drop analysis adds.
* The static drop, which counts the macro power twice (section 7).
* The mean current a landing, which shares the rail current evenly.
* The insertion delays of section 2.3, which rest on the typical-only SRAM
  views for the SRAM clock pins.

9. Two-copy check
=================

9.1 Method
----------

``make integration-check`` builds a test top in OpenROAD with
``flow/integration/two_copies.tcl`` and judges it with
``flow/integration/check_top.py``. The top reads the seven-metal technology
and the abstract, places copy A one feed pitch from its origin and copy B one
block height north of it, rounded up to whole pitches, so that every bus
crosses both copies. The NIC's feed grid is drawn on M7 from the abstract's
landings, as a copy of a landing's stubs at each lattice point of its rail.
Then 48 buses run from a south pin of the top to a north pin on reserved
tracks. Two thirds of them are taken on the tracks that the copies' M7 shapes
come closest to, and the rest are spread evenly over the copies. Each bus is
guided along its own column of gcells on M7 and routed by the detailed router,
with M6 blocked over the whole top.

The check then requires the following.

* Every landing of each copy coincides exactly with a feed of its own rail,
  no shape of the other rail touches it, and every feed over a copy meets a
  landing.
* No M7 shape of either copy, as placed, comes within one spacing of a
  reserved wire of the top.
* Every bus consists of M7 wire on its own reserved track only and joins its
  two pins.
* The router's violation report exists and lists no violation.

``make integration-check-bad`` runs the same flow with copy B half a feed
pitch east and with copy B in MY, and requires both to fail.

9.2 Results
-----------

The outcomes on the abstract of run 03's routed database are given in the
following table. With 3 threads, ``make integration-check`` took 18 s and
``make integration-check-bad`` 89 s for both of its cases.

========================  ================================================================
Case                      Outcome (run 03 abstract)
========================  ================================================================
both copies in R0         pass, 54 of 54 VDD and 48 of 48 VSS landings of each copy on
                          their feeds, 48 of 48 buses straight, no violation
copy B half a pitch east  fail, 0 of 54 VDD and 0 of 48 VSS landings of copy B on their
                          feeds, each touching a feed of the other rail
copy B in MY              fail, no landing of copy B on a feed, 200 of its 2,047 M7 shapes
                          on reserved wires, 19 buses off their tracks, 171 violations
========================  ================================================================

The abstract of run 05's placed database has the feeds and pins of the new die
but no routing. On it the good case passed with 102 of 102 landings of each
rail on their feeds, the half pitch failed on all 204 landings of copy B, and
the mirror failed on its landings, with 32 buses pushed off their tracks and
495 router violations. No M7 shape of the mirrored copy broke a reserved track
there, because the block had no M7 wire yet.

With M6 open and the platform's fine tracks on the lower layers, the detailed
router took 29 of the 48 buses off their tracks through M6 beside the block's
M7 shapes and reported no violation, although a straight wire on each of those
tracks passed the router's rule check (run 03 abstract). The NIC's own router
must therefore be held to the reserved tracks over the block.

9.3 Not covered
---------------

The check does not cover the following.

* The GDS. No DRC or LVS deck runs on the top, so rules that the router does
  not model, and the block's shapes that the abstract leaves out, are not
  checked against the NIC.
* The NIC's real feed structure and its own drop. The top's feeds are copies
  of the landings' stubs.
* Shorts between fixed supply shapes, which the router does not report. In the
  half-pitch case every VDD landing of copy B lay on a VSS feed with no router
  violation, and only the feed check found it.
* Signal connections to the block's pins. No net of the top reaches an M4 or
  M5 pin, so pin access from outside the outline is not tested.
* Wide or double-width bus wires, and buses on every reserved track. Only the
  48 chosen tracks carry a bus.
* Any placement other than the three cases, and copies that abut or overlap.
* Timing and power of the copies at the top.
