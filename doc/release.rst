======================
Lira-OCT Release Notes
======================

1. Release 1.3
==============

1.1 State
---------

Release 1.3 is a new base of the block. It keeps release 1.0's pins, pin
order, outline, abstract, M7 obstructions and feed points, so the NIC's top
does not change, and it builds release 1.2's function from the RTL: the
error-counter clear, its bench and its model are folded into ``rtl/``,
``tb/`` and ``model/``. It is the block of commit ``203dfcc``. Release 1.3
is not signed off, because its 63,919 placed cells miss the required about
48,000 (listed in ``signoff/pending`` as ``cell_count``); sign-off itself
gave SIGNOFF PASS in run 53, ``make signoff`` in a fresh clone of that
commit with an empty build folder, and every other own check passed
(section 1.6).

The base recovers what the clock and hold work of release 1.1 left behind.
The SRAMs are clocked ahead of the registers that launch into them, the
delay string in front of the register tree is shortened, the chains are
ordered by clock arrival, the hold repair after global routing uses the HB
cells, and the ECO moves SLVT cells with setup to spare back to LVT. After
the global route, the flow checks each clock net's length against CTS's
estimate and splits the nets whose routed wire delay runs far over the
estimate, before it repairs hold. The ECO and the metal-only stage take the
clock nets' non-default rules off the nets they leave alone for their
routes, so a one-gate metal-only change routes clean on this base (run 55).

The block of ``3969c9d`` (run 45), without the split, was the first build
of this release. Its clean ``make signoff`` is run 49, at ``30c1efc``.

1.2 Changes
-----------

The changes since release 1.2 are listed in the following table with the run
that shows each (Lira-OCT Implementation Flow, sections 3 and 7).

==============================================  =====================================================  ========
Change                                          Effect                                                 Run
==============================================  =====================================================  ========
SRAM clock buffers fed from the ungated-tree    hold buffers on SRAM inputs after CTS 2,061 to 289;    31, 42
net that leads the launch mean by 30 to 50 ps   setup into the SRAM inputs at SS kept 49.4 ps routed
two of four delay buffers taken out in front    ungated registers 24 ps after the gated ones at FF     36, 42
of the register tree                            became 1 ps before
chains ordered by clock arrival in runs of      scan-link hold buffers after CTS 445 to 319            37, 39
eight leaf groups
HB cells released for the hold repair at        1,202 BUFx2 became 756 HB4xp67 for the same 709        40, 41
global route                                    endpoints
clock-route check before the repair at          1,143 clock nets within 2.0 times and 60 um; a leaf    42, 53
global route                                    moved 100 um fails it
clock nets split at global route where the      7 nets of the window trees split; hold buffers added   50, 52
routed wire delay runs over 15 ps past the      at global route 610 to 359, all 2,082 to 1,831
estimate
ECO swaps with the route closed, lists and      nets changed away from the edits 1,032 to 505 on       43
count of changed wires                          run 23's base; 442 on run 40's
clock nets' non-default rules off untouched     one-gate metal-only change routed clean on run 42's    51, 55
nets for the ECO and metal-only routes          base and on the release base; no clock net changed
ECO setup swaps again after its hold swaps      setup at SS +12.9 ps became +21.0 ps                   40, 43
SLVT recovery in the ECO                        SLVT cells 11,065 to 1,289                             42
spare groups of 26 cells                        1,040 spares, a third NOR2 and a second AND2, OR2,     42
                                                AOI21 and OAI21 in every group
stage hashes with relative paths                a second checkout reruns no stage                      46
generic metal-only stage                        a patch on the base of ``make eco``                    47, 51, 55
==============================================  =====================================================  ========

1.3 Targets
-----------

The targets of release 1.3 are listed against release 1.2 in the following
table. The 1.3 figures are from run 53 and its sign-off unless a run is
named, the 1.2 figures from run 23.

