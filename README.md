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

![Lira-OCT placed by unit: pipe 0, pipe 1 and the common units around the 19 SRAM macros, with the 40 spare-cell groups](runs/run13_units.png)

## Status

Release 1.2 (commit `db076e5`, Lira-OCT Release Notes, section 1) lets a
write clear an error counter, made on the metal layers of release 1.1 with
its spare cells. It is signed off: run 23, `make signoff`
at 10 threads in a fresh clone of `db076e5` with an empty build folder, took
6,934 s (1 h 56 min) and gave `SIGNOFF PASS lira_oct: 31 passed; not
applicable: antenna, levels, faults`, with sign-off's frozen check on
release 1.1's base applicable and passed. The rebuilt base matched the
digest recorded from a clean build of release 1.1 (run 19) on all 56 rows,
and the floorplan check, all nine own checks and the failing cases passed.
The clear uses 50 spare cells and rewires 262 pins; no cell was added,
moved, resized or removed.

The bench of release 1.2 was extended afterwards; its commit is `a654c10`
(Release Notes, section 1.6), which changes no RTL, flow script or
constraint: tests for the mutant survivors of three draws and for the ring
reset in a clear's decode cycle, as `eco/mutant_tests_bench.patch`. Its
partial run, run 29, `signoff run signoff/lira_oct_eco.toml --only
bench,gatesim,coverage,mutants --record` at `a654c10` on run 23's build,
passed all four checks (24 of 24 gate-level runs) and ended with `SIGNOFF
PARTIAL`, as every `--only` run does. Release 1.2 itself stays the block of
`db076e5`, signed off by run 23.

Release 1.1 (commit `f882de3`, Lira-OCT Release Notes, section 2) is
signed off: run 18, `make signoff` in a fresh clone, gave `SIGNOFF PASS
lira_oct: 30 passed`. It added the spare cells, recovered most hold buffers,
kept release 1.0's pins and abstract and put the committed views under
sign-off. Release 1.0 (commit `3794386`, Release Notes, section 3) is signed
off by run 07. Release 1.1 stays buildable from its commit, and release 1.2's
`make eco` rebuilds its layout unchanged, since the release 1.1 RTL, flow
scripts and constraints are kept; release 1.2's RTL, model and bench changes
are the patches in `eco/`.

Open items:

- The router changed the wires of 432 nets away from the change in run 22,
  because its passes work over the whole die. Only sign-off's checks cover
  them.
- Spare groups g6_3, g6_4, g7_3 and g7_4, next to the core port, gave up
  their only non-inverting 2-input cells, three of them their AOI/OAI cells.
  790 spare cells (1.20%) are left.
- A ring reset that the core sees in the decode cycle of a clear is reached
  only by cutting one ring cycle to a core period, which stands in for two
  synchronizer bits that resolve a core cycle apart.
- Mutant survivors after the new tests (run 28): 1 of the default draw,
  5 of `--seed 7` and 3 of `--seed 23`, whose fresh figure (run 26) had 4
  survivors in the all class and 2 in control. Each has its verdict in the
  Verification Plan, section 4.3. Two rest on proofs of the fence unit that
  assume input rules of `lira_issue` which are not proved, and three on
  proofs written out by hand and not checked by a tool.
- Shift mode is not simulated, so the `test_mode` arm of the reset
  synchronizer is not covered.
- The stage hashes of the Makefile include the absolute path of the
  platform copy, so a checkout at another path reruns every stage from
  synthesis even with the same content.
