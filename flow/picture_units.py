#!/usr/bin/env python3
# ============================================================================
# picture_units.py   Layout picture with the standard cells by unit
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from unit_placement import GROUPS, OTHER, Floorplan, count_cells, edge_of, pin_edge  # noqa: E402

COLOURS = {
    "builder": "#f28e2b",
    "memory":  "#4e79a7",
    "proj":    "#59a14f",
    "descent": "#e15759",
    "verdict": "#b07aa1",
    "prim":    "#76b7b2",
    "regs":    "#d4a900",
    "frame":   "#9c755f",
    "top":     "#ff9da7",
    "clock":   "#c9c9c9",
    "port":    "#c9c9c9",
    "repair":  "#c9c9c9",
    "other":   "#c9c9c9",
}
FLOW_GROUPS = ("clock", "port", "repair", "other")
MACRO_FILL = "#f2f2f2"
INK = "#303030"
FONT = "DejaVu-Sans"

# Interfaces named at the die edges, as the pins are placed
EDGE_LABELS = {
    "west":  "disparity in",
    "east":  "primitives in, verdicts out",
    "north": "AXI4-Lite, clocks and resets",
    "south": "scan",
}


class Canvas:
    def __init__(self, floorplan, scale, margin, legend_width):
        self.scale = scale
        self.margin = margin
        self.die = floorplan.die
        self.width = round((self.die[2] - self.die[0]) * scale + 2 * margin + legend_width)
        self.height = round((self.die[3] - self.die[1]) * scale + 2 * margin)
        self.commands = [f"viewbox 0 0 {self.width} {self.height}", "fill white",
                         f"rectangle 0,0 {self.width},{self.height}", f"font '{FONT}'"]

    def x(self, value):
        return self.margin + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.margin + (self.die[3] - value) * self.scale

    def box(self, box):
        return f"{self.x(box[0]):.1f},{self.y(box[3]):.1f} {self.x(box[2]):.1f},{self.y(box[1]):.1f}"

    def add(self, *lines):
        self.commands.extend(lines)

    def text(self, x, y, label, size, anchor="start", angle=0, colour=INK, halo=False):
        label = label.replace("'", "")
        self.add("push graphic-context", f"translate {x:.1f},{y:.1f}", f"rotate {angle}",
                 f"font-size {size:.1f}", f"text-anchor {anchor}")
        if halo:
            self.add("fill white", "stroke white", f"stroke-width {max(2.0, size / 4):.1f}", f"text 0,0 '{label}'")
        self.add(f"fill '{colour}'", "stroke none", f"text 0,0 '{label}'", "pop graphic-context")


def draw_cells(canvas, floorplan):
    by_group = {}
    for _, group, box in floorplan.cells:
        by_group.setdefault(group, []).append(box)
    # Flow cells go first, so that the units' colours stay on top
    order = [g for g in FLOW_GROUPS if g in by_group] + [g for g in by_group if g not in FLOW_GROUPS]
    canvas.add("push graphic-context", "stroke none")
    for group in order:
        canvas.add(f"fill '{COLOURS[group]}'")
        canvas.add(*(f"rectangle {canvas.box(box)}" for box in by_group[group]))
    canvas.add("pop graphic-context")


def draw_macros(canvas, floorplan, label_size):
    edges = {}
    canvas.add("push graphic-context", f"fill '{MACRO_FILL}'", f"stroke '{INK}'", "stroke-width 1")
    for _, master, _, box in floorplan.macros:
        canvas.add(f"rectangle {canvas.box(box)}")
        if master not in edges:
            edges[master] = next((pin_edge(path, master) for path in floorplan.lef_files
                                  if os.path.basename(path).startswith(master)), None)
    canvas.add("pop graphic-context")

    # Pin edge of each macro, mirrored with the macro
    canvas.add("push graphic-context", f"stroke '{INK}'", f"stroke-width {max(2.0, canvas.scale * 0.8):.1f}")
    for _, master, orient, box in floorplan.macros:
        edge = edges.get(master)
        if edge is None:
            continue
        if orient in ("FN", "S", "MY"):
            edge = "east" if edge == "west" else "west"
        x = box[0] if edge == "west" else box[2]
        inset = 0.4 if edge == "west" else -0.4
        line_x = canvas.x(x + inset)
        canvas.add(f"line {line_x:.1f},{canvas.y(box[1]):.1f} {line_x:.1f},{canvas.y(box[3]):.1f}")
    canvas.add("pop graphic-context")

    for name, _, _, box in floorplan.macros:
        match = re.search(r"u_sram_(\w+?)[./]u_macro$", name)
        label = match.group(1) if match else name
        x = canvas.x((box[0] + box[2]) / 2) + label_size * 0.35
        y = canvas.y((box[1] + box[3]) / 2)
        canvas.text(x, y, label, label_size, anchor="middle", angle=-90)


