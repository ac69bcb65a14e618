#!/usr/bin/env python3
# =============================================================================
# make_spare_cases.py
# Writes the placed DEF cases of the spare-cell check
# =============================================================================

import argparse
import re
from pathlib import Path

DIE = (108.0, 72.0)
COLUMNS, ROWS = 4, 3
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
GROUP_ROWS = 4
LOGIC_PITCH = 1.08
UNITS = 1000

# Spares taken in the used case. The AOI21 serves as a NOR2 with A2 moved to
# the high tie net, and the buffer is the only one of its group.
USED_GATES = (
    ("spare_g1_1_aoi21a", "eco_nor", (("A1", "eco_in_a"), ("A2", "spare_g1_1_high"), ("B", "eco_in_b")),
     "NOR2", "case gate, A2 tied high"),
    ("spare_g2_0_buf", "eco_buffered", (("A", "eco_in_c"),), "BUF", "case buffer"),
)
IDLE_GATE = ("spare_g3_2_nand2a", "eco_idle", (("A", "eco_in_a"), ("B", "eco_in_b")), "NAND2", "never wired")
STRANGER_GATE = ("u_logic_6", "eco_stranger", (("A", "eco_in_a"),), "INV", "a logic cell")


def read_group(script):
    """Instance name, master and tie net of every cell in the insertion script's table."""
    text = Path(script).read_text()
    table = re.search(r"set spare_cells \{(.*?)\n\}", text, re.S)
    if not table:
        raise SystemExit(f"no spare_cells table in {script}")
    cells = []
    for line in table.group(1).splitlines():
        fields = line.split()
        if fields:
            cells.append(tuple(fields))
    return cells


def read_pins(lef, masters):
    """Signal pins of each master with their direction, and the master width."""
    pins = {}
    widths = {}
    current = None
    pin = None
    for line in Path(lef).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            current = fields[1] if fields[1] in masters else None
            if current:
                pins[current] = {}
        elif current and fields[:1] == ["SIZE"]:
            widths[current] = float(fields[1])
        elif current and fields[:1] == ["PIN"]:
            pin = fields[1]
        elif current and pin and fields[:1] == ["DIRECTION"]:
            if pin not in ("VDD", "VSS"):
                pins[current][pin] = fields[1]
        elif current and fields[:1] == ["END"] and fields[1:2] == [pin]:
            pin = None
    missing = sorted(set(masters) - set(widths))
    if missing:
        raise SystemExit(f"{lef} has no {', '.join(missing)}")
    return pins, widths


def microns(value):
    return round(value * UNITS)


