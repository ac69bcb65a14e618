=====================================
Runs 19 to 23: release 1.2 on metal
=====================================

1. Base record, run 19
======================

Run 19 was ``make eco NUM_CORES=10`` in a clean copy of commit ``f882de3``
(``git archive``) with an empty build folder. The stages took 138, 67, 219,
69, 164, 2,414, 309 and 1,067 s from synthesis to the ECO (74 min in all).
``scripts/base_digest.tcl`` then read its ``eco/6_final.odb`` in 25 s and
gave the following line, which ``eco/base_1_1.digest`` records with its 56
rows of parts and layers.

::

   BASE_DIGEST 79ca16e2b4aff689712bff283ba019a4d6942ac297360d7c31bc5ad6e5fe24d1

The same script, run while it was written on run 17's ECO database, gave the
same digest. Run 18's own database, the release run of release 1.1, was
never digested.

2. First mapping, run 20
========================

Run 20 applied the first patch of ``eco/derive_patch.py`` to run 17's
database at 4 threads: 50 spare cells, 262 pins rewired, 92 nets changed.
The detailed route was clean in one attempt (21 min 4 s). Sign-off's frozen,
parasitics, slack, equiv, rtl, structure and crossings checks passed, and
electrical failed on four pins of one net.

::

   fail slew/func/SS: 4 pins over; worst spare_g7_2_nor2a/A 0.3362 ns (at most 0.32),
        spare_g6_4_aoi21/A1 0.3356 ns (at most 0.32)

The net was pipe 0's clear, driven by a NAND3x1 in group g6_3 and reaching
four strobe gates that the mapping had put in groups g5_3, g6_4 and g7_2,
30 to 44 um away, because the counter drivers had taken the near groups'
NOR-type cells first. Three more strobe nets read 279 to 295 ps.

3. Second mapping, run 21
=========================

The mapping was changed as follows. The counter drivers still go first, but
each strobe must lie within 24 um of its three drivers, the decode within
30 um, and the two pipe clear nets take the x2 OR2 cells. When the four near
groups run out of NOR-type cells, the last counters take AND-type drivers on
the active-low reset nets and an active-low strobe (two counters, ERR_1_2
and ERR_1_3). The ring node's gates may lie up to 50 um away, since its
clock is 10 ns. Run 21, the same route at 4 threads, was clean in one
attempt, and frozen, parasitics, slack and electrical passed.

4. Change on run 19's base, run 22
==================================

Run 22 was ``make metal-eco NUM_CORES=10`` in run 19's folder with the
release 1.2 scripts laid over it. Every stage of the base was up to date by
content, and ``make base-digest`` passed on 56 rows. The stage took 911 s,
of which 7 min 31 s were the detailed route (784 violations after the first
pass, 404, 396, 1 and none after the last). It used 50 spare cells in six
groups, as listed in the following table, and rewired 262 pins.

=======  =====  ==========================================================
Group    Cells  Use
=======  =====  ==========================================================
g6_3     15     counter drivers, strobes, clear decode, command flag
g7_3     13     counter drivers, strobes, counter select
g7_4     11     counter drivers, strobes, pipe 1 clear
g6_4     7      counter drivers, strobe, pipe 0 clear, ring address decode
g5_4     3      ring node: address decode, clear term, core access
g5_3     1      ring node: write with the core ready
=======  =====  ==========================================================

By function, 27 cells drive the counters' reset pins (18 NOR-type, of which
12 are NOR3, AOI or OAI cells with an input tied, 6 AND-type and 3
inverters), 8 are strobes, 10 decode the clear in the core port and 5 widen
the ring node's core access. Groups g6_3, g6_4, g7_3 and g7_4 gave up their
only cells of some kinds (non-inverting 2-input in all four, AOI/OAI in
three, inverters, inverting 2-input and non-inverting 3-input in g6_3), as
``make check-spare-grid`` lists them. The 790 unused spare cells are 1.20%
of the logic cells. No spare flop was used, since the clear adds no
register, so the scan chains are release 1.1's.

