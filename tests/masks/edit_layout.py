#!/usr/bin/env python3
# ============================================================================
# edit_layout.py   Copy of a GDS with one edit
# ============================================================================
# Usage: $PYTHON_EXE tests/masks/edit_layout.py move|metal|layer IN_GDS OUT_GDS [--instance NAME] [--sites N]

import argparse
import re
import sys

import klayout.db as db

# Row site of the ASAP7 cells, 0.054 um
SITE_UM = 0.054

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
NOT_LOGIC = re.compile(r"^(DECAP|FILLER|TAP)")


def standard_cell(instance, name):
    cell = instance.cell.name
    if not STANDARD_CELL.search(cell) or NOT_LOGIC.match(cell):
        return False
    return name is None or instance.property(1) == name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("move", "metal", "layer"))
    parser.add_argument("in_gds")
    parser.add_argument("out_gds")
    parser.add_argument("--instance", help="instance name, by default the first logic cell of the top cell")
    parser.add_argument("--sites", type=int, default=3)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.in_gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # One cell moved along its row
    if args.mode == "move":
        found = next((instance for instance in top.each_inst() if standard_cell(instance, args.instance)), None)
        if found is None:
            sys.exit(f"edit_layout: no standard cell instance {args.instance or ''} in {args.in_gds}")
        before = found.trans
        found.transform(db.Trans(round(args.sites * SITE_UM / dbu), 0))
        print(f"edit_layout: {found.property(1)} ({found.cell.name}) moved by {args.sites} sites, "
              f"from {before} to {found.trans}")

    # A wire on M2 and its via down to M1, beside the die's lower left corner
    elif args.mode == "metal":
        x, y = round(10.0 / dbu), round(10.0 / dbu)
        top.shapes(layout.layer(20, 0)).insert(db.Box(x, y, x + round(1.0 / dbu), y + round(0.018 / dbu)))
        top.shapes(layout.layer(21, 0)).insert(db.Box(x, y, x + round(0.018 / dbu), y + round(0.018 / dbu)))
        print("edit_layout: one M2 wire and one V1 cut added at (10, 10) um")

    # A shape on a layer outside the kit's map
    else:
        top.shapes(layout.layer(22, 0)).insert(db.Box(0, 0, round(1.0 / dbu), round(1.0 / dbu)))
        print("edit_layout: one shape added on layer 22/0")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out_gds, options)


if __name__ == "__main__":
    main()
