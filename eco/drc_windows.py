#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   ECO cells inside the sign-off's DRC windows
# ============================================================================
"""Usage: $PYTHON_EXE eco/drc_windows.py [--each] [--nets NETS] RECORD DEF DRC_FOLDER...

Counts the cells that the ECO record names as added whose origin lies in the
windows that each sign-off DRC folder read (window*.gds, taken by their
Metal1 extent), and in the union of the folders. With --each, every cell is
listed with the windows that hold it. With --nets, each net that the file
names (first word of a line) is listed with the share of its routed wire
that the union of the windows holds.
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


def net_segments(def_file, names):
    """Routed segments of each named net in um, vias left out"""
    segments = {name: [] for name in names}
    current = None
    inside = False
    text = []
    for line in open(def_file):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
            text = [stripped]
        elif current is not None:
            text.append(stripped)
        if current is not None and stripped.endswith(";"):
            if current in segments:
                for part in re.split(r"\+ ROUTED|\bNEW\b", " ".join(text))[1:]:
                    points = []
                    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", part):
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x) / 1000, last[1] if y == "*" else int(y) / 1000))
                    segments[current] += list(zip(points, points[1:]))
            current = None
    return segments


def covered(segments, boxes):
    """Wire length and the length inside the boxes, sampled every 0.05 um"""
    total = 0.0
    held = 0.0
    for (x0, y0), (x1, y1) in segments:
        length = abs(x1 - x0) + abs(y1 - y0)
        steps = max(1, int(length / 0.05))
        total += length
        for step in range(steps):
            x = x0 + (x1 - x0) * (step + 0.5) / steps
            y = y0 + (y1 - y0) * (step + 0.5) / steps
            if any(a <= x <= c and b <= y <= d for a, b, c, d, _ in boxes):
                held += length / steps
    return total, held


def main():
    arguments = sys.argv[1:]
    each = "--each" in arguments
    if each:
        arguments.remove("--each")
    nets_file = None
    if "--nets" in arguments:
        index = arguments.index("--nets")
        nets_file = arguments[index + 1]
        del arguments[index:index + 2]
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
    if nets_file:
        names = [line.split()[0].replace("\\", "") for line in open(nets_file) if line.split()]
        segments = net_segments(def_file, names)
        unrouted = [name for name in names if not segments[name]]
        if unrouted:
            sys.exit(f"drc_windows: no routed wire in {def_file} for {unrouted}")
        touched = 0
        for name in names:
            total, held = covered(segments[name], union)
            touched += held > 0
            print(f"drc_windows: net {name}: {held:.1f} of {total:.1f} um in a window ({100 * held / total:.0f} %)")
        print(f"drc_windows: {touched} of {len(names)} nets have wire in a window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