Besides the 50 new nets, the router changed the wires of 432 other nets
(``scripts/layout_picture.py change``), most of them in the left half of the
die, far from the change. The detailed router's passes work over the whole
die (784 violations after its first pass, for a change in one corner), and
their repair reroutes the nets of each window that holds a violation. The
rerouted nets away from the change were not examined one by one; on run 20 the median
such net had 18 shapes added or removed. Sign-off's frozen check counts
547 nets rerouted and finds the base layers, V6 and M7 unchanged. The picture
``run22_change.png`` shows the used spares, the new nets and the other
rerouted nets.

The full sign-off on run 22 gave 28 checks passed and failed ``rebuilt``,
because the committed views were still release 1.1's. The abstract differed
only in its source line, and the Liberty models by up to 13 ps on the ready
outputs (``ack_in_ready`` at SS 610.8 against 619.6 ps), because the router
also moved wires of nets on those paths. The views were then committed. Two
faults of the project were found on the way.

- The own reset check stopped, because Icarus could not compile the clear
  decode of the RTL patch (a loop variable in a constant expression, and a
  variable used before its declaration). The decode is now a generate loop
  on the address's low bits.
- With that patch, the gate-level bench failed all twelve runs on the
  synthesized netlist from seed 1 at cycle 2: ``op_out_valid high while the
  core is in reset or initializing``. The synchronizer starts unknown at
  power-up, so the reset reaches the output registers one edge later than
  the bench allowed. The bench now judges nothing in the first three cycles
  after power-up, and gatesim passed 24 of 24.

The worst paths through the 50 new nets, timed by
``make report-clear-paths`` one session a mode and corner on sign-off's
extraction, are given in the following table.

=====  ======  ==========  =========  =========
Mode   Corner  Setup (ps)  Hold (ps)  Slew (ps)
=====  ======  ==========  =========  =========
func   SS      +370.9      +180.4     225.1
func   TT      +645.2      +120.0     145.3
func   FF      +758.5      +79.4      107.4
shift  SS      +4,975.7    +190.3     225.1
shift  TT      +5,261.8    +120.0     145.3
shift  FF      +5,416.1    +79.4      107.4
=====  ======  ==========  =========  =========

5. Release run, run 23
======================

Run 23 was ``make signoff`` in a fresh clone of ``db076e5`` with an empty
build folder at 10 threads. It took 6,934 s. The rebuilt base and the
change repeated run 19 and run 22 exactly, as the digests show.

::

   eco: done in 1053 s
   base_compare: 56 rows equal
   BASE_COMPARE PASS
   derive_patch: PASS 50 spare cells, 262 pins rewired
   metal-eco: done in 933 s
   own-checks PASS: 9 scripts
   base-digest-bad: the moved cell failed the comparison as expected
   metal-eco-bad: the broken base failed the derivation as expected
   PASS  frozen       9 of 9 items passed, 202 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lira_oct: 31 passed; not applicable: antenna, levels, faults

The digest of the changed database is ``3aed5499...64300`` for run 22 and
for run 23. Sign-off's figures, against run 18's for release 1.1, are given
in the following table.

==============================  ===============  ===============
Figure                          Run 18 (1.1)     Run 23 (1.2)
==============================  ===============  ===============
setup at SS / TT / FF           +23.1 / +196.0   +22.9 / +196.0
                                / +280.1 ps      / +280.1 ps
hold at FF / SS / TT            +7.1 / +23.3     +7.0 / +23.4
                                / +16.2 ps       / +14.1 ps
worst slew at SS                286.8 ps         286.8 ps
clock slew at TT                52.0 ps          52.1 ps
IR drop VDD / VSS               2.48 / 2.78%     2.48 / 2.78%
power                           137.0 mW         137.0 mW
wire length                     535,256 um       537,412 um
cells added / removed / moved   --               0 / 0 / 0
nets rerouted                   --               547
==============================  ===============  ===============

The 1.1 wire length is run 17's, whose figures run 18 repeated. Hold at TT
fell by 2.1 ps, to +14.1 ps; the path was not traced to a rerouted net.