def draw_pins(canvas, floorplan):
    tick = max(3.0, canvas.scale * 1.2)
    canvas.add("push graphic-context", f"fill '{INK}'", "stroke none")
    for pin in floorplan.layout["pins"].values():
        if pin["special"] or "place" not in pin:
            continue
        px, py = (canvas.x(pin["place"][0] / floorplan.dbu), canvas.y(pin["place"][1] / floorplan.dbu))
        edge = edge_of(floorplan, pin)
        if edge == "west":
            canvas.add(f"rectangle {px - tick:.1f},{py - 0.5:.1f} {px:.1f},{py + 0.5:.1f}")
        elif edge == "east":
            canvas.add(f"rectangle {px:.1f},{py - 0.5:.1f} {px + tick:.1f},{py + 0.5:.1f}")
        elif edge == "north":
            canvas.add(f"rectangle {px - 0.5:.1f},{py - tick:.1f} {px + 0.5:.1f},{py:.1f}")
        else:
            canvas.add(f"rectangle {px - 0.5:.1f},{py:.1f} {px + 0.5:.1f},{py + tick:.1f}")
    canvas.add("pop graphic-context")


def draw_outline(canvas, floorplan, size):
    x0, y0, x1, y1 = floorplan.die
    canvas.add("push graphic-context", "fill none", f"stroke '{INK}'", "stroke-width 1.5",
               f"rectangle {canvas.box(floorplan.die)}", "pop graphic-context")
    gap = max(6.0, canvas.scale * 2.5)
    middle_x = canvas.x((x0 + x1) / 2)
    middle_y = canvas.y((y0 + y1) / 2)
    canvas.text(canvas.x(x0) - gap, middle_y, EDGE_LABELS["west"], size, anchor="middle", angle=-90)
    canvas.text(canvas.x(x1) + gap + size * 0.8, middle_y, EDGE_LABELS["east"], size, anchor="middle", angle=-90)
    canvas.text(middle_x, canvas.y(y1) - gap, EDGE_LABELS["north"], size, anchor="middle")
    canvas.text(middle_x, canvas.y(y0) + gap + size * 0.8, EDGE_LABELS["south"], size, anchor="middle")


def draw_placement_regions(canvas, floorplan):
    canvas.add("push graphic-context", "fill none", f"stroke '{INK}'", "stroke-width 1.5", "stroke-dasharray 6 3")
    for box in floorplan.placement_regions.values():
        canvas.add(f"rectangle {canvas.box(tuple(v / floorplan.dbu for v in box))}")
    canvas.add("pop graphic-context")


def draw_floorplan_regions(canvas, floorplan, size):
    cx0, cy0, cx1, cy1 = floorplan.core
    ax0, ay0, ax1, ay1 = floorplan.array
    lines = [(ax0, cy0, ax0, cy1), (ax1, cy0, ax1, cy1), (ax0, ay1, ax1, ay1), (ax0, ay0, ax1, ay0)]
    canvas.add("push graphic-context", "fill none", "stroke '#000000'", "stroke-width 1.2", "stroke-dasharray 3 3")
    for lx0, ly0, lx1, ly1 in lines:
        canvas.add(f"line {canvas.x(lx0):.1f},{canvas.y(ly0):.1f} {canvas.x(lx1):.1f},{canvas.y(ly1):.1f}")
    for box in floorplan.channels:
        canvas.add(f"rectangle {canvas.box(box)}")
    canvas.add("pop graphic-context")

    canvas.text(canvas.x((cx0 + ax0) / 2) + size * 0.35, canvas.y((cy0 + cy1) / 2), "west strip", size,
                anchor="middle", angle=-90, halo=True)
    canvas.text(canvas.x((ax1 + cx1) / 2), canvas.y(cy1) + size * 1.4, "east strip", size, anchor="middle", halo=True)
    canvas.text(canvas.x(ax0) + size * 0.4, canvas.y((ay1 + cy1) / 2) + size * 0.35, "north strip", size, halo=True)
    canvas.text(canvas.x(ax0) + size * 0.4, canvas.y((cy0 + ay0) / 2) + size * 0.35, "south strip", size, halo=True)
    for index, box in enumerate(floorplan.channels):
        canvas.text(canvas.x((box[0] + box[2]) / 2) + size * 0.3, canvas.y(box[3]) + size * 0.6, f"channel {index}",
                    size * 0.85, anchor="end", angle=-90, halo=True)
    free = [box for region, box in floorplan.row_pieces() if region == "free"]
    if free:
        x = (min(box[0] for box in free) + max(box[2] for box in free)) / 2
        y = (min(box[1] for box in free) + max(box[3] for box in free)) / 2
        canvas.text(canvas.x(x), canvas.y(y), "free in array", size * 0.85, anchor="middle", halo=True)


