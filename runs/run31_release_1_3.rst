====================================================
Runs 31 to 48: release 1.3 on a new base
====================================================

1. Clock-tree trials
====================

Runs 31 to 39 are trials of the clock-tree stage on one synthesis,
floorplan and placement of the folded RTL (commit ``3a76fcd``, the release
1.2 flow). Run 31 is that flow through CTS at 10 threads. Each later run
copied its placement and ran the ORFS CTS stage alone at three or four
threads with the hooks as they stood, the knobs given in the table set
through the environment. The placement has release 1.2's spare groups, so
the cell counts differ slightly from the release build. Hold buffers were
counted by ``make report-hold-buffers HOLD_ODB=.../4_cts.odb``, which times
the database at FF on the flow's placement estimate, and the SRAM timing was
read by ``scripts/report_clock_tree.tcl`` at SS and FF. Until ``4627b42``
both reports estimated parasitics before they defined the clocks, which
gives clock nets the signal wire RC. The hold-buffer counts are counts of
cells and do not depend on it, but the arrival, skew and SRAM setup figures
of runs 31 to 39 are early by up to 16 ps at FF.

The runs are listed in the following table.

===  ====================================================================
Run  Change against the run before, or against run 31
===  ====================================================================
31   release 1.2's flow on the folded RTL, SRAM clock one level above the
     nearest ungated leaf
32   SRAM clock buffer fed by latency, lead 10 ps, delay through the new
     buffer taken from before the move
33   run 32 with ``CTS_ARGS`` macro clustering of 8 within 40 um and
     ``-balance_levels``
34   run 32 with the delay through each new feed measured and the feed
     moved again, three rounds
35   run 34 with ``-delay_buffer_derate 0.5``
36   run 34 with a lead of 30 ps and the root delay string cut
37   run 36 with chains ordered by arrival in runs of four leaf groups
38   run 37 with a lead of 40 ps and runs of eight groups
39   run 37 with runs of eight and SRAM feeds from the register tree alone
===  ====================================================================

The hold buffers by endpoint class after each run's repair are listed in
the following table, with the worst setup into an SRAM input at SS and the
flow's own worst setup and hold after the stage.

===  =====  ==========  =========  ============  =================  ===============  ============
Run  Total  SRAM input  Scan link  Functional D  SRAM setup SS ps   Setup (flow) ps  Hold (flow)
===  =====  ==========  =========  ============  =================  ===============  ============
31   3,109  2,061       445        598           --                 +20.3            +9.7
32   1,828  582         491        750           183.3              +20.5            +9.5
33   2,117  642         489        982           168.9              +27.0            +9.9
34   1,660  452         493        710           189.5              +30.7            +9.8
35   1,660  452         493        710           189.5              +30.7            +9.8
36   1,591  360         497        730           169.5              +22.4            +10.0
37   1,537  358         445        730           175.6              +22.2            +10.0
38   1,524  228         360        932           176.9              +24.8            +10.0
39   1,977  978         319        675           209.5              +23.5            +9.8
===  =====  ==========  =========  ============  =================  ===============  ============

In release 1.2's CTS database (run 23), read the same way, the SRAM clocks
arrived 6 to 71 ps after the mean clock of the registers that launch into
them at FF, and 2,061 of run 31's 3,109 hold buffers sat on SRAM inputs. Feeding each SRAM buffer from an earlier net of the ungated tree
cut the SRAM class by three quarters (run 32), and measuring the delay of
each new feed and moving it again brought every SRAM ahead of its launch
mean (run 34). The tree builder put four delay buffers between the
``clk_core`` port and the register tree, and the ungated registers arrived
24 ps after the gated ones at FF by the hook's own reading in run 42 (29 ps in the
report of run 34, which estimated before it defined the clocks, as noted
above). Two of the four were taken out in run 36,
which gave the SRAM feeds earlier nets near the macros. The gate-tree
options of run 33 raised the hold buffers between clock gates from 725 to
1,054, and the derate of run 35 left the tree as it was, so neither was
kept. Runs 38 and 39 traded one class for another, and the settings of run
37 went into the release flow.

2. Base builds
==============

Run 40 was ``make eco`` of ``96e44db`` at 10 threads, the settings of run 37
with release 1.3's spare groups. The clock-route check passed on all 1,143
clock nets (largest ratio 8.1, on a net of 0.1 um). Global routing then
added 1,202 BUFx2 hold buffers for 709 endpoints, because the stage bars
the HB cells again, and left hold at -7.8 ps. Its ECO session ended at
+12.9 ps of setup at SS, since the hold swaps took the worst path from
+21.0 ps, and the run was stopped there. Run 41 was the global-route stage
alone on run 40's CTS database with the HB cells released: 756 HB4xp67 for
the same 709 endpoints, hold at -5.4 ps, 229 s of repair against 420 s.

Run 42 was ``make eco`` of ``4627b42`` at 10 threads, with the HB cells
released at global route, chains in runs of eight and the ECO of
section 3. The hold buffers by class are listed in the following table
(``make report-hold-buffers`` at FF, on the placement estimate after CTS,
the global-route estimate after global routing, and the ECO's SPEF at the
end).

