#!/usr/bin/env python3
# =============================================================================
# make_layout_cases.py
# Writes the GDS and placed DEF cases of the layout checks
# =============================================================================

import argparse
from pathlib import Path

DIE = (19.2, 12.8)
GOOD_DIE = (108.0, 72.0)
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MARGIN = 2.16
INVERTER = (0.162, 0.27)
MACRO = (16.72, 42.0)
TARGET = 0.52


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

def write_gds(path, bad):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("lira_oct")
    strap = layout.create_cell("m7_strap")

    def layer(number, datatype=0):
        return layout.layer(number, datatype)

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    top.shapes(layer(235)).insert(box(0, 0, *DIE))

    # Free tracks (centres 0.080 and 0.144) and a lower-layer strap
    top.shapes(layer(70)).insert(box(0.064, 0.0, 0.096, DIE[1]))
    top.shapes(layer(70)).insert(box(0.128, 0.0, 0.160, DIE[1]))
    top.shapes(layer(65)).insert(box(0.064, 6.384, 0.096, 6.416))
    top.shapes(layer(60)).insert(box(0.0, 6.376, DIE[0], 6.424))
    top.shapes(layer(70, 2)).insert(kdb.DText("VDD", 0.080, 1.0))
    strap.shapes(layer(70)).insert(box(0.0, 0.0, 0.032, 4.0))
    placement = 1.216 if not bad else 1.152
    top.insert(kdb.DCellInstArray(strap.cell_index(), kdb.DTrans(placement, 2.0)))

    if bad:
        # Reserved tracks j = 1 and j = 12, then the layers above M7
        top.shapes(layer(70)).insert(box(0.192, 1.0, 0.224, 5.0))
        top.shapes(layer(70, 251)).insert(box(2.304, 12.7, 2.336, 12.8))
        top.shapes(layer(80)).insert(box(4.0, 4.0, 5.0, 4.08))
        top.shapes(layer(75)).insert(box(4.5, 4.0, 4.532, 4.032))
        top.shapes(layer(90, 2)).insert(kdb.DText("VSS", 6.0, 6.0))
    layout.write(str(path))


# -----------------------------------------------------------------------------
# Placed DEF at the planned utilization
# -----------------------------------------------------------------------------

def write_placed_def(path, settings=None, cells=None):
    sites = int((GOOD_DIE[0] - 2 * MARGIN) / SITE_WIDTH)
    rows = int((GOOD_DIE[1] - 2 * MARGIN) / ROW_HEIGHT)
    core = (MARGIN, MARGIN, MARGIN + sites * SITE_WIDTH, MARGIN + rows * ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if cells is None:
        cells = round((TARGET * core_area - MACRO[0] * MACRO[1]) / (INVERTER[0] * INVERTER[1]))

    units = 1000
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN lira_oct ;",
             f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( 0 0 ) ( {round(GOOD_DIE[0] * units)} {round(GOOD_DIE[1] * units)} ) ;"]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {round(MARGIN * units)} "
                     f"{round((MARGIN + row * ROW_HEIGHT) * units)} {orient} DO {sites} BY 1 "
                     f"STEP {round(SITE_WIDTH * units)} 0 ;")
    lines.append(f"COMPONENTS {cells + 1} ;")
    lines.append(f"- u_macro fakeram_256x64 + FIXED ( 60000 10000 ) N ;")
    per_row = int((58.0 - MARGIN) / INVERTER[0])
    for index in range(cells):
        row, column = divmod(index, per_row)
        x = round((MARGIN + column * INVERTER[0]) * units)
        y = round((MARGIN + row * ROW_HEIGHT) * units)
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"- u_cell_{index} INVx1_ASAP7_75t_R + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")
    if settings is None:
        return cells

    Path(settings).write_text(
        f"export DIE_AREA  = 0 0 {GOOD_DIE[0]:g} {GOOD_DIE[1]:g}\n"
        f"export CORE_AREA = {core[0]:g} {core[1]:g} {core[2]:.3f} {core[3]:.3f}\n")
    return cells


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--bad-only", action="store_true")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_gds(folder / "gds_bad.gds", bad=True)
    if not args.bad_only:
        write_gds(folder / "gds_good.gds", bad=False)
        count = write_placed_def(folder / "placed_good.def", folder / "floorplan_good.mk")
        print(f"placed_good.def: {count} cells")

        # Placed-cell counts: the required 48,000 and release 1.3's 63,919
        for count in (48000, 63919):
            write_placed_def(folder / f"placed_{count}.def", cells=count)
            print(f"placed_{count}.def: {count} cells")
