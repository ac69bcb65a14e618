======================
Lira-OCT Release Notes
======================

1. Release 1.1
==============

Release 1.1 is in closure and not released yet. Its changes and runs are
recorded in ``runs/run11_release_1_1.rst``, and the README gives its targets
with the best figures measured so far.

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
