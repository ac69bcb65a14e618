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

![Lira-OCT placed by unit: pipe 0, pipe 1 and the common units around the 19 SRAM macros, with the 40 spare-cell groups](runs/run52_units.png)

## Status

Release 1.3 (commit `203dfcc`, Lira-OCT Release Notes, section 1) is a new
base of the block with release 1.2's function built from the RTL: the
error-counter clear, its bench and model are folded into `rtl/`, `tb/` and
`model/`, and the pins, outline, abstract and feed points stay release
1.0's. **Release 1.3 is not signed off**: its 63,919 placed cells miss the
required about 48,000 (36,000 to 60,000), listed in `signoff/pending` as
`cell_count`, while sign-off itself gave SIGNOFF PASS (run 53) and every
other own check passed. Run 53 was `make signoff` at 10 threads in a fresh
clone of `203dfcc` with an empty build folder: the make target exited with
status 0 after 4,893 s (1 h 22 min) and sign-off gave `SIGNOFF PASS
lira_oct: 30 passed; not applicable: frozen, antenna, levels, faults`, with
the committed views rebuilt equal (4 of 4) and the record within 2% (21 of
21). The SRAM clocks lead the registers that launch into
them, the string of delay buffers in front of the register tree is cut, the
chains are ordered by clock arrival, the hold repair at global route uses
the HB cells, clock nets that the global router made far slower than CTS's
estimate are split before that repair, and the ECO moves SLVT cells with
setup to spare back to LVT. The hold buffers came to 1,831 against the 2,000
aimed at. Every target of the release is met except the placed-cell count.

The ECO and the metal-only stage route with the clock nets' non-default
rules taken off the nets that they leave alone, and the one-gate metal-only
case routed clean on a copy of the first build's base (run 51) and on a copy
of the release base, where sign-off's frozen, equivalence, routing, DRC,
LVS and macro checks passed (run 55). The first build of the release,
commit `3969c9d` without the split, gave SIGNOFF PASS in run 49, a clean
`make signoff` of `30c1efc`.

The block is the same at `HEAD`. Run 56, `make signoff` at 10 threads in a
fresh clone of `14669e8` with an empty build folder, exited with status 0
after 6,621 s; sign-off gave `SIGNOFF PASS lira_oct: 29 passed; not
applicable: lock, frozen, antenna, levels, faults` with run 53's figures
(the lock check has nothing to compare in a clone outside the project's
own folder), and the own checks gave `OPEN`: eight passed and the
placed-cell count missed, as listed (`runs/run56_cell_count.rst`). Sign-off's
size check under the locked limits of `HEAD` passes release 1.3's
synthesized netlist at 56,881 cells, buffers and ties aside, against its bar
of 72,000 (run 59), and the whole sign-off on run 56's build with those
limits gave `SIGNOFF PASS lira_oct: 29 passed; not applicable: lock, frozen,
antenna, levels, faults` with run 53's figures (run 60); CI passed in 1,409 s
(run 61). The records are in `runs/run59_size.rst`.

