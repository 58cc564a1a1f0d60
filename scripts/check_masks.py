#!/usr/bin/env python3
# ============================================================================
# check_masks.py   Layer XOR of a metal-only change against its start
# ============================================================================
# Usage: $PYTHON_EXE scripts/check_masks.py START_GDS CHANGED_GDS [--write-table FILE]

import argparse
import os
import sys
from collections import Counter

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers of the kit
# ----------------------------------------------------------------------------

# GDS layer numbers and classes as the ASAP7 design rule manual gives them in
# its layer information (section 2): front-end of line and middle of line,
# back end of line, and marker layers without a mask.
FRONT_END = {
    1: "WELL", 2: "FIN", 7: "GATE", 10: "GCUT", 11: "ACTIVE", 88: "SDT", 12: "NSELECT", 13: "PSELECT",
    97: "SLVT", 98: "LVT", 110: "SRAMVT",
    16: "LIG", 17: "LISD", 18: "V0",
}
METAL = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "PAD",
}
MARKER = {8: "DUMMY", 99: "SRAMDRC", 100: "BOUNDARY"}

# Purposes of the kit's layer map, by datatype
PURPOSES = {0: "", 2: ".LABEL", 3: ".NET", 4: ".BLOCKAGE", 251: ".PIN"}

# Layers of the kit's layer maps that the manual does not list: the
# substrate pin of the cells, text, and the die area that the DEF reader
# writes.
OTHER = {(3, 251): "P_SUB.PIN", (101, 0): "TEXT", (235, 0): "DIEAREA", (235, 5): "DIEAREA"}

# The layout's GDS stream puts the DEF's placement blockages and regions on
# layers that the kit's map lacks, and the GDS writer numbers them. They
# carry no mask but must stay equal. A stream that numbers them otherwise
# fails here on layers outside the table.
STREAM = {(31, 0): "PLACEMENT_BLK", (32, 0): "REGIONS"}


def classify(layer, datatype):
    if (layer, datatype) in STREAM:
        return STREAM[(layer, datatype)], "marker"
    if (layer, datatype) in OTHER:
        return OTHER[(layer, datatype)], "marker"
    if datatype not in PURPOSES:
        return None, None
    for table, kind in ((FRONT_END, "front-end"), (METAL, "metal"), (MARKER, "marker")):
        if layer in table:
            return table[layer] + PURPOSES[datatype], kind
    return None, None


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read(path, faults):
    if not os.path.isfile(path):
        faults.append(f"{path} missing")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        faults.append(f"{path} unreadable: {error}")
        return None
    tops = layout.top_cells()
    if len(tops) != 1:
        faults.append(f"{path} has {len(tops)} top cells")
        return None
    return layout


def layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.top_cell().bbox_per_layer(index).empty():
            found[(info.layer, info.datatype)] = index
    return found


def texts(layout, index):
    found = Counter()
    for text in db.Texts(layout.top_cell().begin_shapes_rec(index)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def xor(start, changed, common, tile_um, threads):
    if not common:
        return {}
    tiling = db.TilingProcessor()
    tiling.dbu = start.dbu
    tiling.threads = threads
    tiling.tile_size(tile_um, tile_um)
    results = {}
    for number, key in enumerate(common):
        tiling.input(f"a{number}", start.top_cell().begin_shapes_rec(common[key][0]))
        tiling.input(f"b{number}", changed.top_cell().begin_shapes_rec(common[key][1]))
        results[key] = db.Region()
        tiling.output(f"x{number}", results[key])
        tiling.queue(f"_output(x{number}, a{number} ^ b{number})")
    tiling.execute("check_masks")

    # Tiles cut the differences, so they are merged before counting
    return {key: region.merged() for key, region in results.items()}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def write_table(path, rows):
    headings = ("Layer", "GDS", "Class", "Polygons", "Area (um²)", "Texts", "Result")
    cells = [headings] + [(name, gds, kind, polygons, area, text, result)
                          for status, gds, name, kind, polygons, area, text, result in rows]
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{heading:<{width}}" for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_gds")
    parser.add_argument("changed_gds")
    parser.add_argument("--write-table", metavar="FILE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=30.0, help="tile edge in um")
    args = parser.parse_args()

    faults = []
    start = read(args.start_gds, faults)
    changed = read(args.changed_gds, faults)
    if start is not None and changed is not None:
        if start.dbu != changed.dbu:
            faults.append(f"database units {start.dbu} and {changed.dbu}")
        if start.top_cell().name != changed.top_cell().name:
            faults.append(f"top cells {start.top_cell().name} and {changed.top_cell().name}")
    if faults:
        for fault in faults:
            print(f"FAIL  input  {fault}")
        print("check_masks: failed, the layouts could not be compared")
        return 1

    start_layers = layers(start)
    changed_layers = layers(changed)
    common = {key: (start_layers[key], changed_layers[key])
              for key in sorted(set(start_layers) & set(changed_layers))}
    differences = xor(start, changed, common, args.tile, args.threads)

    # One row per layer
    rows = []
    for key in sorted(set(start_layers) | set(changed_layers)):
        gds = f"{key[0]}/{key[1]}"
        name, kind = classify(*key)
        polygons, area, text = "", "", ""
        if key in common:
            region = differences[key]
            polygons = region.count()
            area = f"{region.area() * start.dbu * start.dbu:.4f}"
            start_texts = texts(start, common[key][0])
            changed_texts = texts(changed, common[key][1])
            text = sum(((start_texts - changed_texts) + (changed_texts - start_texts)).values())
        reasons = []
        if kind is None:
            reasons.append("outside the kit's layers")
        if key not in changed_layers:
            reasons.append("only in the start layout")
        elif key not in start_layers:
            reasons.append("only in the changed layout")
        if reasons:
            status, result = "FAIL", ", ".join(reasons)
        elif polygons == 0 and text == 0:
            status, result = "PASS", "equal"
        elif kind == "metal":
            status, result = "MASK", "changed"
        else:
            status, result = "FAIL", "changed"
        rows.append((status, gds, name or gds, kind or "unknown", polygons, area, text, result))

    for status, gds, name, kind, polygons, area, text, result in rows:
        figures = f"{polygons} polygons, {area} um2, {text} texts differ" if polygons != "" else "not compared"
        print(f"{status:<5} {gds:<7} {name:<16} {kind:<9} {result:<36} {figures}")

    if args.write_table:
        write_table(args.write_table, rows)

    failed = [name for status, _, name, _, _, _, _, _ in rows if status == "FAIL"]
    if failed:
        print(f"check_masks: failed on {len(failed)} of {len(rows)} layers: {' '.join(failed)}")
        return 1

    # The mask set counts each drawn layer once, whichever purposes changed
    masks = []
    for status, _, name, _, _, _, _, _ in rows:
        drawn = name.split(".")[0]
        if status == "MASK" and drawn not in masks:
            masks.append(drawn)
    print(f"check_masks: passed, {len(rows)} layers compared, mask set {' '.join(masks) or 'empty'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