==========================================  =====================  ================  ==========================
Figure                                      Target                 Release 1.2       Release 1.3
==========================================  =====================  ================  ==========================
sign-off verdict                            PASS                   PASS, 31 checks   PASS, 30 checks
setup at SS, func                           at least +20 ps        +22.9 ps          +22.4 ps
hold at FF (SS, TT), func and shift         at least +5 ps         +7.0 ps           +7.9 ps (+21.8, +16.3)
hold buffers                                at most 2,000          4,030             1,831 (run 52)
hold buffers on SRAM inputs                 at most 400            2,053             358 (run 52)
port-register clock spread                  at most 62.5 ps        50.9 ps           59.0 ps
clock-pin slew at TT                        at most 60 ps          52.1 ps           39.5 ps
standard-cell area                          lower                  9,376 um2         9,144 um2
placed cells without spares                 about 48,000           66,449            63,919, missed
power at TT (sign-off workload)             lower                  137.0 mW          136.6 mW
standard cells' share of the power          given                  13.8 mW           13.4 mW (9.8%), see below
SLVT cells                                  at most 10,089         10,089 (14.98%)   1,168 (1.80%)
slew at SS                                  at most 320 ps         286.8 ps          303.2 ps (FF 276.1 ps)
IR drop VDD / VSS                           at most 3%             2.48% / 2.78%     2.47% / 2.78%
spare cells                                 at least 1%, 25 um     840, 19.97 um     1,040 (1.64%), 19.94 um
pins, outline, abstract, feed points        as release 1.0         equal             equal (400 pins, 534)
two-copy integration check                  pass                   pass              pass
committed views rebuilt                     equal                  4 of 4            4 of 4
bench ack and op per 1,000 cycles, latency  666, 999, 8            666, 999, 8       666, 999, 8
coverage lines / branches                   given                  843 / 374         845 of 847 / 376 of 379
mutants, default draw all / control         given, verdicts        30 / 19 (run 28)  30 of 30 / 19 of 20
CI                                          about 20 min           1,081 s (idle)    849 s beside run 53
==========================================  =====================  ================  ==========================

The one default-draw survivor is mutant 104, allowed by the specification
(Verification Plan, section 4.3). The standard cells' share is the total
less the 123.2 mW that the SRAM views gave in the power analysis of run 45;
the macros' power was not taken apart again for run 53, whose workload and
SRAM views are run 45's. The port-register spread rose
from run 45's 51.4 ps: the latest port register, ``w_bitmap[168]`` of pipe
0's window, arrives 59.0 ps after the mean at SS, 3.5 ps inside the limit.

1.4 Hold buffers and the clock tree
-----------------------------------

The hold buffers by endpoint class are listed against release 1.1's run 13,
which release 1.2 kept, and against the first build of this release (run
42), in the following table (``make report-hold-buffers``, FF).

=============  ==============  ==============  ===========  ==============  ===========
Endpoint       Run 13, final   Run 52, CTS     Run 42,      Run 52, global  Run 52,
                                               final        route           final
=============  ==============  ==============  ===========  ==============  ===========
scan input     536             383             467          443             443
macro input    2,053           289             357          358             358
functional D   1,436           796             1,254        1,026           1,026
reset          5               4               4            4               4
total          4,030           1,472           2,082        1,831           1,831
=============  ==============  ==============  ===========  ==============  ===========

Run 52's CTS stage gave run 42's hold-buffer classes; its hook adds only the
record that the split reads.
By clock relation, 972 of run 52's final buffers sit between different
clock gates (run 42: 1,201; run 13: 1,596) and 345 between ungated and
gated registers (354; 157). In run 42, about 250 of the 610 buffers that
global routing added sat between pipe 0's window trees, whose branch nets
the router had made 30 to 50 ps slower than CTS's estimate; the split at
global route took 7 such nets, and global routing added 359 (runs 50 and
52, Lira-OCT runs 49 to 54, sections 2 and 3).

The clock arrivals as built are listed in the following table for run 52's
ECO database on its extracted SPEF (``scripts/report_clock_tree.tcl``, mean
and range of the rising arrival at the clock pins, with the derates).

======  ==================  ==================  ==================  ==================
Corner  SRAMs (ps)          Clock gates (ps)    Gated registers     Ungated registers
======  ==================  ==================  ==================  ==================
SS      344 (315 to 375)    320 (248 to 362)    430 (390 to 505)    409 (389 to 472)
FF      209 (198 to 224)    192 (138 to 221)    254 (227 to 301)    242 (224 to 285)
======  ==================  ==================  ==================  ==================

Every SRAM is clocked 22 to 54 ps at FF (45 to 106 ps at SS) before the
mean clock of the registers that launch into it. The gated registers spread
over 74.0 ps at FF against 97.0 ps in run 42. The insertion delay that the
views carry, from each clock pin to its sinks, is given with release 1.2's
in the Lira-OCT Integration Notes, section 2.3.