def draw_marked(canvas, floorplan, names):
    """Cells of a change, in black over the units, each at least 1.2 um wide"""
    canvas.add("push graphic-context", "fill '#000000'", "stroke none")
    for name, _, box in floorplan.cells:
        if name not in names:
            continue
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = max(0.6, (box[2] - box[0]) / 2)
        canvas.add(f"rectangle {canvas.box((middle_x - half, middle_y - 0.6, middle_x + half, middle_y + 0.6))}")
    canvas.add("pop graphic-context")


def read_marked(path):
    """Names of the added cells in an ECO's record of cells"""
    names = set()
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] in ("added", "repair_added"):
            names.add(words[1].replace("\\", ""))
    if not names:
        raise SystemExit(f"picture_units: {path} names no added cell")
    return names


def read_congestion(path):
    """Global-route cells of a congestion report, each with its overflow"""
    cells = []
    overflow = 0
    for line in open(path):
        match = re.search(r"usage:(\d+)", line)
        if match:
            capacity = int(re.search(r"capacity:(\d+)", line).group(1))
            overflow = int(match.group(1)) - capacity
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            cells.append((tuple(float(v) for v in match.groups()), overflow))
    return cells


def draw_congestion(canvas, cells):
    """Congested global-route cells as red squares, darker with more overflow"""
    canvas.add("push graphic-context", "stroke none")
    for box, overflow in cells:
        colour = "#ff6060" if overflow <= 0 else "#e00000" if overflow == 1 else "#800000"
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.add(f"fill '{colour}'",
                   f"rectangle {canvas.box((middle_x - 0.9, middle_y - 0.9, middle_x + 0.9, middle_y + 0.9))}")
    canvas.add("pop graphic-context")


def draw_legend(canvas, floorplan, counts, size, regions, marked=None, congestion=None):
    x = canvas.x(floorplan.die[2]) + canvas.margin + size * 1.2
    y = canvas.margin + size
    step = size * 1.55
    swatch = size * 0.95
    canvas.text(x, y, "Standard cells by unit", size * 1.05)
    y += step
    for key, label, instance, _ in GROUPS + [OTHER]:
        if key in FLOW_GROUPS or key not in counts:
            continue
        cells = sum(counts[key].values())
        canvas.add(f"fill '{COLOURS[key]}'", "stroke none",
                   f"rectangle {x:.1f},{y - swatch:.1f} {x + swatch:.1f},{y:.1f}")
        name = f"{label} ({instance})" if instance else label
        canvas.text(x + swatch * 1.6, y - 1, f"{name}, {cells:,}", size * 0.9)
        y += step
    flow = sum(sum(counts[key].values()) for key in FLOW_GROUPS if key in counts)
    canvas.add(f"fill '{COLOURS['clock']}'", "stroke none",
               f"rectangle {x:.1f},{y - swatch:.1f} {x + swatch:.1f},{y:.1f}")
    canvas.text(x + swatch * 1.6, y - 1, f"Clock trees, port buffers, repair, {flow:,}", size * 0.9)
    y += step * 1.4

    canvas.add(f"fill '{MACRO_FILL}'", f"stroke '{INK}'", "stroke-width 1",
               f"rectangle {x:.1f},{y - swatch:.1f} {x + swatch:.1f},{y:.1f}",
               "stroke-width 2.5", f"line {x + swatch - 1:.1f},{y - swatch:.1f} {x + swatch - 1:.1f},{y:.1f}")
    canvas.text(x + swatch * 1.6, y - 1, "SRAM macro, pin edge in bold", size * 0.9)
    y += step
    canvas.add("fill none", f"stroke '{INK}'", "stroke-width 1.5", "stroke-dasharray 6 3",
               f"rectangle {x:.1f},{y - swatch:.1f} {x + swatch:.1f},{y:.1f}", "stroke-dasharray none")
    canvas.text(x + swatch * 1.6, y - 1, "Register file placement region", size * 0.9)
    y += step
    if regions:
        canvas.add("fill none", "stroke '#000000'", "stroke-width 1.2", "stroke-dasharray 3 3",
                   f"line {x:.1f},{y - swatch / 2:.1f} {x + swatch:.1f},{y - swatch / 2:.1f}", "stroke-dasharray none")
        canvas.text(x + swatch * 1.6, y - 1, "Floorplan region boundary", size * 0.9)
        y += step
    if marked:
        canvas.add("fill '#000000'", "stroke none", f"rectangle {x:.1f},{y - swatch:.1f} {x + swatch:.1f},{y:.1f}")
        canvas.text(x + swatch * 1.6, y - 1, f"{marked[0]}, {marked[1]:,}", size * 0.9)
        y += step
    if congestion is not None:
        canvas.add("fill '#e00000'", "stroke none", f"rectangle {x:.1f},{y - swatch:.1f} {x + swatch:.1f},{y:.1f}")
        canvas.text(x + swatch * 1.6, y - 1, f"Global-route cells at or over capacity, {congestion:,}", size * 0.9)
        y += step
    canvas.text(x, y + step * 0.4, "Fill and tap cells not drawn", size * 0.8, colour="#606060")


