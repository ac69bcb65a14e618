#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# =============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import (NetlistError, PHYSICAL_ONLY, cell_kind, find_top, leaf_paths,
                            normal_name, read_netlist)

CHAIN_CLOCKS = {index: "clk_core" for index in range(7)}
CHAIN_CLOCKS[7] = "clk_ring"

KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]

# Spare flops have no scan twin and stay outside the chains, so they are known
# by their top-level name (spare_g<column>_<row>_<cell>) and left out of the
# shift. RTL registers may also be called spare_*, deeper in the hierarchy.
SPARE_FLOP = re.compile(r"^(DFF|SDF)")
SPARE_NAME = re.compile(r"^spare_g\d+_\d+_")

INPUTS_LOW = [
    ("op_in_valid", 1), ("op_in_data", 65), ("op_out_ready", 1), ("ack_in_valid", 1),
    ("ack_in_data", 121), ("cpl_credit", 1), ("ring_in_data", 8), ("ring_in_frame", 1),
    ("ring_node_id", 4),
]
OUTPUTS_OPEN = [
    "op_in_ready", "op_out_valid", "op_out_data", "ack_in_ready", "cpl_valid", "cpl_data",
    "ring_out_data", "ring_out_frame",
]


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(2)


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

def read_chains(path):
    """Chain report of the stitching script: a 'chain N LENGTH HEAD TAIL' line, then its flops."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read chain report {path}: {error.strerror}")
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0]
        if not text.strip():
            continue
        fields = text.split()
        if not text[0].isspace():
            if len(fields) != 5 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            index = int(fields[1])
            if index in chains:
                fail(f"{path}:{number}: chain {index} listed twice")
            if index not in CHAIN_CLOCKS:
                fail(f"{path}:{number}: chain {index} is outside 0 to 7")
            current = {"clock": CHAIN_CLOCKS[index], "length": int(fields[2]),
                       "first": fields[3], "last": fields[4], "flops": []}
            chains[index] = current
        elif current is not None and len(fields) == 1:
            current["flops"].append(fields[0])
        else:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")

    missing = sorted(set(CHAIN_CLOCKS) - set(chains))
    if missing:
        fail(f"{path}: no line for chain {', '.join(map(str, missing))}")
    seen = {}
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        if chain["length"] < 1 or len(flops) != chain["length"]:
            fail(f"{path}: chain {index} has length {chain['length']} but lists {len(flops)} flops")
        if flops[0] != chain["first"] or flops[-1] != chain["last"]:
            fail(f"{path}: chain {index} lists {flops[0]} to {flops[-1]}, not its head and tail")
        for flop in flops:
            if flop in seen:
                fail(f"{path}: {flop} is in chain {seen[flop]} and chain {index}")
            seen[flop] = index
    return chains


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def write_models(kit, work, used_masters):
    """Kit models in every threshold flavour, with a clock-to-output delay on flops."""
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    defined = set()
    files = []
    for name in KIT_MODELS:
        source = kit / name
        if not source.is_file():
            fail(f"missing cell model {source}")
        text = source.read_text()
        if "SEQ" in name:
            # Zero-delay flops race through a buffered clock tree, because a
            # flop near the root updates before a deep leaf has seen the edge.
            # A 10 ps output delay lets every clock edge settle first.
            text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.01 (\2,", text, flags=re.M)
        for flavour in FLAVOURS:
            variant = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
            variant = variant.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            if flavour != "R":
                variant = primitive.sub("", variant)
            target = work / f"{source.stem}_{flavour}.v"
            target.write_text(variant)
            files.append(target)
            defined.update(re.findall(r"^module\s+(\w+)", variant, re.M))

    # Fill, decap and tap cells have no function
    empty = sorted(master for master in used_masters
                   if PHYSICAL_ONLY.match(master) and master not in defined)
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {master};\nendmodule\n" for master in empty))
    files.append(stubs)
    defined.update(empty)
    return files, defined


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def escape_path(components):
    parts = []
    for component in components:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", component):
            parts.append(component)
        else:
            parts.append("\\" + component + " ")
    return ".".join(parts)


def output_pin(master):
    return "QN" if master.startswith("SDF") or "QN" in master else "Q"


def write_testbench(path, top, chains, patterns, cycles):
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  reg clk_core = 1'b0;",
        "  reg clk_ring = 1'b0;",
        "  reg [7:0] scan_in = 8'd0;",
        "  wire [7:0] scan_out;",
        "  integer core_cycle = 0;",
        "  integer ring_cycle = 0;",
        "",
        "  always #5 clk_core = ~clk_core;",
        "  initial begin",
        "    #2.5;",
        "    forever #5 clk_ring = ~clk_ring;",
        "  end",
        "",
    ]
    for index in sorted(chains):
        bits = patterns[index]
        lines.append(f"  reg [CYCLES-1:0] pattern_{index} = {cycles}'b{''.join(str(b) for b in reversed(bits))};")
    lines.append("")

    # Device under test
    lines.append(f"  {top} dut (")
    connections = [
        ".clk_core (clk_core)", ".clk_ring (clk_ring)", ".rst_core_n (1'b1)", ".rst_ring_n (1'b1)",
        ".scan_en (1'b1)", ".test_mode (1'b1)", ".scan_in (scan_in)", ".scan_out (scan_out)",
    ]
    connections += [f".{name} ({width}'d0)" for name, width in INPUTS_LOW]
    connections += [f".{name} ()" for name in OUTPUTS_OPEN]
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # First bit of every chain before the first edge
    lines.append("  initial begin")
    for index in sorted(chains):
        lines.append(f"    scan_in[{index}] = pattern_{index}[0];")
    lines.append("  end")
    lines.append("")

    # Sample after each capture, then present the next bit
    for clock, counter in (("clk_core", "core_cycle"), ("clk_ring", "ring_cycle")):
        members = [index for index in sorted(chains) if chains[index]["clock"] == clock]
        if not members:
            continue
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    if ({counter} < CYCLES) begin")
        for index in members:
            first = f"dut.{escape_path(chains[index]['first_path'])}.{chains[index]['first_pin']}"
            last = f"dut.{escape_path(chains[index]['last_path'])}.{chains[index]['last_pin']}"
            lines.append(f'      $display("S {index} %0d %b %b %b", {counter}, scan_out[{index}], {first}, {last});')
        lines.append(f"      {counter} = {counter} + 1;")
        lines.append(f"      if ({counter} < CYCLES) begin")
        for index in members:
            lines.append(f"        scan_in[{index}] = pattern_{index}[{counter}];")
        lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  always @(core_cycle or ring_cycle) begin")
    lines.append("    if (core_cycle >= CYCLES && ring_cycle >= CYCLES) begin")
    lines.append('      $display("DONE");')
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

def constant_polarity(outputs, inputs, delay, start, count):
    """Polarity p with outputs[c] == inputs[c - delay] ^ p over the window, else None."""
    polarity = None
    for cycle in range(start, start + count):
        value = outputs.get(cycle)
        if value not in ("0", "1"):
            return None
        bit = int(value) ^ inputs[cycle - delay]
        if polarity is None:
            polarity = bit
        elif bit != polarity:
            return None
    return polarity


def first_problem(outputs, inputs, delay, start, count):
    polarity = None
    for cycle in range(start, start + count):
        value = outputs.get(cycle)
        if value is None:
            return f"no sample at cycle {cycle}"
        if value not in ("0", "1"):
            return f"{value} at cycle {cycle}"
        bit = int(value) ^ inputs[cycle - delay]
        if polarity is None:
            polarity = bit
        elif bit != polarity:
            return f"bit of cycle {cycle - delay} arrives wrong at cycle {cycle}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitching script")
    parser.add_argument("--models", nargs="*", default=[], help="macro simulation models")
    parser.add_argument("--top", default="lira_oct")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bits", type=int, default=256, help="pattern bits checked per chain")
    parser.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    missing = [model for model in args.models if not Path(model).is_file()]
    if missing:
        fail(f"missing macro model {', '.join(missing)}")
    chains = read_chains(args.chains)

    # Netlist and the flops that the report names
    try:
        modules = read_netlist(args.netlist)
        top = find_top(modules, args.top)
    except NetlistError as error:
        fail(str(error))
    by_name = {}
    used_masters = set()
    spare_flops = []
    for path, master in leaf_paths(modules, top):
        used_masters.add(master)
        for spelling in ("/".join(path), ".".join(path)):
            by_name[normal_name(spelling)] = (path, master)
        if SPARE_FLOP.match(master) and len(path) == 1 and SPARE_NAME.match(normal_name(path[0])):
            spare_flops.append("/".join(path))
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if SPARE_NAME.match(normal_name(flop)):
                fail(f"chain {index}: spare flop {flop} is in a chain, but spare flops stay outside")
            found = by_name.get(normal_name(flop))
            if not found:
                fail(f"chain {index}: flop {flop} is not in the netlist")
            if not found[1].startswith("SDF"):
                fail(f"chain {index}: flop {flop} is a {found[1]}, not a scan flop")
        for end in ("first", "last"):
            path, master = by_name[normal_name(chain[end])]
            chain[f"{end}_path"] = path
            chain[f"{end}_pin"] = output_pin(master)

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    model_files, defined = write_models(Path(args.kit_models), work, used_masters)
    macro_names = set()
    for model in args.models:
        macro_names.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    unmodelled = sorted(master for master in used_masters
                        if cell_kind(master, modules) != "module"
                        and master not in defined and master not in macro_names)
    if unmodelled:
        fail(f"no simulation model for {', '.join(unmodelled[:8])}")

    # Patterns and testbench
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + args.bits
    generator = random.Random(7)
    patterns = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}
    bench = work / "scan_shift_tb.sv"
    write_testbench(bench, top, chains, patterns, cycles)

    # Compile and run
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench),
               str(Path(args.netlist).resolve())]
    command += [str(Path(model).resolve()) for model in args.models]
    for model in model_files:
        command += ["-l", str(model)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line]
        fail("Icarus could not compile the netlist: " + (errors[0] if errors else f"exit {compiled.returncode}"))
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish within {args.timeout} s")
    (work / "simulate.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not re.search(r"^DONE$", run.stdout, re.M):
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        fail("simulation ended early: " + " / ".join(tail))

    samples = {index: {"out": {}, "first": {}, "last": {}} for index in chains}
    for line in run.stdout.splitlines():
        if not line.startswith("S "):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"cannot parse simulation line '{line}'")
        index, cycle = int(fields[1]), int(fields[2])
        samples[index]["out"][cycle] = fields[3]
        samples[index]["first"][cycle] = fields[4]
        samples[index]["last"][cycle] = fields[5]

    # Each chain: scan_out, first flop and last flop against the pattern
    print(f"netlist  {args.netlist}")
    print(f"chains   {args.chains}")
    print(f"spares   {len(spare_flops)} spare flops outside the chains, not shifted")
    print(f"{'chain':<6} {'clock':<9} {'length':>7} {'polarity':>9}  result")
    broken = []
    for index in sorted(chains):
        chain = chains[index]
        length = chain["length"]
        inputs = patterns[index]
        record = samples[index]
        problems = []
        problem = first_problem(record["out"], inputs, length - 1, length - 1, args.bits)
        if problem:
            actual = next((delay for delay in range(0, cycles - args.bits)
                           if constant_polarity(record["out"], inputs, delay, delay, args.bits) is not None),
                          None)
            shape = f", scan_out follows a chain of {actual + 1} flops" if actual is not None else ""
            problems.append(f"scan_out: {problem}{shape}")
        problem = first_problem(record["first"], inputs, 0, 0, args.bits)
        if problem:
            problems.append(f"first flop: {problem}")
        problem = first_problem(record["last"], inputs, length - 1, length - 1, args.bits)
        if problem:
            problems.append(f"last flop: {problem}")
        polarity = constant_polarity(record["out"], inputs, length - 1, length - 1, args.bits)
        shown = {None: "-", 0: "true", 1: "inverted"}[polarity]
        print(f"{index:<6} {chain['clock']:<9} {length:>7} {shown:>9}  {'ok' if not problems else '; '.join(problems)}")
        if problems:
            broken.append(index)

    flops = sum(chain["length"] for chain in chains.values())
    if broken:
        print(f"FAIL scan_shift: chain {', '.join(map(str, broken))} of 8 does not shift "
              f"its length ({flops} flops reported)")
        sys.exit(1)
    print(f"PASS scan_shift: 8 chains, {flops} flops, {args.bits} bits through each after its length")


if __name__ == "__main__":
    main()