The ECO's wire changes on run 40's database (run 43) are classed in the
following table. The clock nets are the 224 with CTS's non-default rules,
and the other nets their neighbours, which the detailed router rerouted
when it read the routed database with those rules on (631 violations in
its first pass on run 23's base; on run 42's, 386 at 70% of the die with the
rules on and none with them off). The ECO now routes with the rules off the nets outside its lists, but
the release ECOs of runs 42, 49, 52 and 53 added no cell and kept every
wire, so that route has not run on a release base; ``make
report-eco-wires`` passed with no net changed.

=========  ====
Class      Nets
=========  ====
changed    1
neighbour  1
swapped    6
clock      224
other      212
=========  ====

1.5 Open items
--------------

The items in the following table are open. The items of section 2.4 are
closed by this release except those listed here again.

======================================  ==================================================
Item                                    Figure and cause
======================================  ==================================================
ECO reroutes with the rules off         not run on a release base; the 442 nets of run 43
                                        were counted before the change (section 1.4)
metal-only change counted by sign-off   the frozen check counts 227 rerouted nets for
                                        runs 51 and 55, where the wire comparison finds
                                        4 changed and 1 new; in run 51 the router marked
                                        the segments of 119 untouched clock nets TAPER,
                                        with the same geometry (Design Review, section 7,
                                        R20)
placed cells                            63,919 without spares (run 53), 1.33 times the
                                        required about 48,000 and outside the 0.75 to
                                        1.25 of ``make check-cell-count``; mostly set by
                                        the RTL (Block Specification, section 7.5.1),
                                        listed in ``signoff/pending`` as ``cell_count``
port-register spread                    59.0 ps of 62.5 ps, 3.5 ps of margin left
mutant survivors                        as in section 2.4; the bench is the locked one;
                                        seed 7 mutant 108 is caught only by the directed
                                        interface bench, which sign-off's mutant check
                                        does not run (Verification Plan, sections 3.4
                                        and 4.5)
shift mode                              not simulated; the ``test_mode`` arm of the reset
                                        synchronizer is not covered
SRAM views                              typical-only fakeram and fakeregfile models; the
                                        macros gave 123.2 mW of run 45's power
integration check                       abstracts only, no DRC or LVS on the test top
repeated code                           ``eco/metal_eco.tcl`` repeats about 12 lines of
                                        the ECO's route retry;
                                        ``flow/hooks/post_cts.tcl`` and
                                        ``scripts/report_clock_tree.tcl`` each collect
                                        the registers that launch into an SRAM (6 lines);
                                        ``flow/hooks/clock_split.tcl`` and
                                        ``flow/hooks/post_cts.tcl`` each find the clock
                                        nets driven by a buffer (12 lines)
======================================  ==================================================

1.6 Rebuild
-----------

Run 53 was ``make signoff`` in a fresh clone of ``203dfcc`` with an empty
build folder, at the Makefile's 10 threads. It took 4,893 s (1 h 22 min),
and the make target exited with status 0. Sign-off gave ``SIGNOFF PASS
lira_oct: 30 passed; not applicable: frozen, antenna, levels, faults``: the
committed views equalled the ones just built (4 of 4), and the figures lay
within 2% of ``runs/signoff.csv`` (21 of 21), which run 52 recorded; every
figure equalled run 52's. The floorplan check, all nine own checks, the
failing cases of the floorplan, clock-route, metal-only and ECO-wire
checks, the views' failing cases, ``signoff run --early`` and the two-copy
check with its failing placements passed. The ECO added no cell, and the
ECO-wire count passed with no net changed. CI (``.ci/run`` in a fresh clone
with an empty HOME and ``NUM_CORES=4``) passed in 849 s at ``203dfcc``
beside run 53 (run 54).

Run 56 was ``make signoff`` in a fresh clone of ``14669e8``, which compares
the placed cells with the required 48,000 and reads the own checks against
``signoff/pending``, with the same block. It exited with status 0 after
6,621 s and gave ``SIGNOFF PASS lira_oct: 29 passed; not applicable: lock,
frozen, antenna, levels, faults`` with run 53's figures, the lock check
finding no lock beside the clone. The own checks gave ``OPEN``: eight passed
and the placed-cell count missed at 63,919 cells, as listed. CI passed in
1,214 s at that commit (run 57).

Under the locked ``cells = 48000``, sign-off's size check passes release
1.3's synthesized netlist at 56,881 cells, buffers and ties aside, against
its bar of 72,000 (run 59 at ``7151c7c``). The whole sign-off on run 56's
build with those limits gave ``SIGNOFF PASS lira_oct: 29 passed; not
applicable: lock, frozen, antenna, levels, faults`` with run 53's figures
(run 60), and CI passed in 1,409 s at that commit (run 61).

