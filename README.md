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

Release 1.0 (commit `3794386`, Lira-OCT Release Notes, section 2) is signed
off: run 07 gave `SIGNOFF PASS lira_oct: 28 passed`, and `--release` 29
passed.

Release 1.1 (commit `f882de3`, Lira-OCT Release Notes, section 1) is
signed off: run 18, `make signoff` at 10 threads in a fresh clone of
`f882de3` with an empty build folder, took 7,240 s (2 h 1 min) and gave `SIGNOFF PASS
lira_oct: 30 passed`, and the floorplan check and all nine own checks
passed. It adds 40 groups of spare cells for metal-only changes (Lira-OCT
Implementation Flow, section 7), regroups the scan chains by clock leaf,
repairs hold in the flow with 10 ps of margin and closes it in the ECO on a
view that agrees with sign-off, routes signals on M2 to M6 so that the
abstract keeps release 1.0's pins and M7 obstructions, and puts the
committed views in `views/` under sign-off. The ECO now splits a net that
is still over the slew limit after its driver swap (one net of pipe 0's
window, 72 loads, 338 ps against 320 ps in runs 13 and 14), which was the
one failing check of those runs.

Open items:

- Hold buffers on macro inputs: 2,053 of the 4,030 (run 13's classes), the
  SRAM clock arriving about 26 ps after the registers that launch into it.
- The ECO's incremental route passes over the whole die: on run 17, 16,432
  of 67,180 nets changed capacitance for one new buffer, and the first pass
  left 3,940 violations that later passes cleared. An ECO that adds more
  cells may not route clean.
- A placement change can route a clock net far longer than CTS estimated:
  a fanout limit of 48 (run 16) did so to one net of pipe 0's `y_clk`
  tree, and hold at global routing fell to -136.5 ps. The flow has no
  check for it before hold repair.
- The SLVT share is 14.98%, just under the 15% of release 1.1, and CI's
  1,187 s is just under its 20 minutes; with a flow run beside it, CI took
  1,313 s.
- The SRAM views are typical-only fakeram and fakeregfile models, so timing
  and power through the macros are estimates, and the GDS holds the macros
  as empty cells.
- The two-copy integration check uses abstracts and runs no DRC or LVS on
  the test top.
- The ECO's setup and hold swap procedures repeat about 35 lines of path
  walking (`flow/eco/eco_fix.tcl`), and the search for port registers is
  written twice, in the ECO and in the CTS hook. Merging them changes the
  ECO stage, so it waits for a release that reruns it.

RTL freeze is at commit `17b9b7f`; release 1.1 changes no RTL. The figures
below are from run 07 for release 1.0 and from run 18 for release 1.1
(sign-off record in `runs/signoff.csv`, renewed for the cell area by run 13);
the runs and their records are listed in `runs/README.rst`.

## Targets

Each target of the specification is listed against the measured figure and
the run that gave it. Timing and power figures rest on the typical-only SRAM
views and are estimates for paths through the macros.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, func | >= 0 ps | +31.7 ps (TT +229.1, FF +299.3) | run 07 sign-off |
| Hold at SS and FF, func and shift | >= 0 ps | +29.3 ps SS, +14.7 ps TT, +1.0 ps FF | run 07 sign-off |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | met | run 07 sign-off |
| Acknowledgments per 1,000 cycles | >= 660 | 666 | run 07 sign-off, bench `test=workload` |
| Operations per 1,000 cycles | >= 990 | 999 | run 07 sign-off, bench `test=workload` |
| Acknowledgment in to completion out | <= 11 cycles | 8 | run 07 sign-off, bench `test=latency` |
| Static IR drop per rail | <= 3% | VDD 2.48% (17.3 mV), VSS 2.78% (19.5 mV) | run 07 sign-off |
| SLVT share of instances | <= 35% | 13.98% | run 07, `make check-slvt` |
| No shape on V7, M8, V8, M9 | none | none | run 07, `make check-upper-layers` |
| No wire on a reserved M7 track | none | none in the database or the GDS | run 07, `make check-reserved-odb check-reserved-gds` |
| DRC, LVS | clean | 0 and clean | run 07 sign-off |
| Placed cells | first estimate about 48,000; corrected plan 68,400 | 72,948 (1.066 of the plan) | run 07, `make check-cell-count` |
| Die area (specification's band) | 32,050 to 32,660 um2 | 32,364 um2 (219.840 x 147.216 um) | run 07 sign-off |
| Starting utilization | 52 +- 1% | 52.02% (57.04% at the end) | run 07, `make check-utilization` |
| SRAM macros | 19 | 19 | run 07 sign-off |
| Power (sign-off workload, TT) | none | 137.1 mW | run 07 sign-off |


The targets of release 1.1 are listed in the following table with run 18's
figures.

| Release 1.1 target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks; worst slew 286.8 ps against 320 ps | run 18 |
| Hold buffers | <= 5,000 (1.0: 10,749) | 4,030 | run 18, `make check-cell-count` |
| Placed cells without spares | <= 67,500 (1.0: 72,948) | 66,449 | run 18, `make check-cell-count` |
| Hold at FF, func and shift | >= +5 ps | +7.1 ps (SS +23.3, TT +16.2) | run 18 sign-off |
| Setup at SS, func | >= +20 ps | +23.1 ps (TT +196.0, FF +280.1) | run 18 sign-off |
| SLVT share | <= 15% | 14.98% | run 18, `make check-slvt` |
| Spare cells | >= 1% of logic cells, within 25 um | 840 (1.27%), worst 19.97 um | run 18, `make check-spare-grid` |
| IR drop per rail | <= 3% | VDD 2.48%, VSS 2.78% | run 18 sign-off |
| Clock slew at TT, port skew at SS | 60 ps, 62.5 ps | 52.0 ps, 50.9 ps | run 18 sign-off |
| Abstract equal to release 1.0's | pins and M7 obstructions | equal (400 pins, 534 obstructions) | run 18, `make views-compare` |
| Committed views rebuilt | equal | 4 of 4 | run 18 sign-off |
| Bench | 666, 999, 8 or better | 666, 999, 8 | run 18 sign-off |
| CI | green within 20 min | passed in 1,187 s with the machine otherwise idle (1,313 s at `f882de3` with run 18 beside it) | `.ci/run` in a fresh clone of `8407b92`, empty HOME, `NUM_CORES=4` |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the
ASAP7 platform, Yosys with its built-in slang front end, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and, outside
CI, Debian's `rumur` for the protocol models.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the bench, coverage and mutants through `signoff`, the project's
own check scripts and the report pictures on their failing cases, the flow
through placement with the floorplan and scan check, `signoff run --early`
on the placed database, and the two-copy integration check on the placed
database's abstract with its two failing placements.

`make signoff` rebuilds everything from an empty build folder: the flow to
GDS, the routed-database ECO, the views, the floorplan check, the own checks
and the whole `signoff run`. It runs at 10 threads (`NUM_CORES`), the count
at which the committed views were built, because a run repeats exactly only
at a fixed thread count. Run 18 took 2 h 1 min on a 15-core machine that
was running another sign-off and a CI check beside it for part of the time.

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
| `signoff/` | sign-off configuration, locked limits, feed points, pending list |
| `doc/` | specification, interface, floorplan, flow, verification, review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `views/` | committed abstract and Liberty, release 1.0's abstract for comparison |
| `tests/cases/` | inputs written by the project for its own checks |
