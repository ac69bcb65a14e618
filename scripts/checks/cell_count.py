#!/usr/bin/env python3
# =============================================================================
# cell_count.py
# Placed standard cells against the required count
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_session import is_physical_only, load_block, require_odb

CHECK = "cell_count"
odb = require_odb(CHECK, __file__)

# The requirements give about 48,000 placed cells, which the project reads as
# 0.75 to 1.25 times.
REQUIRED = 48000
BAND = (0.75, 1.25)

# Instance names that the flow gives to the cells it adds
ORIGINS = (
    ("hold buffers", re.compile(r"hold\d")),
    ("clock tree", re.compile(r"(clkbuf|clkload|delaybuf)[_\d]")),
    ("port buffers", re.compile(r"(input|output)\d")),
    ("repair buffers", re.compile(r"(place|wire|rebuffer|split|load_slew|max_cap|max_length|fanout)\d")),
)


def origin(inst, master):
    if master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie cells"
    leaf = re.split(r"(?<!\\)/", inst.getName())[-1]
    for name, pattern in ORIGINS:
        if pattern.match(leaf):
            return name
    return "synthesized"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help=".odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--required", type=int, default=REQUIRED)
    args = parser.parse_args()

    db, block = load_block(CHECK, odb, args.database, args.lef)

    # Tally the instances
    placed = 0
    origins = Counter()
    unplaced = []
    physical = 0
    macros = 0
    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad():
            macros += 1
            continue
        if is_physical_only(master):
            physical += 1
            continue
        if inst.getName().startswith("spare_") and inst.isPlaced():
            spares += 1
            continue
        if inst.isPlaced():
            placed += 1
            origins[origin(inst, master)] += 1
        else:
            unplaced.append(inst.getName())

    low, high = (round(factor * args.required) for factor in BAND)
    ratio = placed / args.required

    print(f"database          {args.database}")
    print(f"placed cells      {placed:>8}")
    for name in ["synthesized", "tie cells"] + [name for name, _ in ORIGINS]:
        print(f"  {name:<16}{origins[name]:>8}")
    print(f"spare cells       {spares:>8}   not counted, spare_* with their tie cells")
    print(f"fill, decap, tap  {physical:>8}   not counted")
    print(f"macros            {macros:>8}   not counted")
    print(f"required          {args.required:>8}")
    print(f"band              {low} to {high} ({BAND[0]:g} to {BAND[1]:g} times required), "
          "the project's reading of \"about\"")
    if unplaced:
        print(f"FAIL {CHECK}: {len(unplaced)} standard cells are not placed, first {unplaced[0]}")
        sys.exit(1)
    if not low <= placed <= high:
        print(f"FAIL {CHECK}: {placed} placed cells, {ratio:.3f} of the required {args.required}, "
              f"outside {BAND[0]:g} to {BAND[1]:g}")
        sys.exit(1)
    print(f"PASS {CHECK}: {placed} placed cells, {ratio:.3f} of the required {args.required}, "
          f"within {BAND[0]:g} to {BAND[1]:g}")


if __name__ == "__main__":
    main()