Run 67 was ``make signoff`` in a fresh clone of ``a0752eb``, which adds the
directed interface tests and their mutant case (Verification Plan, section
3.4), with the same block. It exited with status 0 after 6,784 s and gave
``SIGNOFF PASS lira_oct: 29 passed; not applicable: lock, frozen, antenna,
levels, faults`` with run 53's figures. The directed tests passed and caught
seed 7 mutant 108, and the own checks gave ``OPEN`` with the placed-cell
count missed as listed. CI passed in 1,306 s at that commit (run 66).

Run 49, ``make signoff`` in a fresh clone of ``30c1efc`` (the block of
``3969c9d``, without the split), took 5,334 s, exited with status 0, and
gave ``SIGNOFF PASS lira_oct: 30 passed; not applicable: frozen, antenna,
levels, faults`` with run 45's figures. Run 45 at ``3969c9d`` had passed
sign-off too, but its make target exited with status 2 on the ECO-wire
failing case, fixed in ``b14619f``.

2. Release 1.2
==============

2.1 State
---------

Release 1.2 lets a write clear an error counter (Lira-OCT Interface
Specification, section 7.4). It is made on the metal layers of release 1.1
with release 1.1's spare cells, and every cell, fill cell and base mask of
release 1.1 stays in place. It is the block of commit ``db076e5``. It gave
SIGNOFF PASS in run 23, ``make signoff`` in a fresh clone of that commit
with an empty build folder: ``SIGNOFF PASS lira_oct: 31 passed; not
applicable: antenna, levels, faults``, with sign-off's frozen check
applicable and passed (section 2.5). Release 1.2 is not signed off, because
its 66,449 placed cells miss the required about 48,000.

The RTL, flow scripts and constraints of release 1.1 are kept, so the build
first rebuilds release 1.1's layout and proves it equal to the digest
recorded from a clean build of ``f882de3`` (run 19). The change is a stage on
that database: ``eco/derive_patch.py`` finds the nets that the clear attaches
to, maps the new logic onto 50 spare cells and simulates the result against
the changed registers' next-state functions, and ``eco/metal_eco.tcl`` wires
and routes it on M2 to M6 (Lira-OCT Implementation Flow, section 7.5). The
RTL, model and testbench changes are patches in ``eco/`` that the build
applies to a copy of the sources, and sign-off compares the layout with that
RTL and its synthesis.

2.2 Changes
-----------

The changes since release 1.1 are listed in the following table with the run
that shows each.

==============================================  =====================================================  =====
Change                                          Effect                                                 Run
==============================================  =====================================================  =====
a write to ERR_p_k clears that counter and is   8 counters cleared one by one, the clear wins over     22, 23
acknowledged like a read, never taken as a      an event in its cycle, no command from its data
command
base rebuilt from release 1.1's files and       56 digest rows equal; a moved cell fails the           19, 23
compared with a recorded digest                 comparison
the clear on 50 spare cells in six groups,      no cell added, moved, resized or removed; base         22, 23
262 existing pins rewired                       layers, V6 and M7 unchanged (sign-off frozen)
mapping with drivers first, strobes beside      worst slew through the new nets 225.1 ps at SS         20 to 22
them and x2 cells on the long decode nets       (run 20: 336.2 ps against 320 ps)
spare check reads the change's list of used     790 unused spares (1.20%), four groups listed for      22
spares                                          the kinds they gave up
CI without the flow, which make signoff runs    CI 175 s at ``0d40639`` and 174 s at ``db076e5``,      --
on the rebuilt base                             each beside a flow run (release 1.1: 1,187 s idle)
==============================================  =====================================================  =====

The following items moved from ``make ci`` to ``make signoff``, which runs
them on the base that it rebuilds: the flow through placement with
``make check-floorplan`` and ``check-floorplan-bad``, ``signoff run
--early`` on the placed database, and the two-copy integration check on the
placed database's abstract with its failing placements (``make
ci-integration``). Release 1.2 changes no flow script, so a flow run in CI
would only repeat release 1.1's.

2.3 Targets
-----------

The targets of release 1.2 are listed against release 1.1 in the following
table. The 1.2 figures are from run 23 and its sign-off, the 1.1 figures from
run 18.