The directed interface tests of `tests/spec/` (Verification Plan, section
3.4) pass, and their op_in_depth test catches seed 7 mutant 108. Run 67,
`make signoff` at 10 threads in a fresh clone of `a0752eb` with an empty
build folder, exited with status 0 after 6,784 s: the block was rebuilt
with run 53's figures, sign-off gave `SIGNOFF PASS lira_oct: 29 passed; not
applicable: lock, frozen, antenna, levels, faults`, the views were rebuilt
equal, the directed tests passed and caught the mutant, and the own checks
gave `OPEN` with the placed-cell count missed as listed. CI passed in
1,306 s at that commit (run 66). The records are in
`runs/run63_spec_tests.rst`.

Release 1.2 (commit `db076e5`, Release Notes, section 2) was made on the
metal layers of release 1.1 and gave SIGNOFF PASS in run 23; release 1.1
(`f882de3`, section 3) in run 18 and release 1.0 (`3794386`, section 4) in
run 07. Their placed cells (66,449, 66,449 and 72,948) lie above the
required range as well. Each stays buildable from its own commit.

Open items:

- The block places 63,919 cells without spares (run 53), 1.33 times the
  required about 48,000, outside the 0.75 to 1.25 that `make
  check-cell-count` passes. The miss comes mostly from the RTL (Block
  Specification, section 7.5.1) and is listed in `signoff/pending` under
  `cell_count`, so `make own-checks` and `make ci` report it as open.
- The ECO's route with the rules off has not run on a release base, since
  the release ECOs add no cell; the 442 nets that run 43 changed away from
  one hold buffer were counted before the change.
- Sign-off's frozen check counts 227 rerouted nets for the metal-only case
  (runs 51 and 55), where the project's wire comparison finds 4 changed
  nets and one new one: in run 51 the router marked the segments of 119
  untouched clock nets TAPER in the DEF, with the same geometry. The case itself fails the locked bench and
  an output budget, as a change of the port's behaviour must, so it shows
  the stage and is no releasable change.
- The port-register clock spread is 59.0 ps of the 62.5 ps allowed, 7.6 ps
  more than run 45's.
- Mutant survivors (run 28, on the bench that the lock now holds): 1 of the
  default draw, 5 of `--seed 7` and 3 of `--seed 23`, each with its verdict
  in the Verification Plan, section 4.3. Two rest on proofs of the fence
  unit that assume input rules of `lira_issue` which are not proved, and
  three on proofs written out by hand and not checked by a tool. Seed 7
  mutant 108, which lowers `op_in_ready` before the two-entry input
  register is full, is caught by op_in_depth of the directed interface
  bench (`make spec-tests-mutant`, run 65), which sign-off's mutant check
  does not run.
- Shift mode is not simulated, so the `test_mode` arm of the reset
  synchronizer is not covered. A ring reset in the decode cycle of a clear is
  reached only by cutting one ring cycle to a core period.
- The SRAM views are typical-only fakeram and fakeregfile models, so timing
  and power through the macros are estimates, and the GDS holds the macros
  as empty cells. The macros gave 123.2 mW of run 45's 136.6 mW.
- The two-copy integration check uses abstracts and runs no DRC or LVS on
  the test top.
- Repeated code: `eco/metal_eco.tcl` repeats about 12 lines of the ECO's
  route retry, and `flow/hooks/clock_split.tcl` and `flow/hooks/post_cts.tcl`
  each find the clock nets driven by a buffer (12 lines). The directed
  interface bench repeats the locked bench's port declarations and design
  instance (52 lines), since the locked bench cannot be changed to share
  them.

RTL freeze is at commit `17b9b7f`; the only RTL change since is release
1.2's error-counter clear, folded in at `3a76fcd`. The figures below are
from run 53 unless stated (sign-off record in `runs/signoff.csv`, renewed
by run 52), and the runs and their records are listed in `runs/README.rst`.

![Release 1.3: the clock nets as routed by tree, the SRAM feeds in bold](runs/run52_clock.png)

## Targets

The targets of release 1.3 are listed in the following table against the
measured figure and the run that gave it. Timing and power figures rest on
the typical-only SRAM views and are estimates for paths through the macros.

| Release 1.3 target | Release 1.2 (run 23) | Target | Measured | Run |
|---|---|---|---|---|
| Sign-off | PASS | SIGNOFF PASS, one clean `make signoff` | SIGNOFF PASS, 30 checks; `make signoff` exit 0 in 4,893 s | run 53 |
| Setup at SS, func | +22.9 ps | >= +20 ps | +22.4 ps | run 53 sign-off |
| Hold at FF (SS, TT), func and shift | +7.0 ps | >= +5 ps | +7.9 ps (SS +21.8, TT +16.3) | run 53 sign-off |
| Hold buffers, all | 4,030 | <= 2,000 | 1,831 (1,472 after CTS) | run 52, `make report-hold-buffers` |
| Hold buffers on SRAM inputs | 2,053 | <= 400 | 358 | run 52 |
| Port-register clock spread | 50.9 ps | <= 62.5 ps | 59.0 ps | run 53 sign-off |
| Clock-pin slew at TT | 52.1 ps | <= 60 ps | 39.5 ps | run 53 sign-off |
| Standard-cell area | 9,376 um2 | lower | 9,144 um2 | run 53 sign-off |
| Placed cells without spares | 66,449 | about 48,000 (36,000 to 60,000) | 63,919 (1.33 times), miss | runs 53 and 56, `make check-cell-count` |
| Power at TT, sign-off workload | 137.0 mW, cells 13.8 | lower | 136.6 mW | run 53 sign-off |
| SLVT cells | 10,089 (14.98%) | <= 10,089 | 1,168 (1.80% of 65,039) | run 53, `make check-slvt` |
| Slew at SS; IR drop | 286.8 ps; 2.48% / 2.78% | <= 320 ps; <= 3% | 303.2 ps (FF 276.1 ps); 2.47% / 2.78% | run 53 sign-off |
| Spare cells | 840 in 40 groups, 19.97 um | >= 1%, <= 25 um | 1,040 in 40 groups (1.64%), 19.94 um | run 53, `make check-spare-grid` |
| Pins, outline, abstract, integration | release 1.0's | equal; two-copy check | equal (400 pins, 534 M7 rectangles); pass | run 53 |
| ECO reroutes away from the change | 16,432 (release 1.1) | counted by class | 442, by class (Release Notes, section 1.4); none in the release ECO, which adds no cell | runs 43, 53 |
| Bench, coverage, mutants | 666 / 999 / 8 | lock equal, pass | lock equal; 666 / 999 / 8; 845 of 847 lines, 376 of 379 branches; 30 of 30, 19 of 20 | run 53 sign-off |
| CI | 1,081 s idle | about 20 min beside a flow run | 849 s at `203dfcc` beside run 53; 1,214 s at `14669e8` beside run 56; 1,409 s at `7151c7c` beside run 60; 1,306 s at `a0752eb` beside run 67 | runs 54, 57, 61, 66 |

The targets of releases 1.2, 1.1 and 1.0 and their figures are in the
Lira-OCT Release Notes, sections 2.3, 3.3 and 4.4.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the
ASAP7 platform, Yosys with its built-in slang front end, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and, outside
CI, Debian's `rumur` for the protocol models, SymbiYosys (`sby`) with Yices
for the fence proofs, and GNU patch for the one-gate metal-only case and
the mutant case of the directed interface tests.

## Use

The test command, which `.ci/run` calls, is

    make ci NUM_CORES=4

It runs the bench, coverage and mutants through `signoff`, the project's
own check scripts and report pictures on their failing cases, the flow
through legalized placement with the floorplan check and its failing case,
the placed-cell count of that database against `signoff/pending`,
`signoff run --early` on the placed database, the two-copy integration
check on that database's abstract, and the directed interface tests of
`tests/spec/` (`make spec-tests`, Verification Plan, section 3.4).

`make fence-proofs` runs the proofs of two fence-unit mutants with SymbiYosys
(Verification Plan, section 4.3), about 25 minutes outside CI, and checks
that a control mutant fails them.

`make signoff` rebuilds everything from an empty build folder: the flow to
GDS with the clock-route check at global route, the ECO on the routed
database, the views, the floorplan check, the own checks, the failing cases
of the floorplan, clock-route, metal-only and ECO-wire checks, `early`,
`ci-integration`, the directed interface tests and their mutant case
(`make spec-tests-mutant`), the ECO-wire count and `signoff run
signoff/lira_oct.toml`. It runs at 10 threads (`NUM_CORES`), the count at
which the committed views were built, because a run repeats exactly only at
a fixed thread count. Stage stamps hash the content of each stage's inputs
with the project's paths relative to its root, so a second checkout at
another path that shares the build folder reruns nothing (run 46).

`make metal-eco METAL_PATCH=FILE` wires a metal-only change onto the spare
cells of the base, and `signoff run signoff/lira_oct_metal.toml` signs it off
against the changed RTL with the base as the frozen check's start
(Implementation Flow, section 7.5). On a copy of the release build the
one-gate case of `tests/cases/metal_eco` routed clean and passed the frozen,
equivalence, routing, DRC, LVS and macro checks (run 55).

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
| `tests/probes/` | the stage trace of the latency test (`make latency-trace`) |
