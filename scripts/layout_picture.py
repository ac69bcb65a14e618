# =============================================================================
# layout_picture.py
# PNG pictures of the routed block
# =============================================================================
#
# usage: $PYTHON_EXE scripts/layout_picture.py units LAYOUT.odb|LISTING OUT.png [--width PX]
#        $PYTHON_EXE scripts/layout_picture.py routing LAYOUT.gds OUT.png [--width PX]
#        $PYTHON_EXE scripts/layout_picture.py change BASE.odb|LISTING CHANGED.odb|LISTING PATCH.tcl OUT.png
#            [--width PX] [--window X0 Y0 X1 Y1]
#        $PYTHON_EXE scripts/layout_picture.py clock LAYOUT.odb|LISTING OUT.png [--width PX]
#        openroad -python scripts/layout_picture.py dump LAYOUT.odb LISTING [--routing] [--clock]

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

PIPE_COLORS = {0: 0x4477aa, 1: 0xee6677}
COMMON_COLOR = 0x99aa55
MACRO_FILL = 0xdddddd
MACRO_FRAME = 0x333333
SPARE_COLOR = 0xff8800
SPARE_MARGIN = 1.0
INK = 0x000000

ROUTING_LAYERS = [("M1", 19, 0xc8c8c8), ("M2", 20, 0xa0a0a0), ("M3", 30, 0x9090ff),
                  ("M4", 40, 0x40a040), ("M5", 50, 0xff9030), ("M6", 60, 0xd02020),
                  ("M7", 70, 0x8020c0)]

LABEL_SIZE = 2.6

FAINT_MACRO_FILL = 0xf0f0f0
FAINT_MACRO_FRAME = 0xc0c0c0
FAINT_SPARE = 0xf2c4a4
USED_SPARE = 0xd55e00
NEW_NET = 0x0060c0
REROUTED_NET = 0x009e73
NEW_NET_PREFIX = "eco_clear_"
ZOOM_SIZE = 1.5
ZOOM_MARGIN = 5.0
PANEL_GAP = 12.0


