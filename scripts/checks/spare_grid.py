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


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help=".odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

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

    # Count
    counted = [inst for inst in logic if inst.isPlaced() and not is_tie(inst.getMaster())]
    spares = sum(1 for members in groups.values() for inst in members if not is_tie(inst.getMaster()))
    ties = sum(len(members) for members in groups.values()) - spares
    needed = math.ceil(SHARE * len(counted))
    if spares < needed:
        problems["count"].append(f"{spares} spare cells, fewer than {needed} ({SHARE:.0%} of {len(counted)})")

    # Mix and flavour
    for key, members in sorted(groups.items()):
        label = f"spare_g{key[0]}_{key[1]}"
        masters = [inst.getMaster().getName() for inst in members]
        absent = [kind for kind, pattern in KINDS if not any(pattern.match(master) for master in masters)]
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
    print(f"database          {args.database}")
    print(f"groups            {len(groups):>8}")
    print(f"cells a group     {'/'.join(str(size) for size in sizes):>8}")
    print(f"spare cells       {spares:>8}   {ties} tie cells besides")
    print(f"logic cells       {len(counted):>8}   placed, without taps, fill, tie cells and spares")
    print(f"share             {100.0 * spares / len(counted):>7.2f}%   limit {SHARE:.0%}")
    print(f"spare flops       {flops:>8}")
    print(f"worst reach       {worst:>8.2f}   um, limit {REACH_UM:g} um ({worst_cell})")
    for kind, found in problems.items():
        for problem in found[:5]:
            print(f"  {kind}: {problem}")
        if len(found) > 5:
            print(f"  {kind}: {len(found) - 5} more")
    if problems:
        total = sum(len(found) for found in problems.values())
        count = f"{total} problem" + ("s" if total > 1 else "")
        print(f"FAIL {CHECK}: {count} ({', '.join(problems)}), {len(groups)} groups, "
              f"{spares} spare cells, worst reach {worst:.2f} um")
        sys.exit(1)
    print(f"PASS {CHECK}: {len(groups)} groups, {spares} spare cells ({100.0 * spares / len(counted):.2f}% "
          f"of {len(counted)}), worst reach {worst:.2f} um, tied, unloaded and fixed")


if __name__ == "__main__":
    main()
