# =============================================================================
# layout_picture.py
# PNG pictures of the routed block
# =============================================================================
#
# usage: $PYTHON_EXE scripts/layout_picture.py units LAYOUT.odb|LISTING OUT.png [--width PX]
#        $PYTHON_EXE scripts/layout_picture.py routing LAYOUT.gds OUT.png [--width PX]
#        openroad -python scripts/layout_picture.py dump LAYOUT.odb LISTING

import argparse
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


def fail(message, tool="layout_picture"):
    print(f"{tool}: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Instance dump, run under openroad -python
# -----------------------------------------------------------------------------

def dump(database, target):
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
        out.write("end\n")


def read_dump(path):
    die = None
    macros, cells = [], []
    physical = None
    ended = False
    number = r"-?\d+(?:\.\d+)?"
    box = re.compile(rf"{number} {number} {number} {number}")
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
            else:
                fail(f"{path}:{count}: unparsed line: {line.rstrip()}")
    if not ended or die is None or physical is None:
        fail(f"{path} is incomplete, with no die, physical or end line")
    if not cells:
        fail(f"{path} lists no standard cell")
    return die, macros, cells, physical


def list_instances(database):
    """Instances of an .odb, or of a listing that the dump mode wrote earlier."""
    if not os.path.isfile(database):
        fail(f"missing database {database}")
    if not database.endswith(".odb"):
        return read_dump(database)
    openroad = shutil.which("openroad")
    if not openroad:
        fail("openroad is not on PATH")
    with tempfile.TemporaryDirectory(prefix="layout_picture.") as scratch:
        listing = os.path.join(scratch, "instances.txt")
        command = [openroad, "-python", "-no_splash", "-no_init", "-threads", "2", "-exit",
                   os.path.abspath(__file__), "dump", database, listing]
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
        return read_dump(listing)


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


def draw_macros(sheet, macros, labels, overlay=None):
    """Outlined macros with their labels, lengthwise when they do not fit across.

    An overlay function draws between the macro bodies and the labels."""
    import klayout.db as db

    body = sheet.layer(MACRO_FILL)
    frame = sheet.layer(MACRO_FRAME, pattern=1, width=2)
    if overlay:
        overlay()
    ink = sheet.layer(INK)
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
    listing = modes.add_parser("dump", help="instance listing, run under openroad -python")
    listing.add_argument("database")
    listing.add_argument("target")
    args = parser.parse_args()

    if args.mode == "dump":
        dump(args.database, args.target)
    elif args.mode == "units":
        draw_units(args.database, args.target, args.width)
    else:
        draw_routing(args.layout, args.target, args.width)


if __name__ == "__main__":
    main()