- Hold buffers on macro inputs: 2,053 of the 4,030 (run 13's classes), the
  SRAM clock arriving about 26 ps after the registers that launch into it.
- A placement change can route a clock net far longer than CTS estimated
  (run 16); the flow has no check for it before hold repair.
- The SLVT share is 14.98%, just under release 1.1's 15%.
- The SRAM views are typical-only fakeram and fakeregfile models, so timing
  and power through the macros are estimates, and the GDS holds the macros
  as empty cells.
- The two-copy integration check uses abstracts and runs no DRC or LVS on
  the test top.
- The ECO's setup and hold swap procedures repeat about 35 lines of path
  walking (`flow/eco/eco_fix.tcl`), and the search for port registers is
  written twice. They stay as they are until a release rebuilds the base,
  and `eco/metal_eco.tcl` repeats about 12 lines of that ECO's route retry
  for the same reason.

RTL freeze is at commit `17b9b7f`; the only RTL change since is release
1.2's patch `eco/error_clear_rtl.patch`. The figures below are from run 23
for release 1.2 (sign-off record in `runs/signoff.csv`, renewed by run 22,
and its bench figures by run 29), runs 26, 28 to 30 for the bench commit,
run 18 for release 1.1 and run 07 for release 1.0; the runs and their
records are listed in `runs/README.rst`.

![Release 1.2: the 50 used spare cells, the new nets and the other rerouted nets of run 22](runs/run22_change.png)

## Targets

The targets of release 1.2 are listed in the following table against the
measured figure and the run that gave it. Timing and power figures rest on
the typical-only SRAM views and are estimates for paths through the macros.

| Release 1.2 target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off with frozen, equiv, rtl and rebuilt | SIGNOFF PASS | PASS, 31 checks, all four applicable | run 23 |
| Base digest equal to release 1.1's (run 19) | equal | 56 of 56 rows | run 23, `make base-digest` |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0; 547 nets rerouted | run 23 sign-off frozen |
| Setup at SS, func | >= +20 ps | +22.9 ps (TT +196.0, FF +280.1) | run 23 sign-off |
| Hold at FF, func and shift | >= +5 ps | +7.0 ps (SS +23.4, TT +14.1) | run 23 sign-off |
| New paths: setup at SS, hold at FF, slew | met | +370.9 ps, +79.4 ps, 225.1 ps | run 23, `make report-clear-paths` |
| Slew at SS | <= 320 ps | 286.8 ps | run 23 sign-off |
| IR drop per rail | <= 3% | VDD 2.48%, VSS 2.78% | run 23 sign-off |
| SLVT share | 14.98%, unchanged | 14.98% | run 23, `make check-slvt` |
| Spare cells left | >= 1% | 790 (1.20%), four groups listed | run 23, `make check-spare-grid` |
| Die, pins, abstract pins and M7 obstructions | as release 1.0 | equal (400 pins, 534 obstructions) | run 23, `make views-compare` |
| Two-copy integration check | pass | pass, both bad placements fail | run 23 |
| Committed views rebuilt | equal | 4 of 4 | run 23 sign-off |
| Bench | 666, 999, 8 or better | 666, 999, 8; 4.9 to 5.7 s CPU for all runs at `a654c10` | run 23 sign-off; run 28 |
| Coverage, mutants | pass | 99.5% / 98.7%, 93.3% / 85% | run 23 sign-off |
| Bench at `a654c10`: bench, gatesim, coverage, mutants | pass | pass; 845 of 847 lines, 376 of 379 branches, 30/30 and 19/20 | run 29 (partial) |
| Mutant draws `--seed 7`, fresh `--seed 23` | 26 of 30, 14 of 20 | 27 and 18 (run 28); 26 and 18 as drawn (run 26), 29 and 18 with its tests (run 28) | runs 26, 28 |
| Power (sign-off workload, TT) | none | 137.0 mW | run 23 sign-off |
| CI | about 20 min | 1,081 s (18 min) at `a654c10` on an otherwise idle machine, rc 0 | `.ci/run` in a fresh clone, empty HOME, `NUM_CORES=4` (run 30) |

The targets of release 1.1 and 1.0 and their figures are in the Lira-OCT
Release Notes, sections 2.3 and 3.4.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the
ASAP7 platform, Yosys with its built-in slang front end, OpenROAD, Verilator,
GNU patch,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and, outside
CI, Debian's `rumur` for the protocol models and SymbiYosys (`sby`) with
Yices for the fence proofs.

## Use

The test command, which `.ci/run` calls, is

    make ci NUM_CORES=4

It applies the patches of `eco/` to a copy of the sources, runs the bench,
coverage and mutants of release 1.2 through `signoff`, and runs the
project's own check scripts and report pictures on their failing cases. It
then runs release 1.1's flow, which release 1.2 changes only on the metal
layers, through placement with the floorplan check and its failing case,
`signoff run --early` on the placed database, and the two-copy integration
check on that database's abstract.

`make fence-proofs` runs the proofs of two fence-unit mutants with SymbiYosys
(Verification Plan, section 4.3), about 25 minutes outside CI, and checks
that a control mutant fails them.

`make signoff` rebuilds everything from an empty build folder: release
1.1's flow to GDS and its ECO (the base), the base digest against
`eco/base_1_1.digest`, the synthesis of the patched RTL, the metal-only
change (`make metal-eco`), the views, the floorplan check, the own checks,
the failing cases of the digest and the derivation, the flow checks of
`make ci` on the rebuilt base (`check-floorplan-bad`, `early`, `ci-integration`),
`signoff run signoff/lira_oct_eco.toml` and the report of the new paths. It
runs at 10 threads (`NUM_CORES`), the count at which the base digest was
recorded and the committed views were built, because a run repeats exactly
only at a fixed thread count. Run 23 took 1 h 56 min on a 15-core machine that ran a CI check beside it for part of the time.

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
| `signoff/` | sign-off configurations of the base and of the metal-only change, locked limits, feed points |
| `eco/` | release 1.2's RTL, model and bench patches, base digest and the metal-only change's scripts |
| `doc/` | specification, interface, floorplan, flow, verification, review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `views/` | committed abstract and Liberty, release 1.0's abstract for comparison |
| `tests/cases/` | inputs written by the project for its own checks |