==========================================  ====================  ================  ========================
Figure                                      Target                Release 1.1       Release 1.2
==========================================  ====================  ================  ========================
sign-off verdict                            PASS, frozen applies  PASS, 30 checks   PASS, 31 checks
base digest                                 equal to run 19's     --                56 of 56 rows equal
cells added, removed, moved, resized        0                     --                0, 0, 0, 0
base layers, placement, clock tree, V6, M7  unchanged             --                unchanged (frozen, 9 items)
setup at SS, func                           at least +20 ps       +23.1 ps          +22.9 ps
hold at FF, func and shift                  at least +5 ps        +7.1 ps           +7.0 ps
worst slew at SS                            at most 320 ps        286.8 ps          286.8 ps
new paths: setup SS / hold FF / slew SS     as above              --                +370.9 / +79.4 / 225.1 ps
IR drop VDD / VSS                           at most 3%            2.48% / 2.78%     2.48% / 2.78%
SLVT share of logic cells                   14.98% (unchanged)    14.98%            14.98%
spare cells left                            at least 1%           840 (1.27%)       790 (1.20%)
die, pins, feed points                      as release 1.0        unchanged         unchanged
abstract pins and M7 obstructions           as release 1.0        equal             equal (400 pins, 534)
two-copy integration check                  pass                  pass              pass
committed views rebuilt                     equal                 4 of 4            4 of 4
bench ack and op per 1,000 cycles, latency  666, 999, 8           666, 999, 8       666, 999, 8
coverage lines / branches                   pass                  99.5% / 98.7%     99.5% / 98.7%
mutants all / control                       pass                  90% / 85%         93.3% / 85%
gate-level runs, synthesized and final      pass                  24 of 24          24 of 24
power (sign-off workload, TT)               none                  137.0 mW          137.0 mW
CI                                          at most 15 min        1,187 s (idle)    175 s (idle)
==========================================  ====================  ================  ========================

2.4 Open items
--------------

The items of section 3.4 stay open, except the CI time, and the items in the
following table are added.

======================================  ==================================================
Item                                    Figure and cause
======================================  ==================================================
reroutes away from the change           the router's passes work over the whole die and
                                        changed the wires of 432 other nets in run 22;
                                        only sign-off's checks cover them
spare groups near the counters          g6_3, g6_4, g7_3 and g7_4 gave up their only
                                        non-inverting 2-input cells, three of them their
                                        AOI/OAI cells; a later fix near the core port
                                        takes cells from groups 30 um away or more
ring reset in the clear's decode cycle  reached only with one ring cycle cut to a core
                                        period (section 2.6); at the specified period
                                        only equivalence covers the ``~ring_reset_sync``
                                        term of the clear
mutant survivors                        after the bench of section 2.6: default draw 1,
                                        ``--seed 7`` 5 and ``--seed 23`` 3, each with a
                                        verdict in the Verification Plan, section 4.3;
                                        three verdicts rest on written proofs and two on
                                        fence proofs that assume the unit's input rules
repeated code                           the ECO's path walking and port-register search
                                        stay as they are, since the base must rebuild as
                                        released; ``eco/metal_eco.tcl`` repeats about 12
                                        lines of that ECO's route retry and violation
                                        count, which can be shared only by changing it
======================================  ==================================================

2.5 Rebuild
-----------

Run 23 was ``make signoff`` in a fresh clone of ``db076e5`` with an empty
build folder, at the Makefile's 10 threads. It took 6,934 s (1 h 56 min)
and ended with ``SIGNOFF PASS lira_oct: 31 passed; not applicable: antenna,
levels, faults`` and exit status 0. Its rebuilt base passed ``make
base-digest`` on all 56 rows of the digest recorded from run 19, and
``make base-digest-bad`` and ``make metal-eco-bad`` failed their bad inputs
as they must. The floorplan check, all nine own checks, the moved-pin case,
``signoff run --early`` on the base's placement and the two-copy integration
check with its two failing placements passed. Sign-off's ``rebuilt`` check
found the committed views equal to the ones run 23 built (4 of 4), and its
``record`` check found the figures within 2% of ``runs/signoff.csv`` (22 of
22). The digest script gives run 23's changed database the same digest as
run 22's (``3aed5499...``), so the change repeats exactly at 10 threads.

The views and the sign-off record of ``db076e5`` were made by run 22, the
same change on run 19's base. CI (``.ci/run`` in a fresh clone with an empty
HOME and ``NUM_CORES=4``) passed in 174 s at ``db076e5`` with run 23 beside
it, and in 175 s at ``0bd56f2``, the commit that records run 23, on an
otherwise idle machine.

2.6 Bench after the release
---------------------------

