# =============================================================================
# abstract_lef.py
# LEF abstract of the routed block, reserved M7 tracks open
# =============================================================================

# Run as: openroad -python -exit abstract_lef.py DATABASE OUTPUT.lef [--m7-envelope FILE] [--grid FILE]

import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal, InvalidOperation

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser(prog="abstract_lef.py")
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--m7-envelope", default=os.path.join(ROOT, "views", "m7_envelope.txt"))
parser.add_argument("--grid", default=os.path.join(ROOT, "flow", "floorplan", "grid.tcl"))
args = parser.parse_args(sys.argv[1:])
database, output = args.database, args.output

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
x0, y0, x1, y1 = die.xMin(), die.yMin(), die.xMax(), die.yMax()
decimals = len(str(dbu)) - 1

routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
routing.sort(key=lambda layer: layer.getRoutingLevel())
top = routing[-1]
if top.getName() != "M7":
    sys.exit(f"abstract_lef: top routing layer is {top.getName()}, not M7")


def microns(value):
    text = f"{value / dbu:.{decimals}f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def rect_text(rect):
    ax, ay, bx, by = rect
    return f"RECT {microns(ax - x0)} {microns(ay - y0)} {microns(bx - x0)} {microns(by - y0)} ;"


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def clip(rect):
    ax, ay, bx, by = rect
    return (max(ax, x0), max(ay, y0), min(bx, x1), min(by, y1))


