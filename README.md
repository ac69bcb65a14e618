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

![Lira-OCT placed by unit: pipe 0, pipe 1 and the common units around the 19 SRAM macros](runs/run05_units.png)

## Status

The block is **signed off**: run 07, the whole `signoff run` on the ECO
database of run 05, gave `SIGNOFF PASS lira_oct: 28 passed`, and every own
check passed on the same database. Run 05 was `make signoff` from an empty
build folder at commit `2de6e1a`; its ECO stage stopped at fill, and the ECO
was run again with `make eco` from commit `dfb5e54`, whose changes touch only
the ECO script, followed by the floorplan check, the own checks and the
sign-off. A single uninterrupted `make signoff` at the release commit has not
been run yet. Release 1.0 is the state of this commit (Lira-OCT Release 1.0
Notes): `signoff run signoff/lira_oct.toml --release` on the same database
gave `SIGNOFF PASS lira_oct: 29 passed`, and `make views` and
`make integration-check integration-check-bad` ran on it.

Open items, none of them a sign-off miss:

- Hold at FF is +1.0 ps in func and shift, less than the 4 to 6 ps that
  hold inside a block loses in flat timing at the top. The flow's 20 ps hold
  margin is read in a two-corner session and does not carry to sign-off.
- The SRAM views are typical-only fakeram and fakeregfile models, so timing
  and power through the macros are estimates, and the GDS holds the macros
  as empty cells.
- The two-copy integration check uses abstracts and runs no DRC or LVS on
  the test top.

RTL freeze is at commit `17b9b7f`. The figures below are from run 07
(sign-off record in `runs/signoff.csv`) unless named otherwise; the runs and
their records are listed in `runs/README.rst`.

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
GDS, the routed-database ECO, the floorplan check, the own checks and the
whole `signoff run`. It takes about two hours on 8 threads.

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