def write_def(path, group, pins, widths, variant):
    components = []
    nets = {}
    pitch_x, pitch_y = DIE[0] / COLUMNS, DIE[1] / ROWS
    row_target = sum(widths[master] for _, master, _ in group) / GROUP_ROWS

    # Spare groups at the grid points
    for column in range(COLUMNS):
        for row in range(ROWS):
            if variant == "dropped" and (column, row) == (0, 0):
                continue
            prefix = f"spare_g{column}_{row}"
            origin_x = round((column + 0.5) * pitch_x - 1.2, 2)
            origin_y = round(((row + 0.5) * pitch_y - 0.54) / ROW_HEIGHT) * ROW_HEIGHT
            status = "PLACED" if variant == "placed" else "FIXED"
            x, line = 0.0, 0
            nets.setdefault(f"{prefix}_low", []).append((f"{prefix}_tielo", "L"))
            nets.setdefault(f"{prefix}_high", []).append((f"{prefix}_tiehi", "H"))
            for name, master, tie in group:
                if variant == "mixed" and (column, row) == (3, 2) and name in ("buf", "dff"):
                    continue
                if x > 0 and x + widths[master] > row_target + 1e-9 and line < GROUP_ROWS - 1:
                    x, line = 0.0, line + 1
                if variant == "slvt" and (column, row, name) == (2, 1, "xor2"):
                    master = master.replace("_ASAP7_75t_R", "_ASAP7_75t_SL")
                orient = "N" if line % 2 == 0 else "FS"
                components.append(f"- {prefix}_{name} {master} + {status} "
                                  f"( {microns(origin_x + x)} {microns(origin_y + line * ROW_HEIGHT)} ) {orient} ;")
                x += widths[master.replace("_ASAP7_75t_SL", "_ASAP7_75t_R")]
                for pin, direction in pins[master.replace("_ASAP7_75t_SL", "_ASAP7_75t_R")].items():
                    if direction != "INPUT":
                        continue
                    if name == "dff" and pin == "CLK":
                        nets.setdefault("clk_core", []).append((f"{prefix}_{name}", pin))
                    else:
                        nets[f"{prefix}_{tie}"].append((f"{prefix}_{name}", pin))

    # Logic cells over the whole die, five deep for the count case, which puts
    # 12 groups of 26 spares under 1%
    depth = 5 if variant == "crowded" else 1
    columns = int(DIE[0] / LOGIC_PITCH)
    rows = int(DIE[1] / LOGIC_PITCH)
    index = 0
    for layer in range(depth):
        for row in range(rows):
            for column in range(columns):
                x = microns(column * LOGIC_PITCH + 0.27)
                y = microns(round((row * LOGIC_PITCH + 0.27) / ROW_HEIGHT) * ROW_HEIGHT)
                components.append(f"- u_logic_{index} INVx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
                index += 1
    nets.setdefault("clk_core", [])
    components.append("- u_clock_driver BUFx2_ASAP7_75t_R + PLACED ( 54000 35100 ) N ;")
    nets["clk_core"].append(("u_clock_driver", "Y"))

    # Metal-only change on two spares
    if variant == "used":
        for spare, output, connections, _, _ in USED_GATES:
            group = spare.rsplit("_", 1)[0]
            for tie in ("low", "high"):
                nets[f"{group}_{tie}"] = [(inst, pin) for inst, pin in nets[f"{group}_{tie}"] if inst != spare]
            for pin, net in connections:
                nets.setdefault(net, []).append((spare, pin))
            nets[output] = [(spare, "Y")]
        nets["eco_in_a"].insert(0, ("u_logic_3", "Y"))
        nets["eco_in_b"].insert(0, ("u_logic_4", "Y"))
        nets["eco_in_c"].insert(0, ("u_logic_7", "Y"))
        nets["eco_nor"].append(("u_logic_5", "A"))
        nets["eco_buffered"].append(("u_logic_8", "A"))

    # Wiring faults
    if variant == "wired":
        nets["u_logic_net"] = [("spare_g1_1_nand2a", "Y"), ("u_logic_5", "A")]
        nets["spare_g1_2_low"] = [(inst, pin) for inst, pin in nets["spare_g1_2_low"]
                                  if (inst, pin) != ("spare_g1_2_inv0", "A")]
        nets["spare_g0_0_low"].append(("spare_g1_2_inv0", "A"))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN lira_oct ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {microns(DIE[0])} {microns(DIE[1])} ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for net, terms in nets.items():
        lines.append(f"- {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(components)


def write_patch(path, gates):
    """An eco_gates list in the form of the metal-only change's patch file."""
    lines = ["set eco_gates {"]
    for spare, output, connections, function, label in gates:
        pins = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in connections)
        lines.append(f"    {{{{{spare}}} {{{output}}} {{{pins}}} {function} {{{label}}}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--lef", required=True, help="RVT cell LEF of the kit")
    parser.add_argument("--groups", required=True, help="insert_spares.tcl, whose table gives the group")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    group = read_group(args.groups)
    masters = {master for _, master, _ in group} | {"INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"}
    pins, widths = read_pins(args.lef, masters)
    for variant in ("good", "dropped", "slvt", "mixed", "wired", "placed", "crowded", "used"):
        count = write_def(folder / f"spare_{variant}.def", group, pins, widths, variant)
        print(f"spare_{variant}.def: {count} components")

    # Patch files for spare_used.def
    patches = {
        "used": USED_GATES,
        "used_idle": USED_GATES + (IDLE_GATE,),
        "used_partial": USED_GATES[:1],
        "used_stranger": USED_GATES + (STRANGER_GATE,),
    }
    for name, gates in patches.items():
        write_patch(folder / f"spare_{name}.tcl", gates)
        print(f"spare_{name}.tcl: {', '.join(gate[0] for gate in gates)}")