The bench of release 1.2 was extended after run 23, at commits ``480d6f0``
and ``a654c10``, which change no RTL, flow script or constraint. The tests
are the patch ``eco/mutant_tests_bench.patch``, which ``make eco-rtl`` applies
after release 1.2's own bench patch, and are listed in the Lira-OCT
Verification Plan, section 3.3. The metal-only stage now depends on the RTL
patch and its own scripts only. Rebuilt on run 23's base at ``55a6519`` (run
25), it gave a changed database with the digest of runs 22 and 23, and with
the bench patch it was up to date. The results at ``a654c10`` are given in
the following table.

==========================================  ==================  ==========================  ====
Figure                                      Target              Measured                    Run
==========================================  ==================  ==========================  ====
mutants, default draw, all / control        26 / 14             30 of 30 / 19 of 20         28
mutants, ``--seed 7``, all / control        26 / 14             27 of 30 / 18 of 20         28
mutants, ``--seed 23``, fresh, run once     26 / 14             26 of 30 / 18 of 20         26
mutants, ``--seed 23`` with its tests       26 / 14             29 of 30 / 18 of 20         28
coverage lines / branches                   90% / 90%           845 of 847 / 376 of 379     28
ring-reset arm of the core port's decode    reached             reached, caught             28
bench ack and op per 1,000 cycles, latency  666, 999, 8         666, 999, 8                 28
all runs, simulator CPU time                under 40 s          4.9 to 5.7 s                28
bench, gatesim, coverage, mutants           pass                pass (4 checks), 24 of 24   29
                                                                gate-level runs
CI, fresh clone, empty HOME, 4 threads      about 20 min        1,081 s (18 min)            30
==========================================  ==================  ==========================  ====

Run 29 was ``signoff run signoff/lira_oct_eco.toml --only
bench,gatesim,coverage,mutants --record`` at ``a654c10`` on run 23's build,
and ended with ``SIGNOFF PARTIAL``, as every ``--only`` run does. Its record
left ``runs/signoff.csv`` unchanged, since the bench figures did not move.
Run 27 was the same at ``480d6f0``. CI again runs the flow through placement
of the base, the floorplan check, ``signoff run --early`` and the two-copy
integration check (``make ci``), which release 1.2 had left to ``make
signoff``.

3. Release 1.1
==============

3.1 State
---------

Release 1.1 adds spare cells for metal-only changes, recovers most of
release 1.0's hold buffers at their causes, keeps release 1.0's die, macro
positions, pins, feed points and abstract, and puts the committed views under
sign-off. It is the block of commit ``f882de3``. It gave SIGNOFF PASS in
run 18, ``make signoff`` in a fresh clone of that commit with an empty build
folder: ``SIGNOFF PASS lira_oct: 30 passed`` (section 3.5). Release 1.1 is
not signed off, because its 66,449 placed cells miss the required about
48,000.

Runs 13 and 14 had failed one check, electrical: one net of the window in
pipe 0, 72 loads driven by a BUFx10 over 140 um of wire, most of it on M2 and
M3, at 338 to 357 ps of slew against 320 ps at every corner. Its extracted
slew was 1.45 to 1.53 times the global-route estimate that the flow's repair
works on, so neither that repair nor a larger driver mended it. A fanout
limit in the flow's constraints placed the block anew and broke hold at
global routing (run 16), and was taken out again. The ECO now splits such a
net instead, the farther half of its loads on a new buffer, and routes it
incrementally (run 17).

3.2 Changes
-----------

The changes since release 1.0 are listed in the following table with the run
that shows each.

==============================================  =====================================================  =====
Change                                          Effect                                                 Run
==============================================  =====================================================  =====
40 spare groups of 21 RVT cells and two tie     840 spare cells, 1.27% of the logic cells, every       13
cells on an 8 x 5 grid, fixed after             standard cell within 19.97 um of a group
legalization
scan chains regrouped by clock leaf after CTS   leaf changes along the chains 6,222 to 999; hold       13
                                                buffers on scan inputs 6,799 to 536
