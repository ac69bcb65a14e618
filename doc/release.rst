======================
Lira-OCT Release Notes
======================

1. Release 1.1
==============

1.1 State
---------

Release 1.1 adds spare cells for metal-only changes, recovers most of
release 1.0's hold buffers at their causes, keeps release 1.0's die, macro
positions, pins, feed points and abstract, and puts the committed views under
sign-off. It is the block of commit ``f882de3`` and is signed off: run 18,
``make signoff`` in a fresh clone of that commit with an empty build folder,
gave ``SIGNOFF PASS lira_oct: 30 passed`` (section 1.5).

Runs 13 and 14 had failed one check, electrical: one net of the window in
pipe 0, 72 loads driven by a BUFx10 over 140 um of wire, most of it on M2 and
M3, at 338 to 357 ps of slew against 320 ps at every corner. Its extracted
slew was 1.45 to 1.53 times the global-route estimate that the flow's repair
works on, so neither that repair nor a larger driver mended it. A fanout
limit in the flow's constraints placed the block anew and broke hold at
global routing (run 16), and was taken out again. The ECO now splits such a
net instead, the farther half of its loads on a new buffer, and routes it
incrementally (run 17).

1.2 Changes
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

1.3 Targets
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

1.4 Open items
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
integration check                       abstracts only, no DRC or LVS on the test top,
                                        no signal pin access test
repeated code                           the ECO's setup and hold swap procedures share
                                        about 35 lines of path walking, and the search
                                        for port registers is written in the ECO and in
                                        the CTS hook
======================================  ==================================================

1.5 Rebuild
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

2. Release 1.0
==============

2.1 Release
-----------

Release 1.0 of Lira-OCT is the block of commit ``3794386``, whose flow and
ECO scripts are those of commit ``dfb5e54``. It was built by
run 05 (``make signoff`` from an empty build folder, flow to GDS) with its
routed-database ECO and signed off by run 07 (``signoff run
signoff/lira_oct.toml --record`` on the ECO database). That run gave
``SIGNOFF PASS lira_oct: 28 passed``, and the own checks and
the floorplan check passed on the same database. Run 05's own ECO stage
stopped at fill, so the ECO was run again by ``make eco``, and a single
uninterrupted ``make signoff`` at the release commit has not been run.
``signoff run signoff/lira_oct.toml --release`` on the ECO database, with
the pending list empty, gave ``SIGNOFF PASS lira_oct: 29 passed``.

The views were made from the same database by ``make views`` (14 files,
the abstract with 398 signal pins, 102 landings of each rail and 534 M7
obstructions, ``check_lef.py`` passed), and ``make integration-check
integration-check-bad`` passed on its abstract: both copies met the feed
grid with every bus on its reserved track and no router violation, and the
copy half a pitch off (408 feeds) and the mirrored copy (408 feeds, 292
tracks, 18 buses, router violations) failed as they must.

2.2 Changes since the first full pass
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

2.3 Open items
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
integration check                       abstracts only, no DRC or LVS on the test top,
                                        no signal pin access test
duplicated logic                        window first-zero search and fence borrow chain
                                        built twice (specification, size section), left
                                        at freeze
======================================  ==================================================

2.4 Figures
-----------

The sign-off figures of run 07 are in ``runs/signoff.csv`` and the README's
table of targets. Timing and power rest on the typical-only SRAM views and
are estimates for paths through the macros. The views are made from the ECO
database by ``make views`` after ``make signoff`` and were not committed in
release 1.0.