def main():
    parser = argparse.ArgumentParser(description="Draw the layout with its standard cells coloured by unit.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit/asap7"), help="run-time kit folder")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--font", type=float, help="text height in pixels, by default set by the scale")
    parser.add_argument("--regions", action="store_true", help="draw the floorplan regions of the placement table")
    parser.add_argument("--colours", type=int, default=128, help="colours of the written PNG")
    parser.add_argument("--mark", help="ECO record of cells whose added cells are drawn in black")
    parser.add_argument("--mark-label", default="ECO 1 cells", help="legend line of the marked cells")
    parser.add_argument("--congestion", help="global-route congestion report whose cells are drawn in red")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        raise SystemExit(f"picture_units: {args.def_file} is missing")
    if shutil.which("convert") is None:
        raise SystemExit("picture_units: ImageMagick's convert is not installed")

    floorplan = Floorplan(args.def_file, args.kit)
    counts = count_cells(floorplan)[0]

    size = args.font or max(9.0, args.scale * 3.2)
    canvas = Canvas(floorplan, args.scale, margin=size * 2.6, legend_width=size * 24)
    canvas.add("stroke-antialias 0")
    draw_cells(canvas, floorplan)
    marked = read_marked(args.mark) if args.mark else set()
    if marked:
        draw_marked(canvas, floorplan, marked)
    congestion = read_congestion(args.congestion) if args.congestion else None
    if congestion:
        draw_congestion(canvas, congestion)
    draw_macros(canvas, floorplan, size * 0.85)
    draw_placement_regions(canvas, floorplan)
    if args.regions:
        draw_floorplan_regions(canvas, floorplan, size)
    canvas.add("stroke-antialias 1")
    draw_outline(canvas, floorplan, size)
    draw_pins(canvas, floorplan)
    shown = sum(1 for name, _, _ in floorplan.cells if name in marked)
    if marked and shown != len(marked):
        raise SystemExit(f"picture_units: {len(marked) - shown} of the marked cells are not in {args.def_file}")
    draw_legend(canvas, floorplan, counts, size, args.regions, (args.mark_label, shown) if marked else None,
                len(congestion) if congestion is not None else None)

    mvg = "\n".join(canvas.commands) + "\n"
    command = ["convert", "mvg:-", "+dither", "-colors", str(args.colours), "-strip", "PNG8:" + args.picture]
    result = subprocess.run(command, input=mvg.encode(), capture_output=True)
    if result.returncode != 0 or not os.path.isfile(args.picture):
        sys.stderr.write(result.stderr.decode())
        raise SystemExit(f"picture_units: convert failed on {args.picture}")
    print(f"picture_units: {args.picture}, {canvas.width} x {canvas.height} px, "
          f"{len(floorplan.cells)} cells, {len(floorplan.macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