=============  ============  ==============  ==========
Endpoint       After CTS     After GRT       Final
=============  ============  ==============  ==========
scan input     383           467             467
macro input    289           357             357
functional D   796           1,254           1,254
reset          4             4               4
total          1,472         2,082           2,082
=============  ============  ==============  ==========

Global routing added 610 hold buffers, 458 of them on functional D pins,
whose chains' median skew rose from 7.2 to 15.7 ps. The routed gated trees
spread more than the placement estimate showed: the arrivals at the gated
registers at FF spread over 62.9 ps after CTS and 105.5 ps after global
routing (``scripts/report_clock_tree.tcl``). The ECO added no hold buffer.

A trim of the gated domains by cell flavour after global routing was tried
in a session of its own on run 40's global-route database: each domain more
than 6 ps from the gated mean took one flavour step a level at a time, from
its leaves up. It moved the spread of the domain means only from 34 to
31 ps, left hold where it was, and was not kept.

The ECO of ``4627b42`` started from -14.0 ps of setup and -0.5 ps of hold on
the extracted view, moved 10 clock buffers of port registers, one slew
driver and 164 setup-path cells to SLVT and 59 hold-path cells to RVT, and
ended at +26.8 ps and +8.1 ps with no cell added, so every wire was kept.
The floorplan check and all nine own checks passed, and ``signoff run
signoff/lira_oct.toml`` gave ``SIGNOFF PASS lira_oct: 29 passed``, but the
base had 11,065 SLVT cells against release 1.2's 10,089. The ECO stage was
then run again with the SLVT recovery of ``3969c9d`` (every earlier stage up
to date): 9,777 SLVT cells with over 60 ps of setup moved to LVT and 445 of
them back, one slew driver went back to SLVT, and the stage ended at
+21.0 ps and +8.2 ps with 1,289 SLVT cells. ``make views``, ``make
views-commit`` and ``signoff run signoff/lira_oct.toml --record`` on that
database gave ``SIGNOFF PASS lira_oct: 29 passed; not applicable: frozen,
antenna, levels, faults, record``, and the views and ``runs/signoff.csv`` of
``3969c9d`` are that run's.

Run 43 was the ECO session of ``4627b42`` on run 40's routed database at
four threads. It ended at +21.0 ps and +8.1 ps with one hold buffer, and the
detailed router's passes read 624, 622, 622, 7, 6, 5, 5 and 0 violations.
``scripts/eco_wire_changes.tcl`` then counted the nets whose wires changed
against the session's lists, as listed in the following table.

=========  ====  ===================================================
Class      Nets  Cause
=========  ====  ===================================================
changed    1     the new buffer's nets
neighbour  1     the nets of the two cells beside it
swapped    6     nets of swapped cells beside rerouted clock nets
clock      224   the router's repair of clock-net spacing on M1 and M2
other      212   neighbours of those clock nets, rerouted in the same
                 passes
=========  ====  ===================================================

The same patch session, ``eco/metal_eco.tcl`` with the one-gate patch of
``tests/cases/metal_eco``, ran on run 43's database: one spare and one pin
changed, four nets rerouted, and the router ended clean.

3. Release run
==============

Run 44 was ``.ci/run`` in a fresh clone of ``67fcddc`` with an empty HOME,
beside run 42: rc 0 in 1,157 s. Run 45 was ``make signoff`` in a fresh clone
of ``3969c9d`` with an empty build folder at 10 threads. It took 5,394 s and
sign-off gave ``SIGNOFF PASS lira_oct: 30 passed; not applicable: frozen,
antenna, levels, faults``, with its figures equal to run 42's (setup at SS
+21.0 ps, hold at FF +8.2 ps, 1,289 SLVT cells, 136.6 mW). The make target
exited with status 2 on ``make report-eco-wires-bad``, whose case script
stopped on a wire with a patch rectangle (fixed in ``b14619f``, Release
Notes, section 1.6). Run 46 was a second
checkout of ``3969c9d`` at another path with its build folder linked to run
42's: ``make eco`` found every stage up to date and ran none, in 0.8 s.
Run 47 made the one-gate change of ``tests/cases/metal_eco`` on a copy of
run 42's build, at four threads: ``make metal-synth`` took 175 s, the patch
generator took ``spare_g7_3_and2b``, 9.8 um from the ``ack_in_ready`` port
buffer, and ``make metal-eco`` connected the spare and moved the one pin.
Two route attempts stopped on pins without access (DRT-1231) and lost those
nets' wires, and after the third the detailed router left 1,023 violations,
1,017 of them Metal Spacing between clock nets and VDD on M1 (330) and M2
(682), so the session stopped with an error. The same session had routed
clean on run 43's database. The stage still wrote its stamp, because a
failing step of a command joined by ``&&`` did not fail the stage under the
shell's ``-e``. The stage macro fails such a stage since ``7574621``, and a
scratch Makefile with the macro saw a failing list fail and a passing one
pass. ``signoff run signoff/lira_oct_metal.toml --only frozen,equiv,goals``
on the failed layout ended with SIGNOFF FAIL (equiv, frozen and goals), so
the metal-only path is not shown working on this base. Run 48 was ``.ci/run`` in a fresh clone of ``3969c9d``
with an empty HOME, beside runs 45 and 47: rc 0 in 1,053 s.

4. Not checked
==============

Runs 31 to 41 ran no sign-off, and their figures are the flow's own views
with the placement or global-route estimate.