hold margin of 10 ps in the flow instead of     3,114 hold buffers after CTS instead of 7,091          08, 09
20 ps
extraction with the kit's rules, SPEF before    the final view agrees with sign-off within 0.1 ps      11
SDC and the fast corner first in the ECO        (Correlation 1.1)
hold closed in the ECO by RVT flavour swaps     hold at FF +8.0 ps, no wire moved                      13
to 8 ps
setup closed in the ECO by SLVT flavour swaps   setup at SS +24.1 ps, SLVT 14.98%                      13
to 20 ps, never on cells with less than
10 ps of hold
signals on M2 to M6, M7 obstructions fixed at   abstract equal to release 1.0's in pins and M7         13
release 1.0's                                   obstructions
buffers for registers far from their leaf,      clock slew 52.0 ps at TT (run 11: 66.2 ps)             13
port registers left out
clock cells of port registers balanced by       port skew 49.7 ps at SS (run 11: 65.8 ps)              13
flavour in the ECO
committed views under ``[[rebuilt]]``           sign-off's rebuilt check 4 of 4                        18
a net still over the slew limit after the       worst slew 286.8 ps at SS against 320 ps (runs 13      18
ECO's driver swap split, the farther half of    and 14: 338 ps); hold at FF +8.0 to +7.1 ps, setup
its loads on a new BUFx10                       at SS +24.1 to +23.1 ps
==============================================  =====================================================  =====

3.3 Targets
-----------

The targets of release 1.1 are listed against release 1.0 in the following
table. The 1.1 figures are from run 18 and its sign-off.

==========================================  ==============  ================  ========================
Figure                                      Target          Release 1.0       Release 1.1
==========================================  ==============  ================  ========================
sign-off verdict                            PASS            PASS (run 07)     PASS (run 18)
hold buffers                                at most 5,000   10,749            4,030
placed cells without spares                 at most 67,500  72,948            66,449
hold at FF, func and shift                  at least +5 ps  +1.0 ps           +7.1 ps
setup at SS, func                           at least +20    +31.7 ps          +23.1 ps
SLVT share of logic cells                   at most 15%     13.98%            14.98%
spare cells                                 at least 1%     none              840 (1.27%)
IR drop VDD / VSS                           at most 3%      2.48% / 2.78%     2.48% / 2.78%
bench ack and op per 1,000 cycles, latency  666, 999, 8     666, 999, 8       666, 999, 8
coverage lines / branches                   pass            99.5% / 98.7%     99.5% / 98.7%
mutants all / control                       pass            90% / 85%         90% / 85%
power (sign-off workload, TT)               none            137.1 mW          137.0 mW
die, macro positions, pins, feed points     as release 1.0  --                unchanged
abstract pins and M7 obstructions           as release 1.0  --                equal
==========================================  ==============  ================  ========================

3.4 Open items
--------------

The items in the following table are open.

======================================  ==================================================
Item                                    Figure and cause
======================================  ==================================================
hold buffers on macro inputs            2,053 of the 4,030 in run 13, the SRAM clock
                                        arriving 26 ps after the registers that launch
                                        into it (``runs/run08_hold_trials.rst``, run 10)
ECO that adds cells                     the incremental route passes over the whole die:
                                        for one buffer in run 17 its first pass left
                                        3,940 violations and 16,432 nets changed
                                        capacitance. It routed clean in one attempt
                                        there; a larger ECO may not, and then the
                                        swap-only session stands and its fix is lost
clock nets after a placement change     a fanout limit of 48 (run 16) gave one net of
                                        pipe 0's ``y_clk`` tree 182 um of route for a
                                        64 um box and -136.5 ps of hold at global
                                        route; no check in the flow looks for it
SLVT share                              14.98%, just under the 15% of the release
CI time                                 1,187 s in a fresh clone at ``8407b92`` on an
                                        otherwise idle machine, against 20 minutes;
                                        1,313 s at ``f882de3`` with run 18 beside it
SRAM views                              typical-only fakeram and fakeregfile models;
                                        macro timing and power are estimates, the GDS
                                        holds the macros as empty cells
integration check                       abstracts only, no DRC or LVS on the test top
clean make signoff                      run 45's make target exited with status 2 on the
                                        ECO-wire failing case, fixed in ``b14619f``
                                        (section 1.6); a whole run at that commit is
                                        still to be made,
                                        no signal pin access test
repeated code                           the ECO's setup and hold swap procedures share
                                        about 35 lines of path walking, and the search
                                        for port registers is written in the ECO and in
                                        the CTS hook
======================================  ==================================================

3.5 Rebuild
-----------

Run 18 was ``make signoff`` in a fresh clone of ``f882de3`` with an empty
build folder, at the Makefile's 10 threads, on a 15-core machine that ran a
sign-off and a CI check beside it for part of the time. It took 7,240 s
(2 h 1 min) and ended with
``SIGNOFF PASS lira_oct: 30 passed; not applicable: frozen, antenna,
levels, faults``. Sign-off's ``rebuilt`` check found the committed views
equal to the ones that run 18 built (4 of 4), and its ``record`` check found
the figures within 2% of ``runs/signoff.csv`` (21 of 21). The floorplan
check and all nine own checks passed, and ``make views-compare`` found the
abstract equal to release 1.0's.

The views of ``f882de3`` were made by run 17: ``make eco`` and ``make
views`` in run 14's build, whose stages before the ECO were up to date by
content. Run 18's ECO log equals run 17's line for line apart from paths and
run times, and its figures equal run 17's.

4. Release 1.0
==============

4.1 Release
-----------

Release 1.0 of Lira-OCT is the block of commit ``3794386``, whose flow and
ECO scripts are those of commit ``dfb5e54``. It was built by
run 05 (``make signoff`` from an empty build folder, flow to GDS) with its
routed-database ECO, and it gave SIGNOFF PASS in run 07 (``signoff run
signoff/lira_oct.toml --record`` on the ECO database): ``SIGNOFF PASS
lira_oct: 28 passed``, and the own checks and
the floorplan check passed on the same database. Run 05's own ECO stage
stopped at fill, so the ECO was run again by ``make eco``, and a single
uninterrupted ``make signoff`` at the release commit has not been run.
``signoff run signoff/lira_oct.toml --release`` on the ECO database, with
the pending list empty, gave ``SIGNOFF PASS lira_oct: 29 passed``. Release
1.0 is not signed off, because its 72,948 placed cells miss the required
about 48,000.

The views were made from the same database by ``make views`` (14 files,
the abstract with 398 signal pins, 102 landings of each rail and 534 M7
obstructions, ``check_lef.py`` passed), and ``make integration-check
integration-check-bad`` passed on its abstract: both copies met the feed
grid with every bus on its reserved track and no router violation, and the
copy half a pitch off (408 feeds) and the mirrored copy (408 feeds, 292
tracks, 18 buses, router violations) failed as they must.

4.2 Changes since the first full pass
-------------------------------------

The first full pass was run 03 (commit ``6976001``). The changes since then
are listed in the following table, with the run that stands behind each.

==========================================  ============================================  =======
Change                                      Effect                                        Run
==========================================  ============================================  =======
outline from the placed area, scan flops    die 219.840 x 147.216 um, start 52.02%        05
and taps included                           (was 53.98%)
feed landings on a 12.48 um checkerboard,   VSS drop 2.78% (was 5.07%), VDD 2.48%         05
M6 pairs every 4.16 um
scan port buffers after stitching           no scan port without a buffer (was 6)         05
reset pins keep their hold check in the     shift hold met (was -139.5 ps)                05
flow's constraints
setup and hold margins of 20 ps, slew and   3 slew pins over (was 39); setup still        05
capacitance margins of 20%                  -41.4 ps after detailed routing
final report timed per corner on the SPEF   the flow sees the routed block's slack        05
ECO by flavour swaps on the routed block    setup +31.7 ps and slew met, no wire moved    07
(203 cells to SLVT)
corrected planned size of 68,400 cells      cell-count check passes at 1.066              07
views, abstract with open reserved tracks,  ``make views``, ``make integration-check``    05
two-copy integration check
==========================================  ============================================  =======

4.3 Open items
--------------

No sign-off check is open. The items in the following table are open as
weaknesses of the release.

======================================  ==================================================
Item                                    Figure and cause
======================================  ==================================================
hold margin at FF                       +1.0 ps in func and shift (run 07). The flow's
                                        20 ps margin is read with both corners in one
                                        session and does not carry to sign-off, and a
                                        block loses 4 to 6 ps of hold in flat timing at
                                        the top.
IR margin                               VSS 19.5 mV against 21 mV, at the park banks on
                                        the west edge (run 07)
SRAM views                              typical-only fakeram and fakeregfile models;
                                        macro timing and power are estimates, the GDS
                                        holds the macros as empty cells
one-command rebuild                     ``make signoff`` at the release commit has not
                                        been run as one command
integration check                       abstracts only, no DRC or LVS on the test top
clean make signoff                      run 45's make target exited with status 2 on the
                                        ECO-wire failing case, fixed in ``b14619f``
                                        (section 1.6); a whole run at that commit is
                                        still to be made,
                                        no signal pin access test
duplicated logic                        window first-zero search and fence borrow chain
                                        built twice (specification, size section), left
                                        at freeze
======================================  ==================================================

4.4 Figures
-----------

The sign-off figures of run 07 are in ``runs/signoff.csv`` and the README's
table of targets. Timing and power rest on the typical-only SRAM views and
are estimates for paths through the macros. The views are made from the ECO
database by ``make views`` after ``make signoff`` and were not committed in
release 1.0.