def inside(inner, outer):
    return (inner[0] >= outer[0] and inner[1] >= outer[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def um_text(rect):
    return (f"x {microns(rect[0] - x0)} to {microns(rect[2] - x0)}, "
            f"y {microns(rect[1] - y0)} to {microns(rect[3] - y0)}")


# -----------------------------------------------------------------------------
# Reserved tracks and the M7 envelope
# -----------------------------------------------------------------------------

script = f"source {{{args.grid}}}\nputs \"$::lira_reserved_offset $::lira_reserved_pitch $::lira_m7_width\"\n"
try:
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=30)
except (OSError, subprocess.TimeoutExpired) as error:
    sys.exit(f"abstract_lef: cannot read {args.grid} with tclsh: {error}")
if result.returncode != 0:
    sys.exit(f"abstract_lef: cannot read {args.grid}: {result.stderr.strip()}")
try:
    track_offset, track_pitch, wire_width = (round(Decimal(value) * dbu) for value in result.stdout.split())
except (ValueError, InvalidOperation):
    sys.exit(f"abstract_lef: no track figures from {args.grid}: {result.stderr.strip() or result.stdout.strip()}")

# A shape closer than one spacing to a reserved wire blocks its track.
reach = wire_width // 2 + top.getSpacing()


def reserved_track(rect):
    left, right = rect[0] - x0, rect[2] - x0
    centre = track_offset + ((left - reach - track_offset) // track_pitch + 1) * track_pitch
    return centre if centre - reach < right else None


# The M7 obstructions are the fixed envelope of release 1.0 rather than the
# block's own wires, so that the NIC sees the same M7 on every release.
envelope = []
try:
    with open(args.m7_envelope) as handle:
        envelope_lines = handle.read().splitlines()
except OSError as error:
    sys.exit(f"abstract_lef: cannot read the M7 envelope: {error}")
for count, raw in enumerate(envelope_lines, 1):
    words = raw.split("#", 1)[0].split()
    if not words:
        continue
    try:
        if words[0] != "RECT" or len(words) != 5:
            raise InvalidOperation
        ax, ay, bx, by = (round(Decimal(value) * dbu) for value in words[1:])
    except InvalidOperation:
        sys.exit(f"abstract_lef: {args.m7_envelope} line {count}: unparsed {raw.strip()!r}")
    rect = (ax + x0, ay + y0, bx + x0, by + y0)
    if not (ax < bx and ay < by) or not inside(rect, (x0, y0, x1, y1)):
        sys.exit(f"abstract_lef: {args.m7_envelope} line {count}: rectangle empty or outside the die")
    centre = reserved_track(rect)
    if centre is not None:
        sys.exit(f"abstract_lef: {args.m7_envelope} line {count}: {um_text(rect)} blocks the reserved track "
                 f"at x {microns(centre)}")
    envelope.append(rect)
if not envelope:
    sys.exit(f"abstract_lef: no rectangle in {args.m7_envelope}")


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def natural(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


pins = []
supply_boxes = []
for bterm in sorted(block.getBTerms(), key=lambda term: natural(term.getName())):
    ports = []
    for bpin in bterm.getBPins():
        shapes = [(b.getTechLayer().getName(), box(b)) for b in bpin.getBoxes()]
        if not shapes:
            continue
        for name, rect in shapes:
            if not inside(rect, (x0, y0, x1, y1)):
                sys.exit(f"abstract_lef: pin {bterm.getName()} on {name} lies outside the die")
        ports.append(shapes)
    if not ports:
        sys.exit(f"abstract_lef: port {bterm.getName()} has no pin shape")
    kind = bterm.getSigType()
    if kind == "SIGNAL" and bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK":
        kind = "CLOCK"
    if kind in ("POWER", "GROUND"):
        supply_boxes += [rect for port in ports for layer, rect in port if layer == top.getName()]
    pins.append((bterm, kind, ports))

if not supply_boxes:
    sys.exit("abstract_lef: no supply pin on M7")

# -----------------------------------------------------------------------------
# M7 shapes of the block
# -----------------------------------------------------------------------------

m7_shapes = []
owners = {}


def add_top(layer, rect, owner):
    if layer is not None and layer.getName() == top.getName():
        m7_shapes.append(rect)
        owners.setdefault(rect, owner)


def add_via(via, origin, owner):
    dx, dy = origin
    for part in via.getBoxes():
        add_top(part.getTechLayer(), (part.xMin() + dx, part.yMin() + dy, part.xMax() + dx, part.yMax() + dy), owner)


for net in block.getNets():
    owner = f"net {net.getName()}"
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                add_via(sbox.getTechVia() or sbox.getBlockVia(), sbox.getViaXY(), owner)
            else:
                add_top(sbox.getTechLayer(), box(sbox), owner)
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                add_via(shape.shape.getTechVia() or shape.shape.getVia(), shape.shape.getViaXY(), owner)
            else:
                add_top(shape.shape.getTechLayer(), box(shape.shape), owner)

# Master point to the placed bounding box, by orientation
ORIENT = {
    "R0": lambda x, y, w, h: (x, y),
    "R90": lambda x, y, w, h: (h - y, x),
    "R180": lambda x, y, w, h: (w - x, h - y),
    "R270": lambda x, y, w, h: (y, w - x),
    "MY": lambda x, y, w, h: (w - x, y),
    "MX": lambda x, y, w, h: (x, h - y),
    "MXR90": lambda x, y, w, h: (y, x),
    "MYR90": lambda x, y, w, h: (h - y, w - x),
}

# Cells and macros with geometry on M7, if any
masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in masters:
        shapes = [b for b in master.getObstructions() if b.getTechLayer() is not None]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                shapes += [b for b in mpin.getGeometry() if b.getTechLayer() is not None]
        masters[master.getName()] = [box(b) for b in shapes if b.getTechLayer().getName() == top.getName()]
    if masters[master.getName()]:
        turn = ORIENT[inst.getOrient()]
        w, h = master.getWidth(), master.getHeight()
        placed = inst.getBBox()
        for ax, ay, bx, by in masters[master.getName()]:
            (px, py), (qx, qy) = turn(ax, ay, w, h), turn(bx, by, w, h)
            rect = (min(px, qx) + placed.xMin(), min(py, qy) + placed.yMin(),
                    max(px, qx) + placed.xMin(), max(py, qy) + placed.yMin())
            m7_shapes.append(rect)
            owners.setdefault(rect, f"instance {inst.getName()}")

# Supply shapes under a pin are the pin itself. Every other M7 shape must lie
# inside one rectangle of the envelope.
outside = []
for rect in sorted({rect for rect in m7_shapes if not any(inside(rect, pin) for pin in supply_boxes)}):
    if any(inside(clip(rect), cover) for cover in envelope):
        continue
    centre = reserved_track(clip(rect))
    outside.append(f"M7 shape of {owners[rect]} at {um_text(rect)} lies outside the M7 envelope"
                   + (f" and blocks the reserved track at x {microns(centre)}" if centre is not None else ""))
if outside:
    for problem in outside[:20]:
        print(f"  {problem}")
    if len(outside) > 20:
        print(f"  ... {len(outside) - 20} more")
    sys.exit(f"abstract_lef: block M7 shapes outside {args.m7_envelope}: {len(outside)}")

m7_obstructions = sorted(set(envelope), key=lambda rect: (rect[0], rect[2], rect[1], rect[3]))

# -----------------------------------------------------------------------------
# Cover on M1 to M6
# -----------------------------------------------------------------------------

# Each layer is covered over the whole block except for a notch of one
# spacing around each of its signal pins, so the pins stay reachable.


def cover(notches):
    edges = sorted({x0, x1} | {x for rect in notches for x in (rect[0], rect[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        if right <= left:
            continue
        spans = [(y0, y1)]
        for ax, ay, bx, by in notches:
            if ax <= left and bx >= right:
                spans = [part for low, high in spans
                         for part in ((low, min(high, ay)), (max(low, by), high)) if part[1] > part[0]]
        if slabs and slabs[-1][1] == left and slabs[-1][2] == spans:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


covers = {}
for layer in routing[:-1]:
    spacing = layer.getSpacing()
    notches = []
    for bterm, kind, ports in pins:
        if kind in ("POWER", "GROUND"):
            continue
        for port in ports:
            for name, (ax, ay, bx, by) in port:
                if name == layer.getName():
                    notches.append(clip((ax - spacing, ay - spacing, bx + spacing, by + spacing)))
    covers[layer.getName()] = cover(notches)

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

lines = [
    "# Generated by scripts/views/abstract_lef.py from",
    f"# {re.sub(r'^.*?/(?=build/)', '', str(database))}",
    "# Supply pins are the M7 feed landings. The M7 obstructions are the fixed",
    f"# envelope of release 1.0 ({os.path.basename(args.m7_envelope)}), off the reserved M7 tracks.",
    "# No SYMMETRY is given: the block is placed in R0 only.",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {microns(x1 - x0)} BY {microns(y1 - y0)} ;",
]
for bterm, kind, ports in pins:
    direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}.get(bterm.getIoType(), "INOUT")
    use = {"POWER": "POWER", "GROUND": "GROUND", "CLOCK": "CLOCK"}.get(kind, "SIGNAL")
    lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
    for port in ports:
        lines.append("    PORT")
        for name in sorted({layer for layer, rect in port}):
            lines.append(f"      LAYER {name} ;")
            lines += [f"        {rect_text(rect)}" for layer, rect in sorted(port) if layer == name]
        lines.append("    END")
    lines.append(f"  END {bterm.getName()}")

lines.append("  OBS")
for layer in routing[:-1]:
    lines.append(f"    LAYER {layer.getName()} ;")
    lines += [f"      {rect_text(rect)}" for rect in covers[layer.getName()]]
if m7_obstructions:
    lines.append(f"    LAYER {top.getName()} ;")
    lines += [f"      {rect_text(rect)}" for rect in m7_obstructions]
lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]

with open(output, "w") as handle:
    handle.write("\n".join(lines))

signal = sum(1 for bterm, kind, ports in pins if kind not in ("POWER", "GROUND"))
landings = {kind: sum(len(ports) for bterm, k, ports in pins if k == kind) for kind in ("POWER", "GROUND")}
print(f"abstract_lef: {signal} signal pins, {landings['POWER']} VDD and {landings['GROUND']} VSS landings, "
      f"{len(m7_obstructions)} M7 obstructions from the envelope, wrote {output}")
