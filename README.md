# Lira-OCT

Lira-OCT is the remote-operation ordering and completion tracker of one 400G
port of an HPC NIC. It stamps each operation with its stream's next 24-bit
sequence number, merges acknowledgments into a 256-bit window per stream for
512 streams in two window pipes, parks fenced operations until their stream's
low-water mark reaches them, and sends completions against credits. A
100 MHz register ring resets, enables and disables streams and reads the
error counters. The block is `lira_oct`, closed with OpenROAD-flow-scripts on
ASAP7 cut to seven metals (M1 to M7) at 800 MHz, with 19 SRAM macros, and is
placed twice by the NIC in orientation R0.

![Lira-OCT placed by unit: pipe 0, pipe 1 and the common units around the 19 SRAM macros, with the 40 spare-cell groups](runs/run42_units.png)

## Status

Release 1.3 (commit `3969c9d`, Lira-OCT Release Notes, section 1) is a new
base of the block with release 1.2's function built from the RTL: the
error-counter clear, its bench and model are folded into `rtl/`, `tb/` and
`model/`, and the pins, outline, abstract and feed points stay release
1.0's. It is signed off by run 45, `make signoff` at 10 threads in a fresh
clone of `3969c9d` with an empty build folder: it gave `SIGNOFF PASS lira_oct: 30 passed; not applicable: frozen, antenna, levels, faults` in 5,394 s (1 h 30 min), with the committed views rebuilt equal (4 of 4) and the record within 2% (21 of 21). The make target itself exited with status 2, because the failing case of the ECO-wire count, `make report-eco-wires-bad`, stopped on a wire with a patch rectangle; the case is fixed in `b14619f` and failed its bad input as it must on run 42's equal database, but a whole `make signoff` at that commit was not run. The SRAM clocks now
lead the registers that launch into them, the string of delay buffers in
front of the register tree is cut, the chains are ordered by clock arrival,
the hold repair at global route uses the HB cells, and the ECO moves SLVT
cells with setup to spare back to LVT.

Later commits change documents and run records, `7574621` makes a stage
whose command is a list of steps fail when a step fails, and `b14619f` fixes
the ECO-wire failing case. Neither changes the block.

Release 1.2 (commit `db076e5`, Release Notes, section 2) was made on the
metal layers of release 1.1 and is signed off by run 23; release 1.1
(`f882de3`, section 3) by run 18 and release 1.0 (`3794386`, section 4) by
run 07. Each stays buildable from its own commit.

Open items:

- Hold buffers: 2,082 at the end (run 42), over the 2,000 aimed at. Global
  routing adds 610 to the 1,472 after CTS, most of them on functional paths
  between clock gates, because the routed gated trees spread more than the
  placement estimate shows. A trim of the gated domains by cell flavour at
  global route was tried on run 40's database and left the spread of the
  domain means at 31 ps against 34 ps, so it was not kept.
- `make signoff` at `3969c9d` exited with status 2 (run 45) on the crashed
  failing case above; a whole run at `b14619f` is still to be made.
- The ECO changes wires away from its edits: 442 nets for one hold buffer on
  run 40's database (run 43). They come from the detailed router's repair of
  clock-net spacing on M1 and M2, which a routed database shows even with no
  edit. `make report-eco-wires` counts them by class; its verdict is FAIL
  and is recorded.
- The metal-only stage did not route a one-gate change on a copy of run 42's
  build (run 47): the detailed router left 1,023 violations, Metal Spacing
  between clock nets and VDD on M1 and M2. The stage itself, its patch
  format and its failing case are in place, but a metal-only change on this
  base is not shown to work.
- Mutant survivors (run 28, on the bench that the lock now holds): 1 of the
  default draw, 5 of `--seed 7` and 3 of `--seed 23`, each with its verdict
  in the Verification Plan, section 4.3. Two rest on proofs of the fence
  unit that assume input rules of `lira_issue` which are not proved, and
  three on proofs written out by hand and not checked by a tool.
- Shift mode is not simulated, so the `test_mode` arm of the reset
  synchronizer is not covered. A ring reset in the decode cycle of a clear is
  reached only by cutting one ring cycle to a core period.
- The SRAM views are typical-only fakeram and fakeregfile models, so timing
  and power through the macros are estimates, and the GDS holds the macros
  as empty cells. The macros are 123.2 mW of the 136.6 mW.
- The two-copy integration check uses abstracts and runs no DRC or LVS on
  the test top.
- `eco/metal_eco.tcl` repeats about 12 lines of the ECO's route retry.

RTL freeze is at commit `17b9b7f`; the only RTL change since is release
1.2's error-counter clear, folded in at `3a76fcd`. The figures below are
from run 45 unless stated (sign-off record in `runs/signoff.csv`, renewed
by run 42), and the runs and their records are listed in `runs/README.rst`.

![Release 1.3: the clock nets as routed by tree, the SRAM feeds in bold](runs/run42_clock.png)

## Targets

The targets of release 1.3 are listed in the following table against the
measured figure and the run that gave it. Timing and power figures rest on
the typical-only SRAM views and are estimates for paths through the macros.

