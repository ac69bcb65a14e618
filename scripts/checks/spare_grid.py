#!/usr/bin/env python3
# =============================================================================
# spare_grid.py
# Spare-cell groups: count, mix, reach, ties and status
# =============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_session import fail, is_physical_only, load_block, require_odb

CHECK = "spare_grid"
odb = require_odb(CHECK, __file__)

SHARE = 0.01
REACH_UM = 25.0
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\d+)_(\w+)$")

# Kinds that every group must hold, matched on the master without its drive
# and flavour
KINDS = (
    ("inverter", re.compile(r"^INVx")),
    ("buffer", re.compile(r"^BUFx")),
    ("inverting 2-input", re.compile(r"^(NAND2|NOR2)x")),
    ("inverting 3-input", re.compile(r"^(NAND3|NOR3)x")),
    ("non-inverting 2-input", re.compile(r"^(AND2|OR2)x")),
    ("non-inverting 3-input", re.compile(r"^(AND3|OR3)x")),
    ("AOI/OAI", re.compile(r"^(AOI|OAI)\d+x")),
    ("mux or XOR", re.compile(r"^(AO22|XOR2|XNOR2|MUX2)x")),
    ("flip-flop", re.compile(r"^DFF")),
    ("tie low", re.compile(r"^TIELOx")),
    ("tie high", re.compile(r"^TIEHIx")),
)
FIXED = ("FIRM", "LOCKED")


def is_tie(master):
    return master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW") or master.getName().startswith("TIE")


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def closing_brace(text, index):
    """Position just past the brace that closes the one at text[index]."""
    depth, start = 0, index
    while True:
        if index >= len(text):
            raise ValueError(f"unbalanced braces from {text[start:start + 40]!r}")
        if text[index] == "\\":
            index += 1
        elif text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def tcl_list(text):
    """Elements of a Tcl list, braced ones verbatim and bare ones with backslashes resolved."""
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        if text[index] == "{":
            end = closing_brace(text, index)
            if end < len(text) and not text[end].isspace():
                raise ValueError(f"extra characters after the brace at {text[index:end + 20]!r}")
            words.append(text[index + 1:end - 1])
            index = end
            continue
        word = []
        quoted = text[index] == '"'
        index += quoted
        while index < len(text) and (text[index] != '"' if quoted else not text[index].isspace()):
            if text[index] == "\\" and index + 1 < len(text):
                index += 1
            word.append(text[index])
            index += 1
        if quoted:
            if index == len(text):
                raise ValueError("unbalanced quotes")
            index += 1
        words.append("".join(word))


