#!/usr/bin/env python3
# =============================================================================
# move_pin.py
# Copy of a LEF abstract with one pin shifted
# =============================================================================

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

parser = argparse.ArgumentParser(description="Shift every shape of one pin of a LEF abstract.")
parser.add_argument("lef", type=Path)
parser.add_argument("pin")
parser.add_argument("dx", type=Decimal, help="um")
parser.add_argument("dy", type=Decimal, help="um")
parser.add_argument("output", type=Path)
args = parser.parse_args()

lines = args.lef.read_text().splitlines(keepends=True)
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", args.pin]:
        inside = True
    elif words[:2] == ["END", args.pin]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        ax, ay, bx, by = (Decimal(value) for value in words[1:5])
        shifted = (ax + args.dx, ay + args.dy, bx + args.dx, by + args.dy)
        indent = re.match(r"\s*", line).group(0)
        lines[index] = f"{indent}RECT {' '.join(f'{value.normalize():f}' for value in shifted)} ;\n"
        moved += 1

if not moved:
    sys.exit(f"move_pin: no shape of pin {args.pin} in {args.lef}")
args.output.write_text("".join(lines))
print(f"move_pin: pin {args.pin} moved by {args.dx} {args.dy} um ({moved} rectangles), wrote {args.output}")