| Release 1.3 target | Release 1.2 (run 23) | Target | Measured | Run |
|---|---|---|---|---|
| Sign-off | PASS | SIGNOFF PASS, one clean `make signoff` | SIGNOFF PASS, 30 checks; `make signoff` exit 2 on one failing-case script, fixed in `b14619f` | run 45 |
| Setup at SS, func | +22.9 ps | >= +20 ps | +21.0 ps | run 45 sign-off |
| Hold at FF (SS, TT), func and shift | +7.0 ps | >= +5 ps | +8.2 ps (SS +20.7, TT +15.3) | run 45 sign-off |
| Hold buffers, all | 4,030 | <= 2,000 | 2,082, missed (1,472 after CTS) | run 42, `make report-hold-buffers` |
| Hold buffers on SRAM inputs | 2,053 | <= 400 | 357 | run 42 |
| Port-register clock spread | 50.9 ps | <= 62.5 ps | 51.4 ps | run 45 sign-off |
| Clock-pin slew at TT | 52.1 ps | <= 60 ps | 39.5 ps | run 45 sign-off |
| Standard-cell area | 9,376 um2 | lower | 9,168 um2 | run 45 sign-off |
| Placed cells without spares | 66,449 | lower | 64,173 | run 45, `make check-cell-count` |
| Power at TT, sign-off workload | 137.0 mW, cells 13.8 | lower | 136.6 mW, cells 13.4 | run 45 sign-off |
| SLVT cells | 10,089 (14.98%) | <= 10,089 | 1,289 (1.97% of 65,293) | run 45, `make check-slvt` |
| Slew at SS; IR drop | 286.8 ps; 2.48% / 2.78% | <= 320 ps; <= 3% | 312.2 ps (FF 319.1 ps); 2.47% / 2.78% | run 45 sign-off |
| Spare cells | 840 in 40 groups, 19.97 um | >= 1%, <= 25 um | 1,040 in 40 groups (1.63%), 19.94 um | run 45, `make check-spare-grid` |
| Pins, outline, abstract, integration | release 1.0's | equal; two-copy check | equal (400 pins, 534 M7 rectangles); pass | run 45 |
| ECO reroutes away from the change | 16,432 (release 1.1) | counted by class | 442, by class (Release Notes, section 1.4) | run 43 |
| Bench, coverage, mutants | 666 / 999 / 8 | lock equal, pass | lock equal; 666 / 999 / 8; 845 of 847 lines, 376 of 379 branches; 30 of 30, 19 of 20 | run 45 sign-off |
| CI | 1,081 s idle | about 20 min beside a flow run | 1,053 s at `3969c9d` beside run 45; 1,157 s at `67fcddc` beside run 42 | runs 48, 44 |

The targets of releases 1.2, 1.1 and 1.0 and their figures are in the
Lira-OCT Release Notes, sections 2.3, 3.3 and 4.4.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the
ASAP7 platform, Yosys with its built-in slang front end, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and, outside
CI, Debian's `rumur` for the protocol models, SymbiYosys (`sby`) with Yices
for the fence proofs, and GNU patch for the one-gate metal-only case.

## Use

The test command, which `.ci/run` calls, is

    make ci NUM_CORES=4

It runs the bench, coverage and mutants through `signoff`, the project's
own check scripts and report pictures on their failing cases, the flow
through legalized placement with the floorplan check and its failing case,
`signoff run --early` on the placed database, and the two-copy integration
check on that database's abstract.

`make fence-proofs` runs the proofs of two fence-unit mutants with SymbiYosys
(Verification Plan, section 4.3), about 25 minutes outside CI, and checks
that a control mutant fails them.

`make signoff` rebuilds everything from an empty build folder: the flow to
GDS with the clock-route check at global route, the ECO on the routed
database, the views, the floorplan check, the own checks, the failing cases
of the floorplan, clock-route, metal-only and ECO-wire checks, `early`,
`ci-integration`, the ECO-wire count and `signoff run
signoff/lira_oct.toml`. It runs at 10 threads (`NUM_CORES`), the count at
which the committed views were built, because a run repeats exactly only at
a fixed thread count. Stage stamps hash the content of each stage's inputs
with the project's paths relative to its root, so a second checkout at
another path that shares the build folder reruns nothing (run 46).

`make metal-eco METAL_PATCH=FILE` wires a metal-only change onto the spare
cells of the base, and `signoff run signoff/lira_oct_metal.toml` signs it off
against the changed RTL with the base as the frozen check's start
(Implementation Flow, section 7.5). On this base its route did not finish
clean (run 47, open items).

## Views

`make views` writes into `build/views` the GDS, the LEF abstract (reserved M7
tracks left open, M7 obstructions fixed at release 1.0's), Liberty for SS, TT
and FF in func (one session a corner, resting on the typical-only SRAM
views), the scan netlist with its chain table, the SPEF, the SDC of func and
shift, and the technology script. `make signoff` builds them, and the
abstract and the three Liberty models are also committed in `views/`, where
sign-off requires them to equal the ones just built. `make views-compare`
compares the abstract with release 1.0's and fails on a moved pin.
`make integration-check` places two abstracts on the NIC's feed grid and
routes buses across them on the reserved tracks; it does not run DRC or LVS
on the test top or test signal pin access. The placement rules and tables
are in the Lira-OCT Integration Notes.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/macros/` | simulation models of the SRAM macros |
| `model/` | reference model and the Murphi protocol models |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode: func, shift and the flow's own |
| `flow/` | ORFS configuration, floorplan, power grid, scan, spare cells, stage hooks and ECO |
| `scripts/` | technology script, own sign-off checks, reports |
| `signoff/` | sign-off configurations of the block and of a metal-only change, locked limits, feed points |
| `eco/` | the metal-only stage: its make rules, patch session, netlist dump and path report |
| `doc/` | specification, interface, floorplan, flow, verification, review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `views/` | committed abstract and Liberty, release 1.0's abstract for comparison |
| `tests/cases/` | inputs written by the project for its own checks |