def fail(message, tool="layout_picture"):
    print(f"{tool}: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Layout dump, run under openroad -python
# -----------------------------------------------------------------------------

def dump(database, target, routing=False, clock=False):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        fail(f"cannot read database {database}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{database} holds no block")
    scale = block.getDbUnitsPerMicron()

    def microns(box):
        return " ".join(f"{value / scale:.4f}" for value in
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def corners(shape):
        return ",".join(f"{value / scale:.4f}".rstrip("0").rstrip(".") for value in
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # Shapes of a net's wire, sorted so that two databases compare as text
    def wire_shapes(wire, vias=None):
        shapes = []
        if wire is None:
            return shapes
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes.append(f"{via.getName()}:{corners(shape)}")
                    if vias is not None:
                        vias[via.getName()] = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                else:
                    shapes.append(f"{piece.layer.getName()}:{corners(shape)}")
        return sorted(shapes)

    physical = 0
    with open(target, "w") as out:
        out.write(f"die {microns(block.getDieArea())}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName().replace("\\", "")
            if master.isBlock():
                kind = "macro"
            elif master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
                physical += 1
                continue
            else:
                kind = "cell"
            if not inst.isPlaced():
                fail(f"instance {name} is not placed")
            out.write(f"{kind} {name} {master.getName()} {microns(inst.getBBox())}\n")
        out.write(f"physical {physical}\n")

        # Signal and clock wires
        if routing:
            count = 0
            for net in block.getNets():
                if net.getSigType() in ("POWER", "GROUND"):
                    continue
                name = net.getName().replace("\\", "")
                if re.search(r"\s", name):
                    fail(f"net name with white space: {name}")
                out.write(" ".join(["net", name] + wire_shapes(net.getWire())) + "\n")
                count += 1
            out.write(f"nets {count}\n")

        # Clock nets with their pins
        if clock:
            def point(x, y):
                return f"{x / scale:.4f} {y / scale:.4f}"

            vias = {}
            count = 0
            for net in block.getNets():
                if net.getSigType() != "CLOCK":
                    continue
                name = net.getName().replace("\\", "")
                if re.search(r"\s", name):
                    fail(f"net name with white space: {name}")
                out.write(" ".join(["clock", name] + wire_shapes(net.getWire(), vias)) + "\n")
                for bterm in net.getBTerms():
                    found, x, y = bterm.getFirstPinLocation()
                    if not found:
                        fail(f"port {bterm.getName()} of clock net {name} has no pin shape")
                    out.write(f"port {name} {bterm.getName()} {bterm.getIoType().lower()} {point(x, y)}\n")
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    found, x, y = iterm.getAvgXY()
                    if not found:
                        box = inst.getBBox()
                        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                    role = "driver" if iterm.isOutputSignal() else "load"
                    cell = inst.getName().replace("\\", "")
                    out.write(f"{role} {name} {cell} {inst.getMaster().getName()} {iterm.getMTerm().getName()} "
                              f"{point(x, y)}\n")
                count += 1
            for name, (bottom, top) in sorted(vias.items()):
                out.write(f"via {name} {bottom} {top}\n")
            out.write(f"clocks {count}\n")
        out.write("end\n")


def read_dump(path, routing=False, clock=False):
    """Die, macros, cells and physical count of a listing, with routing also
    the wire shapes of each net as one string, and with clock also the clock
    nets and the layers of their vias."""
    die = None
    macros, cells = [], []
    physical = None
    nets, net_count = {}, None
    clocks, vias, clock_count = {}, {}, None
    pins = []
    ended = False
    number = r"-?\d+(?:\.\d+)?"
    box = re.compile(rf"{number} {number} {number} {number}")
    net_line = re.compile(rf"(net|clock) (\S+)((?: [^\s:]+:{number},{number},{number},{number})*)")
    place = re.compile(rf"{number} {number}")
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if ended:
                fail(f"{path}:{count}: text after the end line")
            if fields == ["end"]:
                ended = True
            elif len(fields) == 5 and fields[0] == "die" and box.fullmatch(" ".join(fields[1:])):
                die = tuple(float(value) for value in fields[1:])
            elif len(fields) == 7 and fields[0] in ("macro", "cell") and box.fullmatch(" ".join(fields[3:])):
                entry = (fields[1], fields[2], tuple(float(value) for value in fields[3:]))
                (macros if fields[0] == "macro" else cells).append(entry)
            elif len(fields) == 2 and fields[0] == "physical" and fields[1].isdigit():
                physical = int(fields[1])
            elif fields[0] in ("net", "clock") and (match := net_line.fullmatch(line.rstrip("\n"))):
                kind, name, shapes = match.groups()
                listed = nets if kind == "net" else clocks
                if name in listed:
                    fail(f"{path}:{count}: {kind} net {name} listed twice")
                listed[name] = shapes.lstrip() if kind == "net" else {
                    "wire": shapes.lstrip(), "drivers": [], "loads": [], "ports": []}
            elif len(fields) == 7 and fields[0] in ("driver", "load") and place.fullmatch(" ".join(fields[5:])):
                pins.append((count, fields[0] + "s", fields[1], (*fields[2:5], float(fields[5]), float(fields[6]))))
            elif (len(fields) == 6 and fields[0] == "port" and fields[3] in ("input", "output", "inout")
                  and place.fullmatch(" ".join(fields[4:]))):
                pins.append((count, "ports", fields[1], (fields[2], fields[3], float(fields[4]), float(fields[5]))))
            elif len(fields) == 4 and fields[0] == "via":
                vias[fields[1]] = (fields[2], fields[3])
            elif len(fields) == 2 and fields[0] in ("nets", "clocks") and fields[1].isdigit():
                if fields[0] == "nets":
                    net_count = int(fields[1])
                else:
                    clock_count = int(fields[1])
            else:
                fail(f"{path}:{count}: unparsed line: {line.rstrip()[:200]}")
    if not ended or die is None or physical is None:
        fail(f"{path} is incomplete, with no die, physical or end line")
    if not cells:
        fail(f"{path} lists no standard cell")
    if net_count is not None and net_count != len(nets):
        fail(f"{path} lists {len(nets)} nets where its nets line gives {net_count}")
    if clock_count is not None and clock_count != len(clocks):
        fail(f"{path} lists {len(clocks)} clock nets where its clocks line gives {clock_count}")
    for count, role, name, pin in pins:
        if name not in clocks:
            fail(f"{path}:{count}: {role[:-1]} of {name}, which has no clock line before it")
        clocks[name][role].append(pin)
    result = [die, macros, cells, physical]
    if routing:
        if net_count is None:
            fail(f"{path} holds no routing; dump it with --routing")
        result.append(nets)
    if clock:
        if clock_count is None:
            fail(f"{path} holds no clock nets; dump it with --clock")
        if not clocks:
            fail(f"{path} holds no clock nets, so the database has none of sig type CLOCK")
        metals = {name for name, _, _ in ROUTING_LAYERS}
        for name, entry in clocks.items():
            for token in entry["wire"].split():
                layer = token.split(":")[0]
                if layer not in metals and layer not in vias:
                    fail(f"{path}: clock net {name} has a shape on {layer}, which is neither a metal nor a listed via")
        result += [clocks, vias]
    return tuple(result)


def list_instances(database, routing=False, clock=False):
    """Instances of an .odb, or of a listing that the dump mode wrote earlier."""
    if not os.path.isfile(database):
        fail(f"missing database {database}")
    if not database.endswith(".odb"):
        return read_dump(database, routing, clock)
    openroad = shutil.which("openroad")
    if not openroad:
        fail("openroad is not on PATH")
    with tempfile.TemporaryDirectory(prefix="layout_picture.") as scratch:
        listing = os.path.join(scratch, "instances.txt")
        command = [openroad, "-python", "-no_splash", "-no_init", "-threads", "2", "-exit",
                   os.path.abspath(__file__), "dump", database, listing] + ["--routing"] * routing \
                  + ["--clock"] * clock
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"instance dump of {database} timed out after 1800 s")
        if result.returncode != 0 or not os.path.isfile(listing):
            # Keep the messages and leave out the stack trace of a crash
            output = (result.stdout + result.stderr).splitlines()
            noise = re.compile(r"\s*(\d+#|Stack trace:|\[WARNING ORD-0039\])")
            messages = [line.strip() for line in output if line.strip() and not noise.match(line)]
            fail(f"instance dump of {database} failed with exit {result.returncode}: "
                 + " / ".join(messages[-3:]))
        return read_dump(listing, routing, clock)


# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

def spare_group(name):
    """Grid point (column, row) of a spare cell named spare_g<col>_<row>_<cell>, or None."""
    match = re.match(r"spare_g(\d+)_(\d+)_", name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def unit_group(name):
    """Pipe index of an instance under g_pipe[N], or None for the common units."""
    match = re.match(r"g_pipe\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def macro_label(name, tool="layout_picture"):
    """Short label from the generate scopes of a macro path, such as p0 bitmap 2."""
    tokens = re.split(r"[./]", name)
    words = []
    pipe = unit_group(name)
    if pipe is not None:
        words.append(f"p{pipe}")
    banks = [re.fullmatch(r"g_(\w+)\[(\d+)\]", token) for token in tokens]
    banks = [bank for bank in banks if bank and bank.group(1) != "pipe"]
    if banks:
        words += [banks[-1].group(1).removesuffix("_buf"), banks[-1].group(2)]
    else:
        units = [token for token in tokens if token.startswith("u_") and token != "u_macro"]
        if not units:
            fail(f"no label can be formed for macro {name}", tool)
        words.append(units[-1][2:].removesuffix("_buf"))
    return " ".join(words)


def closing_brace(string, start):
    """Index of the brace that closes the one at start."""
    depth = 0
    index = start
    while index < len(string):
        char = string[index]
        if char == "\\":
            index += 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError("unbalanced braces")


def tcl_list(string):
    """Elements of a Tcl list, braced ones without their braces."""
    elements = []
    index = 0
    while True:
        while index < len(string) and string[index].isspace():
            index += 1
        if index == len(string):
            return elements
        if string[index] == '"':
            raise ValueError("quoted list element")
        if string[index] == "{":
            end = closing_brace(string, index)
            elements.append(string[index + 1:end])
            index = end + 1
            if index < len(string) and not string[index].isspace():
                raise ValueError(f"text after a closing brace: {string[index:index + 40]}")
        else:
            start = index
            while index < len(string) and not string[index].isspace():
                index += 2 if string[index] == "\\" else 1
            elements.append(string[start:index])


def read_patch(path):
    """Spare cells of the eco_gates list in a metal patch, and the nets they drive."""
    if not os.path.isfile(path):
        fail(f"missing patch {path}")
    with open(path) as source:
        script = source.read()
    start = re.search(r"^set eco_gates \{", script, re.M)
    if not start:
        fail(f"{path} has no eco_gates list")
    try:
        body = script[start.end():closing_brace(script, start.end() - 1)]
        entries = [tcl_list(entry) for entry in tcl_list(body)]
    except ValueError as error:
        fail(f"{path}: eco_gates: {error}")
    spares, outputs = [], []
    for entry in entries:
        if len(entry) < 2 or not spare_group(entry[0]):
            fail(f"{path}: eco_gates entry does not begin with a spare cell: {' '.join(entry)[:80]}")
        spares.append(entry[0].replace("\\", ""))
        outputs.append(entry[1].replace("\\", ""))
    if not spares:
        fail(f"{path}: eco_gates is empty")
    repeated = sorted({name for name in spares if spares.count(name) > 1})
    if repeated:
        fail(f"{path}: eco_gates uses a spare cell twice: {', '.join(repeated)}")
    return spares, outputs


def macro_labels(names, tool="layout_picture"):
    labels = [macro_label(name, tool) for name in names]
    repeated = sorted({label for label in labels if labels.count(label) > 1})
    if repeated:
        fail(f"macro labels repeat: {', '.join(repeated)}", tool)
    return labels


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

# Advance of the KLayout sans font in units of the text size, measured on its output
NARROW = set("il.,:;'|()")
WIDE = set("mwMW%")


def text_width(string, size):
    advance = 0.0
    for char in string:
        advance += 0.45 if char in NARROW else 0.7 if char == " " else 1.4 if char in WIDE else 0.9
    return size * advance


def text(string, x, y, size, rotate=False, align="center"):
    import klayout.db as db

    rotation = db.DTrans.R90 if rotate else db.DTrans.R0
    label = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
    label.size = size
    label.font = 2
    label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                    "right": db.HAlign.HAlignRight}[align]
    label.valign = db.VAlign.VAlignCenter
    return label


class Sheet:
    """A layout in memory with one drawing layer per style."""

    def __init__(self, layout=None):
        import klayout.db as db

        if layout is None:
            layout = db.Layout()
            layout.dbu = 0.001
            layout.create_cell("picture")
        self.layout = layout
        self.top = layout.top_cell()
        self.styles = []
        self.images = []

    def source(self, spec, color, pattern=0, width=1):
        """Style for a layer already in the layout."""
        self.styles.append((spec, color, pattern, width))

    def layer(self, color, pattern=0, width=1):
        """New layer with its own style, drawn above those before it."""
        import klayout.db as db

        number = 1000 + len(self.styles)
        index = self.layout.layer(db.LayerInfo(number, 0))
        self.source(f"{number}/0", color, pattern, width)
        return self.top.shapes(index)

    def render(self, target, width, frame, tool="layout_picture"):
        import klayout.lay as lay

        view = lay.LayoutView()
        view.set_config("drawing-workers", "1")
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        # Macros without GDS are empty ghost cells, which KLayout draws as small
        # named frames in the wrong place, so they are hidden.
        view.set_config("ghost-cells-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for spec, color, pattern, line in self.styles:
            props = lay.LayerPropertiesNode()
            props.source = f"{spec}@1"
            props.frame_color = color
            props.fill_color = color
            props.dither_pattern = pattern
            props.width = line
            view.insert_layer(view.end_layers(), props)
        for image in self.images:
            view.insert_image(image)
        view.max_hier()

        height = int(round(width * frame.height() / frame.width()))
        view.zoom_box(frame)
        view.save_image_with_options(target, width, height, 1, 2, 0, frame, False)
        if not os.path.isfile(target):
            fail(f"no picture written to {target}", tool)
        return width, height


def draw_macros(sheet, macros, labels, overlay=None, colors=(MACRO_FILL, MACRO_FRAME, INK)):
    """Outlined macros with their labels, lengthwise when they do not fit across.

    An overlay function draws between the macro bodies and the labels."""
    import klayout.db as db

    body = sheet.layer(colors[0])
    frame = sheet.layer(colors[1], pattern=1, width=2)
    if overlay:
        overlay()
    ink = sheet.layer(colors[2])
    for box, label in zip(macros, labels):
        outline = db.DBox(*box)
        body.insert(outline)
        frame.insert(outline)
        centre = outline.center()
        across = text_width(label, LABEL_SIZE) < 0.9 * outline.width()
        length = outline.width() if across else outline.height()
        size = min(LABEL_SIZE, 0.9 * length / text_width(label, 1.0))
        ink.insert(text(label, centre.x, centre.y, size, rotate=not across))
    return body, frame


def draw_legend(sheet, entries, left, right, row, size=LABEL_SIZE):
    """Swatches and captions in rows from row down; returns the last row's y.

    A swatch is a box on each of its layers, or whatever a function given in
    their place draws in the box."""
    import klayout.db as db

    ink = sheet.layer(INK)
    swatch = 3.0
    x = left
    for layers, caption in entries:
        if x > left and x + swatch + 1.2 + text_width(caption, size) > right:
            row -= 5.0
            x = left
        sample = db.DBox(x, row - swatch / 2, x + swatch, row + swatch / 2)
        for shapes in layers:
            if callable(shapes):
                shapes(sample)
            else:
                shapes.insert(sample)
        ink.insert(text(caption, x + swatch + 1.2, row, size, align="left"))
        x += swatch + 1.2 + text_width(caption, size) + 6.0
    return row


# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

def draw_units(database, target, width):
    import klayout.db as db

    die, macros, cells, physical = list_instances(database)
    labels = macro_labels([name for name, _, _ in macros])
    spares = {}
    for name, _, box in cells:
        if spare_group(name):
            spares.setdefault(spare_group(name), []).append(box)
    cells = [cell for cell in cells if not spare_group(cell[0])]
    groups = sorted({unit_group(name) for name, _, _ in cells}, key=lambda group: (group is None, group))
    for group in groups:
        if group is not None and group not in PIPE_COLORS:
            fail(f"no colour for pipe {group}")

    # Standard cells by unit group
    sheet = Sheet()
    shapes = {group: sheet.layer(PIPE_COLORS.get(group, COMMON_COLOR)) for group in groups}
    counts = dict.fromkeys(groups, 0)
    for name, _, box in cells:
        group = unit_group(name)
        counts[group] += 1
        shapes[group].insert(db.DBox(*box))

    body, frame = draw_macros(sheet, [box for _, _, box in macros], labels)

    # Spare groups, each outlined around its cells
    spare_cells = sheet.layer(SPARE_COLOR)
    spare_frames = sheet.layer(SPARE_COLOR, pattern=1, width=2)
    for boxes in spares.values():
        for box in boxes:
            spare_cells.insert(db.DBox(*box))
        outline = db.DBox(min(box[0] for box in boxes), min(box[1] for box in boxes),
                          max(box[2] for box in boxes), max(box[3] for box in boxes))
        spare_frames.insert(outline.enlarged(SPARE_MARGIN, SPARE_MARGIN))
    die_box = db.DBox(*die)
    sheet.layer(INK, pattern=1, width=2).insert(die_box)

    # Legend
    entries = []
    for group in groups:
        title = "common units" if group is None else f"pipe {group}"
        entries.append(([shapes[group]], f"{title}, {counts[group]:,} cells"))
    entries.append(([body, frame], f"SRAM macro, {len(macros)}"))
    if spares:
        spare_count = sum(len(boxes) for boxes in spares.values())
        entries.append(([spare_cells, spare_frames], f"spare group, {len(spares)} ({spare_count:,} cells)"))
    row = draw_legend(sheet, entries, die_box.left, die_box.right, die_box.bottom - 5.0)
    note = f"fill, tap and decap cells ({physical:,}) and routing not drawn"
    sheet.layer(INK).insert(text(note, die_box.left, row - 4.5, 0.8 * LABEL_SIZE, align="left"))

    frame_box = db.DBox(die_box.left - 2.0, row - 7.5, die_box.right + 2.0, die_box.top + 2.0)
    print("layout_picture: {} {} x {}".format(target, *sheet.render(target, width, frame_box)))


def draw_routing(source, target, width):
    import klayout.db as db

    if not os.path.isfile(source):
        fail(f"missing layout {source}")
    if not source.endswith(".gds"):
        fail(f"{source} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        fail(f"cannot read {source}: {error}")
    if layout.top_cell() is None:
        fail(f"{source} has no single top cell")
    found = {(info.layer, info.datatype) for info in layout.layer_infos()}
    missing = [name for name, number, _ in ROUTING_LAYERS if (number, 0) not in found]
    if missing:
        fail(f"{source} has no layer for {', '.join(missing)}")

    # Routing layers, lowest first, so that the upper grid stays on top
    sheet = Sheet(layout)
    for _, number, color in ROUTING_LAYERS:
        sheet.source(f"{number}/0", color, pattern=1)
    die_box = layout.top_cell().dbbox()
    sheet.layer(INK, pattern=1, width=2).insert(die_box)

    entries = [([sheet.layer(color)], name) for name, _, color in ROUTING_LAYERS]
    row = draw_legend(sheet, entries, die_box.left, die_box.right, die_box.bottom - 5.0)
    frame_box = db.DBox(die_box.left - 2.0, row - 3.5, die_box.right + 2.0, die_box.top + 2.0)
    print("layout_picture: {} {} x {}".format(target, *sheet.render(target, width, frame_box)))


# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------

def shape_regions(shapes):
    """Wire shapes of one net as a region per layer or via."""
    import klayout.db as db

    regions = {}
    for token in shapes.split():
        name, corners = token.split(":")
        box = db.DBox(*(float(value) for value in corners.split(",")))
        regions.setdefault(name, db.Region()).insert(box.to_itype(0.0001))
    return regions


def same_geometry(first, second):
    first, second = shape_regions(first), shape_regions(second)
    return first.keys() == second.keys() and all((first[name] ^ second[name]).is_empty() for name in first)


def segments(shapes):
    metals = {name for name, _, _ in ROUTING_LAYERS}
    for token in shapes.split():
        name, corners = token.split(":")
        if name in metals:
            yield tuple(float(value) for value in corners.split(","))


def draw_change(base, changed, patch, target, width, window=None):
    import klayout.db as db

    used, outputs = read_patch(patch)
    base_die, _, _, _, base_nets = list_instances(base, routing=True)
    die, macros, cells, _, changed_nets = list_instances(changed, routing=True)
    if base_die != die:
        fail(f"die areas differ between {base} and {changed}")

    # Patch against the changed database
    spares = {name: box for name, _, box in cells if spare_group(name)}
    missing = [name for name in used if name not in spares]
    if missing:
        fail(f"{changed} has no spare cell {', '.join(missing[:5])} that the patch uses")
    missing = [name for name in outputs if name not in changed_nets]
    if missing:
        fail(f"{changed} lacks the patch's nets {', '.join(missing[:5])}, so it is not the patched database")
    early = sorted(name for name in base_nets if name.startswith(NEW_NET_PREFIX))
    if early:
        fail(f"{base} already holds {NEW_NET_PREFIX}* nets such as {early[0]}")

    # Nets whose routing differs
    new_nets = sorted(name for name in changed_nets if name.startswith(NEW_NET_PREFIX))
    differ = sorted(name for name in base_nets.keys() | changed_nets.keys()
                    if not name.startswith(NEW_NET_PREFIX) and base_nets.get(name) != changed_nets.get(name))
    rerouted = [name for name in differ
                if not same_geometry(base_nets.get(name, ""), changed_nets.get(name, ""))]

    # Zoom window around the used spares and new wires unless given
    die_box = db.DBox(*die)
    if window is None:
        marks = [db.DBox(*spares[name]) for name in used]
        marks += [db.DBox(*box) for name in new_nets for box in segments(changed_nets[name])]
        window = db.DBox()
        for box in marks:
            window += box
        window = window.enlarged(ZOOM_MARGIN, ZOOM_MARGIN)
        window = db.DBox(math.floor(window.left), math.floor(window.bottom),
                         math.ceil(window.right), math.ceil(window.top))
    else:
        window = db.DBox(*window)
    window &= die_box
    if window.empty() or window.area() == 0:
        fail("the zoom window lies outside the die")

    # Zoom panel to the right of the die, top edges aligned
    scale = ZOOM_SIZE * min(die_box.height() / window.height(), die_box.width() / window.width())
    origin = db.DVector(die_box.right + PANEL_GAP, die_box.top - scale * window.height())
    zoom = db.DCplxTrans(scale, 0, False, origin) * db.DCplxTrans(db.DVector(-window.left, -window.bottom))
    zoom_box = window.transformed(zoom)

    def place(shapes, box):
        box = db.DBox(*box)
        shapes.insert(box)
        clipped = box & window
        if not clipped.empty() and clipped.area() > 0:
            shapes.insert(clipped.transformed(zoom))

    sheet = Sheet()
    macro_body = sheet.layer(FAINT_MACRO_FILL)
    macro_frame = sheet.layer(FAINT_MACRO_FRAME, pattern=1)
    for _, _, box in macros:
        place(macro_body, box)
        place(macro_frame, box)
    spare_cells = sheet.layer(FAINT_SPARE)
    for box in spares.values():
        place(spare_cells, box)

    # Wires as routed in the changed database, vias left out
    rerouted_wires = sheet.layer(REROUTED_NET)
    for name in rerouted:
        for box in segments(changed_nets.get(name) or base_nets.get(name, "")):
            place(rerouted_wires, box)
    new_wires = sheet.layer(NEW_NET, width=2)
    for name in new_nets:
        for box in segments(changed_nets[name]):
            place(new_wires, box)
    used_cells = sheet.layer(USED_SPARE, width=3)
    for name in used:
        place(used_cells, spares[name])

    outline = sheet.layer(INK, pattern=1, width=2)
    outline.insert(die_box)
    outline.insert(zoom_box)
    sheet.layer(INK, pattern=1).insert(window)
    backdrop = sheet.layer(0xffffff)
    ink = sheet.layer(INK)

    # Used spare groups named in the zoom panel, each on a white patch
    groups = {}
    for name in used:
        groups.setdefault(spare_group(name), []).append(name)
    for group, members in groups.items():
        extent = db.DBox()
        for name, box in spares.items():
            if spare_group(name) == group:
                extent += db.DBox(*box)
        if window.contains(extent.center()):
            label = f"g{group[0]}_{group[1]}, {len(members)} used"
            size = 0.8 * LABEL_SIZE
            centre = db.DPoint(extent.transformed(zoom).center().x, extent.transformed(zoom).bottom - 2.5)
            half = db.DVector(0.5 * text_width(label, size) + 0.5, 0.7 * size)
            backdrop.insert(db.DBox(centre - half, centre + half))
            ink.insert(text(label, centre.x, centre.y, size))

    # Title, captions and legend
    names = [os.path.splitext(os.path.basename(path))[0] for path in (base, changed)]
    title = (f"{names[0]} to {names[1]}: {len(used)} used spare cells, "
             f"{len(new_nets)} new nets, {len(rerouted)} other rerouted nets")
    ink.insert(text(title, die_box.left, die_box.top + 11.0, 1.3 * LABEL_SIZE, align="left"))
    ink.insert(text(f"die {die_box.width():g} x {die_box.height():g} um", die_box.left, die_box.top + 4.0,
                    LABEL_SIZE, align="left"))
    caption = (f"x {window.left:g} to {window.right:g} um, y {window.bottom:g} to {window.top:g} um, "
               f"magnified {scale:.1f} times")
    ink.insert(text(caption, zoom_box.left, zoom_box.top + 4.0, LABEL_SIZE, align="left"))
    entries = [([macro_body, macro_frame], f"macro, {len(macros)}"),
               ([spare_cells], f"spare cell, {len(spares):,}"),
               ([used_cells], f"used spare cell, {len(used)}"),
               ([new_wires], f"new net ({NEW_NET_PREFIX}*), {len(new_nets)}"),
               ([rerouted_wires], f"other rerouted net, {len(rerouted)}")]
    row = draw_legend(sheet, entries, die_box.left, die_box.right, die_box.bottom - 5.0)
    note = f"wires as routed in {names[1]}, vias not drawn"
    ink.insert(text(note, die_box.left, row - 4.5, 0.8 * LABEL_SIZE, align="left"))

    print(f"layout_picture: {len(used)} used spare cells, {len(new_nets)} new nets, {len(rerouted)} other "
          f"rerouted nets, {len(differ) - len(rerouted)} more differ only in how their shapes are split")
    frame_box = db.DBox(die_box.left - 2.0, min(row - 7.5, zoom_box.bottom - 2.0),
                        zoom_box.right + 2.0, die_box.top + 15.0)
    print("layout_picture: {} {} x {}".format(target, *sheet.render(target, width, frame_box)))


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

CLOCK_PORTS = ("clk_core", "clk_ring")
REGISTER_ROOT = "clkbuf_regs_0_clk_core"
DELAY_PREFIX = "delaybuf_"
FEED_NET_PREFIX = "clknet_macro_"
FEED_BUFFER_PREFIX = "clkbuf_macro_"
RELAYS = re.compile(r"(BUF|CLKBUF|HB|INV|CKINV)")
FAINT_LABEL = 0x909090
TAP_SIZE = 1.6
PIN_REACH = 2.0

# Legend caption, colour and line width of each class, in legend order
CLOCK_STYLES = {
    "root":    ("clk_core and delay string", 0x000000, 3),
    "gate":    ("gate tree", 0xaa3377, 2),
    "ungated": ("ungated register tree", 0x0077bb, 2),
    "gated":   ("gated trees", 0x88ccee, 1),
    "sram":    ("SRAM clock feeds", 0xee7733, 4),
    "ring":    ("clk_ring trees", 0x228833, 2),
}
CLOCK_DRAW_ORDER = ("gated", "ungated", "ring", "gate", "root", "sram")


def counted(number, noun):
    return f"{number:,} {noun}" + ("" if number == 1 else "s")


def is_gate(master, pin):
    return master.startswith("ICG") and pin == "CLK"


def is_register(master, pin):
    return pin == "CLK" and not master.startswith("ICG") and not RELAYS.match(master)


def clock_tree(clocks, macro_names):
    """Class of every clock net from a walk down from the clock ports, the
    net that feeds each one, and the sinks of each class."""
    driven, sources = {}, {}
    for name, entry in clocks.items():
        inputs = [port for port, direction, _, _ in entry["ports"] if direction == "input"]
        if len(entry["drivers"]) + len(inputs) != 1:
            fail(f"clock net {name} has {len(entry['drivers']) + len(inputs)} drivers")
        for inst, _, _, _, _ in entry["drivers"]:
            driven.setdefault(inst, []).append(name)
        for port in inputs:
            sources[port] = name
    unknown = sorted(set(sources) - set(CLOCK_PORTS))
    if unknown:
        fail(f"clock nets are driven by the port {', '.join(unknown)}, which is neither clk_core nor clk_ring")
    if "clk_core" not in sources:
        fail("no clock net is driven by the clk_core port")

    # Walk through buffers, inverters and clock gates
    parent, children = {}, {}
    for net in sources.values():
        pending = [net]
        while pending:
            net = pending.pop()
            children[net] = []
            for inst, master, pin, _, _ in clocks[net]["loads"]:
                if not (RELAYS.match(master) or is_gate(master, pin)):
                    continue
                for child in driven.get(inst, []):
                    if child in parent or child in sources.values():
                        fail(f"clock net {child} is reached twice, the second time from {net} through {inst}")
                    parent[child] = net
                    children[net].append((child, is_gate(master, pin)))
                    pending.append(child)
    unreached = sorted(set(clocks) - set(children))
    if unreached:
        inside = {inst for name in unreached for inst, _, _, _, _ in clocks[name]["loads"]}
        tops = [name for name in unreached if clocks[name]["drivers"][0][0] not in inside]
        examples = ", ".join(f"{name} (driven by {clocks[name]['drivers'][0][1]} {clocks[name]['drivers'][0][0]})"
                             for name in (tops or unreached)[:3])
        fail(f"{counted(len(unreached), 'clock net')} not reached from a clock port through buffers, inverters "
             f"and clock gates. The unreached trees start at {examples}")

    def below(net, gates=True):
        nets, pending = [], [net]
        while pending:
            net = pending.pop()
            nets.append(net)
            pending += [child for child, gated in children[net] if gates or not gated]
        return nets

    def sinks(nets, kind):
        return sum(kind(master, pin) for net in nets for _, master, pin, _, _ in clocks[net]["loads"])

    # Register tree behind the delay string
    core = sources["clk_core"]
    branches = [child for child, gated in children[core] if not gated
                and sinks(below(child, False), is_gate) == 0 and sinks(below(child, False), is_register) > 0]
    if len(branches) != 1:
        fail(f"clk_core has {len(branches)} branches that clock registers with no clock gate, where the "
             f"register tree is expected as one")

    # The string runs through single buffers to the first fanout, and the
    # root buffer of the register tree must be one of them.
    string = [core, branches[0]]
    while len(clocks[string[-1]]["loads"]) == 1 and len(children[string[-1]]) == 1:
        string.append(children[string[-1]][0][0])
    drivers = [clocks[net]["drivers"][0][0] for net in string[1:]]
    if REGISTER_ROOT not in drivers:
        fail(f"{REGISTER_ROOT} is not on the string of single buffers from clk_core to the register tree, "
             f"which ends at {drivers[-1]}")
    top = string[drivers.index(REGISTER_ROOT) + 1]
    string = string[:drivers.index(REGISTER_ROOT) + 1]
    strays = [name for name in drivers[:len(string) - 1] if not name.startswith(DELAY_PREFIX)]
    if strays:
        fail(f"{counted(len(strays), 'cell')} between clk_core and {REGISTER_ROOT} outside the "
             f"{DELAY_PREFIX}* delay buffers, such as {strays[0]}")

    # Classes, the SRAM feeds last
    classes = dict.fromkeys(string, "root")
    classes.update(dict.fromkeys(below(top, False), "ungated"))
    for net in below(core, False):
        classes.setdefault(net, "gate")
    for net in list(classes):
        for child, gated in children[net]:
            if gated:
                classes.update(dict.fromkeys(below(child), "gated"))
    if "clk_ring" in sources:
        classes.update(dict.fromkeys(below(sources["clk_ring"]), "ring"))
    feeds = sorted(name for name, entry in clocks.items()
                   if any(inst in macro_names for inst, _, _, _, _ in entry["loads"]))
    classes.update(dict.fromkeys(feeds, "sram"))

    # Names against the walk
    misnamed = [name for name in feeds if not name.startswith(FEED_NET_PREFIX)
                or not clocks[name]["drivers"][0][0].startswith(FEED_BUFFER_PREFIX)]
    if misnamed:
        fail(f"SRAM clock pins on {counted(len(misnamed), 'net')} other than the {FEED_NET_PREFIX}* nets of "
             f"{FEED_BUFFER_PREFIX}* buffers, such as {misnamed[0]}")
    idle = sorted(name for name in clocks if name.startswith(FEED_NET_PREFIX) and name not in feeds)
    if idle:
        fail(f"no SRAM on {counted(len(idle), FEED_NET_PREFIX + '* net')}, such as {idle[0]}")
    clocked = {inst for name in feeds for inst, _, _, _, _ in clocks[name]["loads"]}
    unclocked = sorted(macro_names - clocked)
    if unclocked:
        fail(f"no clock net reaches {counted(len(unclocked), 'macro')}, such as {unclocked[0]}")

    counts = {}
    for kind in CLOCK_STYLES:
        nets = [name for name, found in classes.items() if found == kind]
        counts[kind] = {"nets": len(nets), "registers": sinks(nets, is_register), "gates": sinks(nets, is_gate)}
    counts["root"]["delay"] = len(string) - 1
    return classes, parent, counts


def feed_branch(clocks, vias, net, buffer, feed_buffers):
    """Metal boxes of the routed branch of net that leads to buffer and to no
    load outside feed_buffers, and the point where it leaves the rest of the
    net."""
    entry = clocks[net]
    shapes = []
    for token in entry["wire"].split():
        name, corners = token.split(":")
        shapes.append((name, tuple(float(value) for value in corners.split(",")), set(vias.get(name, (name,)))))
    if not shapes:
        fail(f"clock net {net} has no routed wire")

    def touch(first, second):
        return bool(first[2] & second[2]) and first[1][0] <= second[1][2] and second[1][0] <= first[1][2] \
            and first[1][1] <= second[1][3] and second[1][1] <= first[1][3]

    # Each wire is cut where another shape meets it, so that a branch can
    # leave the trunk part way along one wire.
    pieces = []
    for index, (name, box, layers) in enumerate(shapes):
        if name in vias:
            pieces.append((name, box, layers))
            continue
        axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
        cuts = {box[axis], box[axis + 2]}
        for other, shape in enumerate(shapes):
            centre = (shape[1][axis] + shape[1][axis + 2]) / 2
            if other != index and touch(shapes[index], shape) and box[axis] < centre < box[axis + 2]:
                cuts.add(centre)
        cuts = sorted(cuts)
        for low, high in zip(cuts, cuts[1:]):
            piece = list(box)
            piece[axis], piece[axis + 2] = low, high
            pieces.append((name, tuple(piece), layers))
    links = [[] for _ in pieces]
    for first, piece in enumerate(pieces):
        for second in range(first):
            if touch(piece, pieces[second]):
                links[first].append(second)
                links[second].append(first)

    # A pin takes the nearest piece on M1 or its via, because an upper wire
    # can pass closer over the pin than the via stack that reaches it.
    lowest = ROUTING_LAYERS[0][0]

    def nearest(x, y, pin):
        def distance(index):
            box = pieces[index][1]
            return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
        index = min(range(len(pieces)), key=lambda index: (
            lowest not in pieces[index][2] or distance(index) > PIN_REACH, distance(index)))
        if distance(index) > PIN_REACH:
            fail(f"the routed wire of {net} ends {distance(index):.1f} um from {pin}")
        return index

    # Paths from the driver
    if entry["drivers"]:
        inst, _, pin, x, y = entry["drivers"][0]
        start = nearest(x, y, f"{inst}/{pin}")
    else:
        port, _, x, y = entry["ports"][0]
        start = nearest(x, y, f"port {port}")
    parent = {start: None}
    pending = [start]
    while pending:
        index = pending.pop(0)
        for other in links[index]:
            if other not in parent:
                parent[other] = index
                pending.append(other)

    # Pieces on the way to the loads that are no SRAM feed buffers
    shared = set()
    target = None
    for inst, _, pin, x, y in entry["loads"]:
        index = nearest(x, y, f"{inst}/{pin}")
        if index not in parent:
            fail(f"the routed wire of {net} does not connect its driver to {inst}/{pin}")
        if inst == buffer:
            target = index
        if inst in feed_buffers:
            continue
        while index is not None and index not in shared:
            shared.add(index)
            index = parent[index]
    if target is None:
        fail(f"{buffer} is not a load of {net}")

    branch = []
    index = target
    while index is not None and index not in shared:
        branch.append(index)
        index = parent[index]
    if not branch:
        tap = pieces[target][1]
    elif index is None:
        tap = pieces[start][1]
    else:
        last, junction = pieces[branch[-1]][1], pieces[index][1]
        tap = (max(last[0], junction[0]), max(last[1], junction[1]), min(last[2], junction[2]),
               min(last[3], junction[3]))
    metals = {name for name, _, _ in ROUTING_LAYERS}
    return [pieces[index][1] for index in branch if pieces[index][0] in metals], \
        ((tap[0] + tap[2]) / 2, (tap[1] + tap[3]) / 2)


def draw_clock(database, target, width):
    import klayout.db as db

    die, macros, _, _, clocks, vias = list_instances(database, clock=True)
    macro_names = {name for name, _, _ in macros}
    labels = macro_labels([name for name, _, _ in macros])
    unrouted = sorted(name for name, entry in clocks.items() if not any(segments(entry["wire"])))
    if unrouted:
        fail(f"{counted(len(unrouted), 'clock net')} without a routed wire, such as {unrouted[0]}")
    classes, parent, counts = clock_tree(clocks, macro_names)

    # Branch from each SRAM feed's tap to its buffer
    feeds = sorted(name for name, found in classes.items() if found == "sram")
    feed_buffers = {clocks[name]["drivers"][0][0] for name in feeds}
    branches, taps = [], set()
    for name in feeds:
        boxes, tap = feed_branch(clocks, vias, parent[name], clocks[name]["drivers"][0][0], feed_buffers)
        branches += boxes
        taps.add(tap)

    # Wires by class between the macro bodies and their labels
    sheet = Sheet()
    wires = {}

    def draw_wires():
        for kind in CLOCK_DRAW_ORDER:
            _, color, line = CLOCK_STYLES[kind]
            wires[kind] = sheet.layer(color, width=line)
        for name, kind in classes.items():
            for box in segments(clocks[name]["wire"]):
                wires[kind].insert(db.DBox(*box))
        for box in branches:
            wires["sram"].insert(db.DBox(*box))

    body, frame = draw_macros(sheet, [box for _, _, box in macros], labels, overlay=draw_wires,
                              colors=(FAINT_MACRO_FILL, FAINT_MACRO_FRAME, FAINT_LABEL))
    marks = sheet.layer(INK, pattern=1, width=2)
    half = TAP_SIZE / 2
    for x, y in taps:
        marks.insert(db.DBox(x - half, y - half, x + half, y + half))
    die_box = db.DBox(*die)
    sheet.layer(INK, pattern=1, width=2).insert(die_box)

    # Ports, title and legend
    ink = sheet.layer(INK)
    for entry in clocks.values():
        for port, _, x, _ in entry["ports"]:
            ink.insert(text(port, x, die_box.top + 2.5, 0.8 * LABEL_SIZE))
    title = f"{os.path.splitext(os.path.basename(database))[0]}: {len(clocks):,} clock nets by tree"
    ink.insert(text(title, die_box.left, die_box.top + 8.0, 1.3 * LABEL_SIZE, align="left"))
    captions = {
        "root":    f"{counts['root']['nets']} nets, {counts['root']['delay']} delay buffers",
        "gate":    f"{counts['gate']['nets']} nets to {counts['gate']['gates']} clock gates",
        "ungated": f"{counts['ungated']['nets']} nets, {counts['ungated']['registers']:,} registers",
        "gated":   f"{counts['gated']['nets']:,} nets, {counts['gated']['registers']:,} registers",
        "sram":    f"{counts['sram']['nets']} nets and the branch from each tap",
        "ring":    f"{counts['ring']['nets']} nets, {counts['ring']['registers']:,} registers",
    }
    entries = [([wires[kind]], f"{CLOCK_STYLES[kind][0]}, {captions[kind]}") for kind in CLOCK_STYLES]
    entries += [([marks], f"tap where SRAM feeds leave the tree, {len(taps)}"),
                ([body, frame], f"SRAM macro, {len(macros)}")]
    row = draw_legend(sheet, entries, die_box.left, die_box.right, die_box.bottom - 5.0)
    note = "wires as routed, vias not drawn"
    ink.insert(text(note, die_box.left, row - 4.5, 0.8 * LABEL_SIZE, align="left"))

    print("layout_picture: " + ", ".join(f"{kind} {counts[kind]['nets']}" for kind in CLOCK_STYLES) + " clock nets")
    frame_box = db.DBox(die_box.left - 2.0, row - 7.5, die_box.right + 2.0, die_box.top + 12.0)
    print("layout_picture: {} {} x {}".format(target, *sheet.render(target, width, frame_box)))


def main():
    parser = argparse.ArgumentParser(prog="layout_picture.py")
    modes = parser.add_subparsers(dest="mode", required=True)
    units = modes.add_parser("units", help="cells coloured by unit group, macros labelled")
    units.add_argument("database")
    units.add_argument("target")
    units.add_argument("--width", type=int, default=960)
    routing = modes.add_parser("routing", help="every routing layer from the GDS")
    routing.add_argument("layout")
    routing.add_argument("target")
    routing.add_argument("--width", type=int, default=1200)
    change = modes.add_parser("change", help="spare cells and nets of a metal-only change")
    change.add_argument("base")
    change.add_argument("changed")
    change.add_argument("patch")
    change.add_argument("target")
    change.add_argument("--width", type=int, default=1800)
    change.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    clock = modes.add_parser("clock", help="clock nets as routed, coloured by tree")
    clock.add_argument("database")
    clock.add_argument("target")
    clock.add_argument("--width", type=int, default=1800)
    listing = modes.add_parser("dump", help="instance and wire listing, run under openroad -python")
    listing.add_argument("database")
    listing.add_argument("target")
    listing.add_argument("--routing", action="store_true", help="add the wire shapes of every signal net")
    listing.add_argument("--clock", action="store_true", help="add the pins and wires of every clock net")
    args = parser.parse_args()

    if args.mode == "dump":
        dump(args.database, args.target, args.routing, args.clock)
    elif args.mode == "units":
        draw_units(args.database, args.target, args.width)
    elif args.mode == "clock":
        draw_clock(args.database, args.target, args.width)
    elif args.mode == "change":
        if args.window and (args.window[0] >= args.window[2] or args.window[1] >= args.window[3]):
            fail("the window needs X0 < X1 and Y0 < Y1")
        draw_change(args.base, args.changed, args.patch, args.target, args.width, args.window)
    else:
        draw_routing(args.layout, args.target, args.width)


if __name__ == "__main__":
    main()