def read_used(path):
    """Spare name and output net of every entry of the patch file's eco_gates list."""
    if not Path(path).is_file():
        fail(CHECK, f"missing patch file {path}")
    text = Path(path).read_text()
    start = re.search(r"^\s*set\s+eco_gates\s+\{", text, re.M)
    if not start:
        fail(CHECK, f"{path} has no 'set eco_gates {{...}}'")
    try:
        gates = tcl_list(text[start.end():closing_brace(text, start.end() - 1) - 1])
        entries = []
        for gate in gates:
            fields = tcl_list(gate)
            if len(fields) != 5 or not fields[0] or not fields[1]:
                raise ValueError(f"entry {gate!r} is not {{spare output pins function label}}")
            for pair in tcl_list(fields[2]):
                if len(tcl_list(pair)) != 2:
                    raise ValueError(f"pin {pair!r} of {fields[0]} is not {{pin net}}")
            entries.append((fields[0], fields[1]))
    except ValueError as error:
        fail(CHECK, f"cannot parse eco_gates in {path}: {error}")
    if not entries:
        fail(CHECK, f"{path} lists no spare cell in eco_gates")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help=".odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="patch file of a metal-only change, whose eco_gates name the spares used")
    args = parser.parse_args()
    listed = read_used(args.used) if args.used else []

    db, block = load_block(CHECK, odb, args.database, args.lef)
    units = block.getDbUnitsPerMicron()

    # Spare groups and logic cells
    groups = defaultdict(list)
    logic = []
    strays = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                strays.append(name)
                continue
            groups[(int(match.group(1)), int(match.group(2)))].append(inst)
            continue
        if master.isBlock() or master.isPad() or is_physical_only(master):
            continue
        logic.append(inst)
    if not logic:
        fail(CHECK, f"{args.database} holds no standard cell")
    if not groups:
        fail(CHECK, f"{args.database} holds no spare_g<col>_<row>_<cell> instance")

    problems = defaultdict(list)
    if strays:
        problems["names"].append(f"{len(strays)} spare_* instances outside the naming, first {strays[0]}")

    # Spares named in the patch file
    members_by_name = {inst.getName(): inst for members in groups.values() for inst in members}
    used = {}
    for name, output in listed:
        inst = members_by_name.get(name)
        if name in used:
            problems["used"].append(f"{name} is listed twice")
        elif inst is None:
            problems["used"].append(f"{name} is listed, but is no spare cell of the layout")
        elif is_tie(inst.getMaster()):
            problems["used"].append(f"{name} is listed, but is a tie cell")
        else:
            used[name] = output

    # Count
    counted = [inst for inst in logic if inst.isPlaced() and not is_tie(inst.getMaster())]
    spares = sum(1 for members in groups.values() for inst in members if not is_tie(inst.getMaster()))
    ties = sum(len(members) for members in groups.values()) - spares
    unused = spares - len(used)
    needed = math.ceil(SHARE * len(counted))
    if unused < needed:
        what = "unused spare cells" if args.used else "spare cells"
        problems["count"].append(f"{unused} {what}, fewer than {needed} ({SHARE:.0%} of {len(counted)})")

    # Mix and flavour
    given_up = []
    touched = 0
    for key, members in sorted(groups.items()):
        label = f"spare_g{key[0]}_{key[1]}"
        left = [inst.getMaster().getName() for inst in members if inst.getName() not in used]
        taken = [inst for inst in members if inst.getName() in used]
        touched += bool(taken)
        absent = []
        for kind, pattern in KINDS:
            if any(pattern.match(master) for master in left):
                continue
            cells = sorted(inst.getName() for inst in taken if pattern.match(inst.getMaster().getName()))
            if cells:
                given_up.append((label, kind, cells))
            else:
                absent.append(kind)
        if absent:
            problems["mix"].append(f"{label} has no {', '.join(absent)}")
        for inst in members:
            master = inst.getMaster().getName()
            if not master.endswith("_ASAP7_75t_R"):
                problems["flavour"].append(f"{inst.getName()} is {master}, not RVT")
            if master.startswith("SDF"):
                problems["mix"].append(f"{inst.getName()} is a scan flop")

    # Ties, loads and clock
    flops = 0
    for key, members in sorted(groups.items()):
        own = {inst.getName() for inst in members}
        for inst in members:
            tie = is_tie(inst.getMaster())
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if iterm.isOutputSignal() and inst.getName() in used:
                    loads = [] if net is None else [term for term in net.getITerms()
                                                    if term.getInst().getName() != inst.getName()]
                    if net is None or not (loads or net.getBTerms()):
                        problems["used"].append(f"{pin(iterm)} is listed, but drives nothing")
                    elif net.getName() != used[inst.getName()]:
                        problems["used"].append(f"{pin(iterm)} drives {net.getName()}, "
                                                f"listed as {used[inst.getName()]}")
                    continue
                if iterm.isOutputSignal():
                    others = [] if net is None else [term for term in net.getITerms()
                                                     if term.getInst().getName() != inst.getName()]
                    ports = [] if net is None else list(net.getBTerms())
                    if not tie and (others or ports):
                        problems["loads"].append(f"{pin(iterm)} drives {len(others) + len(ports)} pins")
                    if tie and (ports or any(term.getInst().getName() not in own or not term.isInputSignal()
                                             for term in others)):
                        problems["ties"].append(f"{pin(iterm)} reaches a pin outside its group")
                    continue
                if not iterm.isInputSignal():
                    continue
                if net is None:
                    problems["ties"].append(f"{pin(iterm)} is open")
                    continue
                if inst.getMaster().getName().startswith("DFF") and iterm.getMTerm().getName() == "CLK":
                    flops += 1
                    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
                    if not net.getBTerms() and not drivers:
                        problems["clock"].append(f"{pin(iterm)} is on {net.getName()}, which has no driver")
                    elif any(is_tie(term.getInst().getMaster()) or term.getInst().getName().startswith("spare_")
                             for term in drivers):
                        problems["clock"].append(f"{pin(iterm)} is on {net.getName()}, driven by a spare or tie cell")
                    continue
                drivers = [term for term in net.getITerms() if term.isOutputSignal()]
                if inst.getName() in used:
                    foreign = [term for term in drivers
                               if is_tie(term.getInst().getMaster()) and term.getInst().getName() not in own]
                    if foreign:
                        problems["ties"].append(f"{pin(iterm)} is on {net.getName()} ({pin(foreign[0])}), "
                                                "a tie net of another group")
                    elif not drivers and not net.getBTerms():
                        problems["used"].append(f"{pin(iterm)} is on {net.getName()}, which has no driver")
                    continue
                if (net.getBTerms() or len(drivers) != 1 or not is_tie(drivers[0].getInst().getMaster())
                        or drivers[0].getInst().getName() not in own):
                    source = pin(drivers[0]) if len(drivers) == 1 else f"{len(drivers)} drivers"
                    problems["ties"].append(f"{pin(iterm)} is on {net.getName()} ({source}), "
                                            "not a tie cell of its group")

    # Placement status
    for members in groups.values():
        for inst in members:
            if inst.getPlacementStatus() not in FIXED:
                problems["status"].append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")

    # Reach of every standard cell
    centroids = []
    for key, members in sorted(groups.items()):
        points = [centre(inst) for inst in members]
        centroids.append((key, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    worst, worst_cell = 0.0, None
    beyond = 0
    for inst in logic:
        x, y = centre(inst)
        nearest = min(math.hypot(x - cx, y - cy) for _, cx, cy in centroids) / units
        if nearest > REACH_UM:
            beyond += 1
        if nearest > worst:
            worst, worst_cell = nearest, inst.getName()
    if beyond:
        problems["reach"].append(f"{beyond} cells farther than {REACH_UM:g} um from a group, "
                                 f"worst {worst:.2f} um ({worst_cell})")

    sizes = sorted({len(members) for members in groups.values()})
    share = 100.0 * unused / len(counted)
    gave_up = len({label for label, _, _ in given_up})
    print(f"database          {args.database}")
    print(f"groups            {len(groups):>8}")
    print(f"cells a group     {'/'.join(str(size) for size in sizes):>8}")
    print(f"spare cells       {spares:>8}   {ties} tie cells besides")
    if args.used:
        print(f"used spare cells  {len(used):>8}   {len(listed)} listed in {args.used}")
        print(f"unused cells      {unused:>8}")
        print(f"groups touched    {touched:>8}   {gave_up} gave up a kind")
    print(f"logic cells       {len(counted):>8}   placed, without taps, fill, tie cells and spares")
    if args.used:
        print(f"share             {share:>7.2f}%   unused cells, limit {SHARE:.0%}")
    else:
        print(f"share             {share:>7.2f}%   limit {SHARE:.0%}")
    print(f"spare flops       {flops:>8}")
    print(f"worst reach       {worst:>8.2f}   um, limit {REACH_UM:g} um ({worst_cell})")
    for label, kind, cells in given_up:
        print(f"  given up: {label} has no {kind} left ({', '.join(cells)} used)")
    for kind, found in problems.items():
        for problem in found[:5]:
            print(f"  {kind}: {problem}")
        if len(found) > 5:
            print(f"  {kind}: {len(found) - 5} more")

    # Verdict
    if args.used:
        tally = (f"{plural(unused, 'unused spare cell')} ({share:.2f}% of {len(counted)}), "
                 f"{len(used)} used in {plural(touched, 'group')}, {plural(gave_up, 'group')} gave up a kind")
    else:
        tally = f"{spares} spare cells"
    if problems:
        total = sum(len(found) for found in problems.values())
        count = f"{total} problem" + ("s" if total > 1 else "")
        print(f"FAIL {CHECK}: {count} ({', '.join(problems)}), {len(groups)} groups, "
              f"{tally}, worst reach {worst:.2f} um")
        sys.exit(1)
    if args.used:
        print(f"PASS {CHECK}: {len(groups)} groups, {tally}, worst reach {worst:.2f} um, "
              "unused cells tied and unloaded, used cells driving loads, all fixed")
    else:
        print(f"PASS {CHECK}: {len(groups)} groups, {spares} spare cells ({share:.2f}% "
              f"of {len(counted)}), worst reach {worst:.2f} um, tied, unloaded and fixed")


if __name__ == "__main__":
    main()
