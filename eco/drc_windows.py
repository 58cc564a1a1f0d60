#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   ECO cells inside the sign-off's DRC windows
# ============================================================================
"""Usage: $PYTHON_EXE eco/drc_windows.py [--each] RECORD DEF DRC_FOLDER...

Counts the cells that the ECO record names as added whose origin lies in the
windows that each sign-off DRC folder read (window*.gds, taken by their
Metal1 extent), and in the union of the folders. With --each, every cell is
listed with the windows that hold it.
"""

import glob
import re
import sys

import klayout.db as db


def windows(folder):
    found = []
    for path in sorted(glob.glob(f"{folder}/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 1:
                box = layout.top_cell().dbbox_per_layer(index)
                if not box.empty():
                    found.append((box.left, box.bottom, box.right, box.top, path))
    if not found:
        sys.exit(f"drc_windows: no window with Metal1 in {folder}")
    return found


def main():
    arguments = sys.argv[1:]
    each = "--each" in arguments
    if each:
        arguments.remove("--each")
    record, def_file, folders = arguments[0], arguments[1], arguments[2:]
    names = {line.split()[1].replace("\\", "") for line in open(record)
             if line.split() and line.split()[0] in ("added", "repair_added")}
    cells = []
    for line in open(def_file):
        match = re.match(r"\s*- (\S+) \S+ .*PLACED \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1).replace("\\", "") in names:
            cells.append((int(match.group(2)) / 1000, int(match.group(3)) / 1000, match.group(1)))
    if len(cells) != len(names):
        sys.exit(f"drc_windows: {len(names) - len(cells)} added cells not placed in {def_file}")

    def holding(boxes, x, y):
        return [path for a, b, c, d, path in boxes if a - 0.5 <= x <= c and b - 0.5 <= y <= d]

    def inside(boxes):
        return sum(1 for x, y, _ in cells if holding(boxes, x, y))

    union = []
    for folder in folders:
        boxes = windows(folder)
        union += boxes
        print(f"drc_windows: {folder}: {len(boxes)} windows, {inside(boxes)} of {len(cells)} added cells inside")
        if each:
            for x, y, name in sorted(cells, key=lambda cell: cell[2]):
                paths = [path.split("/")[-1] for path in holding(boxes, x, y)]
                print(f"drc_windows: {folder}: {name} at ({x:.2f}, {y:.2f}) in {', '.join(paths) or 'no window'}")
    distinct = {(round(a, 1), round(b, 1)) for a, b, _, _, _ in union}
    print(f"drc_windows: together {len(distinct)} windows, {inside(union)} of {len(cells)} added cells inside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
