#!/usr/bin/env python3
# ============================================================================
# picture_eco.py   Layout window with an ECO's spares and nets
# ============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from types import SimpleNamespace

# picture_units puts scripts/ on the path for the two readers below
from picture_units import EDGE_LABELS, FONT, INK, Canvas, draw_macros, draw_pins
from unit_placement import Floorplan, edge_of
from check_layout import unescape

SPARE = re.compile(r"spare_(?P<cluster>\w+?)_(?P<kind>and2|aoi22|buf|flop|inv|nand2|nor2|oai22|or2|tie|xor2)(_\d+)?$")
RECORD_HEADER = ["instance", "kind", "cluster", "target", "distance_um"]

CELL_FILL = "#dcdcdc"
CELL_EDGE = "#c4c4c4"
SPARE_EDGE = "#404040"
USED_FILL = "#000000"
LABEL_FILL = "#ffffff"
PORT_FILL = "#d6007e"
LAYER_COLOURS = {
    "M1": "#2166d6",
    "M2": "#e0402a",
    "M3": "#12a150",
    "M4": "#e08e00",
    "M5": "#8e44ad",
    "M6": "#00a3b5",
    "M7": "#a0522d",
}
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def require(path):
    if not os.path.isfile(path):
        raise SystemExit(f"picture_eco: {path} is missing")


def read_record(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0] != RECORD_HEADER:
        raise SystemExit(f"picture_eco: {path} does not start with the header {' '.join(RECORD_HEADER)}")
    used = {}
    for row in rows[1:]:
        if len(row) != len(RECORD_HEADER):
            raise SystemExit(f"picture_eco: {path} has a row of {len(row)} fields: {' '.join(row)}")
        used[unescape(row[0])] = dict(zip(RECORD_HEADER, row))
    if not used:
        raise SystemExit(f"picture_eco: {path} records no spare cell")
    return used


def read_net_list(path):
    with open(path) as handle:
        names = [unescape(line.split()[0]) for line in handle if line.strip()]
    if not names:
        raise SystemExit(f"picture_eco: {path} lists no net")
    return names


def read_via_layers(def_path, tech_lef):
    # Metal layers of each via, from the tech LEF and the DEF's own vias
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) > 1 and words[0] == "LAYER" and re.fullmatch(r"M\d", words[1]):
                layers[name].append(words[1])
            elif name and len(words) > 1 and words[0] == "END" and words[1] == name:
                name = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("VIAS"):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.strip().startswith("-"):
                words = line.split()
                layers[words[1]] = sorted(set(w for w in words[2:] if re.fullmatch(r"M\d", w)))
    return layers


def net_statements(def_path, names):
    # Words of the NETS statements of the named nets
    wanted = set(names)
    found = {}
    with open(def_path) as handle:
        inside = False
        words = None
        for line in handle:
            if not inside:
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.split()
            if not stripped:
                continue
            if stripped[0] == "-":
                name = unescape(stripped[1])
                words = [] if name in wanted else None
                if words is not None:
                    found[name] = words
            if words is not None:
                words.extend(stripped)
    return found


def parse_point(words, index, last):
    # One "( x y [ext] )" of a routing path, a star repeating the last value
    end = words.index(")", index)
    values = words[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def parse_wiring(name, words, via_layers):
    segments, vias, patches = [], [], []
    index = next((i + 1 for i, w in enumerate(words[:-1]) if w == "+" and words[i + 1] in ROUTING_STARTS), None)
    if index is None:
        return segments, vias, patches
    layer, last = None, None
    while index < len(words):
        word = words[index]
        if word in ROUTING_STARTS or word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "+":
            if words[index + 1] in ROUTING_STARTS:
                index += 1
            elif words[index + 1] == "SHAPE":
                index += 3
            else:
                break
        elif word == ";":
            break
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "VIRTUAL":
            last, index = parse_point(words, index + 1, last)
        elif word == "(":
            point, index = parse_point(words, index, last)
            if last is not None and point != last:
                segments.append((layer, last, point))
            last = point
        elif word == "RECT":
            end = words.index(")", index)
            dx0, dy0, dx1, dy1 = (int(v) for v in words[index + 2:end])
            patches.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index = end + 1
        else:
            # A via at the last point; a path that goes on continues on its other metal
            metals = via_layers.get(word)
            if last is None or metals is None:
                raise SystemExit(f"picture_eco: net {name} has a via {word} that the views do not define")
            vias.append((metals, last))
            others = [m for m in metals if m != layer]
            if others:
                layer = others[-1]
            index += 1
    return segments, vias, patches


def read_wires(def_path, names, via_layers, dbu):
    statements = net_statements(def_path, names)
    missing = [name for name in names if name not in statements]
    if missing:
        raise SystemExit(f"picture_eco: {len(missing)} listed nets are not in {def_path}: {' '.join(missing[:5])}")
    wires = {}
    for name in names:
        segments, vias, patches = parse_wiring(name, statements[name], via_layers)
        if not segments:
            raise SystemExit(f"picture_eco: net {name} has no routed wire in {def_path}")
        scaled = [(layer, (a[0] / dbu, a[1] / dbu), (b[0] / dbu, b[1] / dbu)) for layer, a, b in segments]
        wires[name] = SimpleNamespace(
            segments=scaled,
            vias=[(metals, (p[0] / dbu, p[1] / dbu)) for metals, p in vias],
            patches=[(layer, tuple(v / dbu for v in box)) for layer, box in patches])
    return wires


def read_net_names(def_path):
    names = set()
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if not inside:
                inside = line.startswith("NETS")
            elif line.startswith("END NETS"):
                break
            elif line.startswith("    - ") or line.startswith("- "):
                names.add(unescape(line.split()[1]))
    return names


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def length(segment):
    _, a, b = segment
    return abs(b[0] - a[0]) + abs(b[1] - a[1])


def overlaps(a, b, gap=0.0):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bounding_box(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def line_crosses(start, end, box):
    steps = max(2, int(math.hypot(end[0] - start[0], end[1] - start[1]) / 2))
    for step in range(steps + 1):
        x = start[0] + (end[0] - start[0]) * step / steps
        y = start[1] + (end[1] - start[1]) * step / steps
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return True
    return False


def nearest_point(box, x, y):
    return (min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3]))


def nice_length(target):
    magnitude = 10 ** math.floor(math.log10(target))
    for factor in (5, 2, 1):
        if factor * magnitude <= target:
            return factor * magnitude
    return magnitude


def short_target(target):
    # "pin:u_regs.read_data[0]$_DFFE_PP_/D" reads as "read_data[0]/D"
    name = re.sub(r"^(port|pin|net):", "", target)
    name = re.sub(r"\$_\w+?_(?=/|$)", "", name)
    pin = ""
    if "/" in name:
        name, pin = name.rsplit("/", 1)
        pin = "/" + pin
    return name.rsplit(".", 1)[-1] + pin


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class View(Canvas):
    """A window of the die, drawn at its own scale and place in the picture"""

    def __init__(self, commands, name, window, scale, left, top):
        # Canvas maps coordinates from the box that it calls die
        self.commands = commands
        self.name = name
        self.die = window
        self.scale = scale
        self.left = left
        self.top = top
        self.pixels = (left, top, self.x(window[2]), self.y(window[1]))
        self.add("push defs", f'push clip-path "{name}"', "push graphic-context",
                 f"rectangle {self.box(window)}", "pop graphic-context", "pop clip-path", "pop defs")

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def pixel_box(self, box):
        return (self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1]))

    def point(self, point):
        return f"{self.x(point[0]):.1f},{self.y(point[1]):.1f}"

    def clip(self):
        self.add("push graphic-context", f"clip-path url(#{self.name})")

    def unclip(self):
        self.add("pop graphic-context")


class Occupancy:
    """Wire pixels of a view on a coarse grid, summed so that a box costs one look-up"""

    def __init__(self, view, wires, pitch):
        self.pitch = pitch
        self.origin = view.pixels[:2]
        self.columns = int((view.pixels[2] - view.pixels[0]) / pitch) + 1
        self.rows = int((view.pixels[3] - view.pixels[1]) / pitch) + 1
        marked = [[0] * self.columns for _ in range(self.rows)]
        for wire in wires.values():
            for _, a, b in wire.segments:
                start, end = (view.x(a[0]), view.y(a[1])), (view.x(b[0]), view.y(b[1]))
                steps = int(math.hypot(end[0] - start[0], end[1] - start[1]) / pitch) + 1
                for step in range(steps + 1):
                    column = int((start[0] + (end[0] - start[0]) * step / steps - self.origin[0]) / pitch)
                    row = int((start[1] + (end[1] - start[1]) * step / steps - self.origin[1]) / pitch)
                    if 0 <= column < self.columns and 0 <= row < self.rows:
                        marked[row][column] = 1
        self.sums = [[0] * (self.columns + 1) for _ in range(self.rows + 1)]
        for row in range(self.rows):
            running = 0
            for column in range(self.columns):
                running += marked[row][column]
                self.sums[row + 1][column + 1] = self.sums[row][column + 1] + running

    def count(self, box):
        def index(value, origin, count):
            return min(max(int((value - origin) / self.pitch), 0), count - 1)
        column0 = index(box[0], self.origin[0], self.columns)
        column1 = index(box[2], self.origin[0], self.columns) + 1
        row0 = index(box[1], self.origin[1], self.rows)
        row1 = index(box[3], self.origin[1], self.rows) + 1
        sums = self.sums
        return sums[row1][column1] - sums[row0][column1] - sums[row1][column0] + sums[row0][column0]


def segments_cross(p1, p2, q1, q2):
    def turn(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    return turn(p1, p2, q1) * turn(p1, p2, q2) < 0 and turn(q1, q2, p1) * turn(q1, q2, p2) < 0


class Labels:
    """Boxed labels with leaders, placed one at a time where they hide the least wire"""

    def __init__(self, view, size, occupancy):
        self.view = view
        self.size = size
        self.occupancy = occupancy
        self.taken = []
        self.leaders = []
        self.skipped = []

    def extent(self, text, x, y, anchor):
        width = len(text) * self.size * 0.6 + self.size * 0.6
        height = self.size * 1.35
        left = x if anchor == "start" else x - width
        return (left, y - height / 2, left + width, y + height / 2)

    def place(self, text, anchor_box, reach):
        # anchor_box and reach are in pixels
        x = (anchor_box[0] + anchor_box[2]) / 2
        y = (anchor_box[1] + anchor_box[3]) / 2
        frame = self.view.pixels
        gap = self.size * 0.25
        step = self.size * 0.7
        count = int(reach / step)
        best = None
        for row in range(-count, count + 1):
            for column in range(-count, count + 1):
                dx, dy = column * step, row * step
                distance = math.hypot(dx, dy)
                if distance < self.size * 1.2 or distance > reach:
                    continue
                box = self.extent(text, x + dx, y + dy, "start" if dx >= 0 else "end")
                if not (frame[0] <= box[0] and box[2] <= frame[2] and frame[1] <= box[1] and box[3] <= frame[3]):
                    continue
                cost = distance + self.occupancy.count(box) * self.size * 0.8
                if best is not None and cost >= best[0]:
                    continue
                if any(overlaps(box, other, gap) for other in self.taken):
                    continue
                end = nearest_point(box, x, y)
                start = nearest_point(anchor_box, *end)
                if any(line_crosses(start, end, grow(other, -1.0)) for other in self.taken):
                    continue
                if any(line_crosses(a, b, box) for a, b in self.leaders):
                    continue
                cost += sum(self.size * 4 for a, b in self.leaders if segments_cross(start, end, a, b))
                if best is None or cost < best[0]:
                    best = (cost, box, start, end)
        if best is None:
            self.skipped.append(text)
            return False
        _, box, start, end = best
        self.taken.append(box)
        self.leaders.append((start, end))
        self.view.add("push graphic-context", f"stroke '{INK}'", "stroke-width 0.8", "fill none",
                      f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}",
                      "stroke none", f"fill '{LABEL_FILL}'", "fill-opacity 0.88",
                      f"rectangle {box[0]:.1f},{box[1]:.1f} {box[2]:.1f},{box[3]:.1f}", "pop graphic-context")
        self.view.text(box[0] + self.size * 0.3, (box[1] + box[3]) / 2 + self.size * 0.36, text, self.size)
        return True


def draw_layout(view, floorplan, layout, wire_width):
    window = view.die
    view.clip()

    # Cells and macros
    view.add("stroke-antialias 0", "push graphic-context", f"fill '{CELL_FILL}'", f"stroke '{CELL_EDGE}'",
             "stroke-width 0.6")
    view.add(*(f"rectangle {view.box(box)}" for name, _, box in floorplan.cells
               if overlaps(box, window) and name not in layout.spares))
    view.add("pop graphic-context")
    macros = [macro for macro in floorplan.macros if overlaps(macro[3], window)]
    draw_macros(view, SimpleNamespace(macros=macros, lef_files=floorplan.lef_files), layout.size * 0.85)
    view.add("stroke-antialias 1")

    # Spare cells
    spares = {name: box for name, box in layout.spares.items() if overlaps(box, window)}
    view.add("push graphic-context", "fill white", f"stroke '{SPARE_EDGE}'",
             f"stroke-width {min(2.0, max(1.0, view.scale * 0.08)):.1f}")
    view.add(*(f"rectangle {view.box(box)}" for name, box in spares.items() if name not in layout.used))
    view.add(f"fill '{USED_FILL}'", f"stroke '{USED_FILL}'")
    view.add(*(f"rectangle {view.box(box)}" for name, box in spares.items() if name in layout.used))
    view.add("pop graphic-context")

    # Pins and the die edge
    draw_pins(view, floorplan)
    view.add("push graphic-context", "fill none", f"stroke '{INK}'", "stroke-width 1.5",
             f"rectangle {view.box(floorplan.die)}", "pop graphic-context")

    # Wires, lower layers first so that the upper ones stay visible where they cross
    for layer in layout.layers:
        colour = LAYER_COLOURS.get(layer, INK)
        view.add("push graphic-context", f"stroke '{colour}'", f"fill '{colour}'", f"stroke-width {wire_width:.1f}",
                 "stroke-linecap square")
        for wire in layout.wires.values():
            view.add(*(f"line {view.point(a)} {view.point(b)}" for segment_layer, a, b in wire.segments
                       if segment_layer == layer))
            view.add(*(f"rectangle {view.box(box)}" for patch_layer, box in wire.patches if patch_layer == layer))
        view.add("pop graphic-context")
    half = max(1.0, wire_width * 0.6)
    view.add("push graphic-context", f"fill '{INK}'", "stroke none")
    for wire in layout.wires.values():
        for _, (x, y) in wire.vias:
            view.add(f"rectangle {view.x(x) - half:.1f},{view.y(y) - half:.1f} "
                     f"{view.x(x) + half:.1f},{view.y(y) + half:.1f}")
    view.add("pop graphic-context")
    view.unclip()
    return spares


def label_edges(view, floorplan, labels, size):
    # Each die edge that crosses the window is named outside the die
    window = view.die
    x0, y0, x1, y1 = floorplan.die
    gap = max(4.0, view.scale * 1.2) + size
    for edge, crossing in (("north", window[1] < y1 < window[3]), ("south", window[1] < y0 < window[3])):
        if not crossing:
            continue
        text = f"{edge.capitalize()} edge: {EDGE_LABELS[edge]}"
        left = view.x(max(window[0], x0)) + size
        middle = view.y(y1) - gap if edge == "north" else view.y(y0) + gap
        box = labels.extent(text, left, middle, "start")
        if box[1] >= view.pixels[1] and box[3] <= view.pixels[3]:
            labels.taken.append(box)
            view.text(left + size * 0.3, middle + size * 0.36, text, size, colour="#505050")


def label_ports(view, floorplan, ports, labels, size):
    # Ports that the ECO reaches, coloured and named
    window = view.die
    tick = max(3.0, view.scale * 1.2)
    shown = 0
    for name in sorted(ports):
        pin = floorplan.layout["pins"].get(name)
        if pin is None or "place" not in pin:
            raise SystemExit(f"picture_eco: port {name} is not placed in the layout")
        x, y = (v / floorplan.dbu for v in pin["place"])
        if not (window[0] <= x <= window[2] and window[1] <= y <= window[3]):
            continue
        px, py = view.x(x), view.y(y)
        reach = {"north": (px - 1, py - tick, px + 1, py), "south": (px - 1, py, px + 1, py + tick),
                 "west": (px - tick, py - 1, px, py + 1), "east": (px, py - 1, px + tick, py + 1)}
        mark = reach[edge_of(floorplan, pin)]
        view.add("push graphic-context", f"fill '{PORT_FILL}'", "stroke none",
                 f"rectangle {mark[0]:.1f},{mark[1]:.1f} {mark[2]:.1f},{mark[3]:.1f}", "pop graphic-context")
        labels.taken.append(mark)
        labels.place(name, mark, size * 14)
        shown += 1
    return shown


def label_spares(view, layout, names, labels):
    for name in names:
        labels.taken.append(view.pixel_box(layout.spares[name]))
    for name in sorted(names, key=lambda n: (layout.spares[n][0], -layout.spares[n][1])):
        row = layout.used[name]
        labels.place(f"{row['kind']} {short_target(row['target'])}", view.pixel_box(layout.spares[name]),
                     labels.size * 16)


def scale_bar(view, x, y, microns, size):
    pixels = microns * view.scale
    view.add("push graphic-context", f"fill '{INK}'", "stroke none",
             f"rectangle {x:.1f},{y - 3:.1f} {x + pixels:.1f},{y:.1f}",
             f"rectangle {x:.1f},{y - 7:.1f} {x + 1.5:.1f},{y:.1f}",
             f"rectangle {x + pixels - 1.5:.1f},{y - 7:.1f} {x + pixels:.1f},{y:.1f}", "pop graphic-context")
    view.text(x + pixels + size * 0.5, y, f"{microns:g} um", size * 0.9)


def draw_legend(view, x, y, size, lines):
    step = size * 1.55
    swatch = size * 0.95
    for kind, style, text in lines:
        if kind == "title":
            view.text(x, y, text, size * 1.05)
            y += step
            continue
        if kind == "gap":
            y += step * 0.4
            continue
        if kind == "note":
            view.text(x, y, text, size * 0.8, colour="#606060")
            y += step
            continue
        top, bottom = y - swatch, y
        if kind == "box":
            shape = f"rectangle {x:.1f},{top:.1f} {x + swatch:.1f},{bottom:.1f}"
        elif kind == "line":
            shape = f"line {x:.1f},{(top + bottom) / 2:.1f} {x + swatch:.1f},{(top + bottom) / 2:.1f}"
        else:
            middle_x, middle_y, half = x + swatch / 2, (top + bottom) / 2, swatch * 0.2
            shape = f"rectangle {middle_x - half:.1f},{middle_y - half:.1f} {middle_x + half:.1f},{middle_y + half:.1f}"
        view.add("push graphic-context", *style, shape, "pop graphic-context")
        view.text(x + swatch * 1.6, y - 1, text, size * 0.9)
        y += step
    return y


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw a window of an ECO layout with its spares and touched nets.")
    parser.add_argument("def_file", help="routed DEF of the ECO")
    parser.add_argument("record", help="record of the used spare cells (instance kind cluster target distance_um)")
    parser.add_argument("nets", help="touched nets, one a line, the name first")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--before", help="routed DEF before the ECO, to count the new nets")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit/asap7"), help="run-time kit folder")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um; by default the used spares and the wires, grown by --grow")
    parser.add_argument("--grow", type=float, default=8.0, help="margin of the default window in um")
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per um")
    parser.add_argument("--insets", action=argparse.BooleanOptionalAction, default=True,
                        help="draw each spare cluster of the record enlarged below the window")
    parser.add_argument("--inset-scale", type=float, default=80.0, help="pixels per um of the insets")
    parser.add_argument("--inset-size", type=float, nargs=2, default=(5.5, 4.2), metavar=("WIDTH", "HEIGHT"),
                        help="inset window in um")
    parser.add_argument("--font", type=float, default=12.0, help="text height in pixels")
    parser.add_argument("--title", default="ECO layout window", help="legend title")
    parser.add_argument("--colours", type=int, default=128, help="colours of the written PNG")
    args = parser.parse_args()

    for path in (args.def_file, args.record, args.nets) + ((args.before,) if args.before else ()):
        require(path)
    tech_lef = os.path.join(args.kit, "lef", "asap7_tech_1x_201209.lef")
    require(tech_lef)
    if shutil.which("convert") is None:
        raise SystemExit("picture_eco: ImageMagick's convert is not installed")
    if args.window and (args.window[0] >= args.window[2] or args.window[1] >= args.window[3]):
        raise SystemExit("picture_eco: the window must run from its lower left to its upper right corner")

    used = read_record(args.record)
    net_names = read_net_list(args.nets)
    floorplan = Floorplan(args.def_file, args.kit)

    # Spare cells and the record
    spares = {name: box for name, _, box in floorplan.cells if SPARE.match(name)}
    for name in used:
        if not SPARE.match(name):
            raise SystemExit(f"picture_eco: {name} in {args.record} is not named as a spare cell")
        if name not in floorplan.layout["components"]:
            raise SystemExit(f"picture_eco: spare {name} in {args.record} is not in {args.def_file}")
        if name not in spares:
            raise SystemExit(f"picture_eco: spare {name} in {args.record} is not placed in {args.def_file}")

    # Wires of the touched nets
    via_layers = read_via_layers(args.def_file, tech_lef)
    wires = read_wires(args.def_file, net_names, via_layers, floorplan.dbu)
    lengths = {}
    for wire in wires.values():
        for segment in wire.segments:
            lengths[segment[0]] = lengths.get(segment[0], 0.0) + length(segment)
    layers = sorted(lengths, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    total = sum(lengths.values())
    new_nets = len(set(net_names) - read_net_names(args.before)) if args.before else None

    # Window
    if args.window:
        window = tuple(args.window)
    else:
        boxes = [spares[name] for name in used]
        for wire in wires.values():
            boxes += [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])) for _, a, b in wire.segments]
        window = grow(bounding_box(boxes), args.grow)

    # One inset per cluster of the record, around all of its spare cells
    clusters = {}
    for name in spares:
        clusters.setdefault(SPARE.match(name).group("cluster"), []).append(name)
    insets = []
    if args.insets:
        for cluster in sorted({SPARE.match(name).group("cluster") for name in used},
                              key=lambda c: min(spares[name][0] for name in clusters[c])):
            members = clusters[cluster]
            extent = bounding_box(spares[name] for name in members)
            half_width = max(args.inset_size[0], extent[2] - extent[0] + 2.0) / 2
            half_height = max(args.inset_size[1], extent[3] - extent[1] + 2.0) / 2
            middle_x, middle_y = (extent[0] + extent[2]) / 2, (extent[1] + extent[3]) / 2
            insets.append((cluster, members, (middle_x - half_width, middle_y - half_height,
                                              middle_x + half_width, middle_y + half_height)))

    # Picture layout: the window, the legend at its right and the insets below
    size = args.font
    margin = size * 2.6
    main_right = margin + (window[2] - window[0]) * args.scale
    main_bottom = margin + (window[3] - window[1]) * args.scale
    legend_left = main_right + margin + size
    width = legend_left + size * 27
    places = []
    left, top, row_height = margin, main_bottom + margin + size * 2.2, 0.0
    for _, _, box in insets:
        inset_width = (box[2] - box[0]) * args.inset_scale
        inset_height = (box[3] - box[1]) * args.inset_scale
        if left > margin and left + inset_width > max(width, main_right) - margin:
            left, top = margin, top + row_height + size * 3.4
            row_height = 0.0
        places.append((left, top))
        left += inset_width + size * 2
        row_height = max(row_height, inset_height)
        width = max(width, left - size * 2 + margin)
    height = (top + row_height + margin) if insets else main_bottom + margin

    commands = []
    layout = SimpleNamespace(spares=spares, used=used, wires=wires, layers=layers, size=size)
    main_view = View(commands, "window", window, args.scale, margin, margin)
    shown_spares = draw_layout(main_view, floorplan, layout, min(3.0, max(1.5, args.scale * 0.12)))
    outside = sorted(name for name in used if name not in shown_spares)
    labels = Labels(main_view, size, Occupancy(main_view, wires, 3.0))
    label_edges(main_view, floorplan, labels, size)
    ports = {name for name, pin in floorplan.layout["pins"].items() if not pin["special"] and pin["net"] in wires}
    ports |= {row["target"].split(":", 1)[1] for row in used.values() if row["target"].startswith("port:")}
    shown_ports = label_ports(main_view, floorplan, ports, labels, size * 0.9)
    skipped = []

    if insets:
        # Inset frames in the window, each named by its cluster
        main_view.clip()
        main_view.add("fill none", f"stroke '{INK}'", "stroke-width 1.2", "stroke-dasharray 5 3")
        main_view.add(*(f"rectangle {main_view.box(box)}" for _, _, box in insets))
        main_view.unclip()
        for _, _, box in insets:
            labels.taken.append(main_view.pixel_box(box))
        for cluster, _, box in insets:
            labels.place(cluster, main_view.pixel_box(box), size * 12)

        for (cluster, members, box), (left, top) in zip(insets, places):
            view = View(commands, f"inset_{cluster}", box, args.inset_scale, left, top)
            draw_layout(view, floorplan, layout, min(2.5, max(1.5, args.inset_scale * 0.04)))
            view.add("push graphic-context", "fill none", f"stroke '{INK}'", "stroke-width 1.2",
                     f"rectangle {view.pixels[0]:.1f},{view.pixels[1]:.1f} {view.pixels[2]:.1f},{view.pixels[3]:.1f}",
                     "pop graphic-context")
            count = sum(1 for name in members if name in used)
            title = f"{cluster}, {count} of {len(members)} spare cells used"
            view.text(left, top - size * 0.6, title, size)
            scale_bar(view, left + len(title) * size * 0.6 + size * 1.5, top - size * 0.6, 1, size)
            inset_labels = Labels(view, size, Occupancy(view, wires, 3.0))
            label_spares(view, layout, [name for name in members if name in used], inset_labels)
            skipped += inset_labels.skipped
    else:
        label_spares(main_view, layout, [name for name in used if name in shown_spares], labels)
    skipped += labels.skipped

    # Legend
    nets_line = f"Touched nets, {len(wires)}" + (f" ({new_nets} new)" if new_nets is not None else "")
    lines = [
        ("title", None, args.title),
        ("box", [f"fill '{CELL_FILL}'", f"stroke '{CELL_EDGE}'", "stroke-width 0.6"], "Standard cell"),
        ("box", ["fill white", f"stroke '{SPARE_EDGE}'", "stroke-width 1.2"],
         f"Spare cell, unused, {len(shown_spares) - len(used) + len(outside):,} in window"),
        ("box", [f"fill '{USED_FILL}'", "stroke none"], f"Spare cell used by the ECO, {len(used)}"),
    ]
    if any(overlaps(macro[3], window) for macro in floorplan.macros):
        lines.append(("box", ["fill '#f2f2f2'", f"stroke '{INK}'", "stroke-width 1"], "SRAM macro"))
    lines += [
        ("box", [f"fill '{INK}'", "stroke none"], "Pin"),
        ("box", [f"fill '{PORT_FILL}'", "stroke none"], "Port whose buffer the ECO drives"),
    ]
    if insets:
        lines.append(("box", ["fill none", f"stroke '{INK}'", "stroke-width 1.2", "stroke-dasharray 5 3"],
                      "Spare cluster, enlarged below"))
    lines += [("gap", None, ""), ("title", None, f"{nets_line}, {total:.1f} um of wire")]
    for layer in layers:
        lines.append(("line", [f"stroke '{LAYER_COLOURS.get(layer, INK)}'", "stroke-width 3"],
                      f"{layer}, {lengths[layer]:.1f} um"))
    lines += [
        ("via", [f"fill '{INK}'", "stroke none"], "Via"),
        ("gap", None, ""),
        ("note", None, f"Window ({window[0]:.1f}, {window[1]:.1f}) to ({window[2]:.1f}, {window[3]:.1f}) um"),
        ("note", None, "Fill and tap cells not drawn"),
    ]
    bottom = draw_legend(main_view, legend_left, margin + size, size, lines)
    microns = nice_length((width - legend_left - margin) * 0.6 / args.scale)
    scale_bar(main_view, legend_left, bottom + size * 0.6, microns, size)
    height = max(height, bottom + size * 2 + margin)

    header = [f"viewbox 0 0 {round(width)} {round(height)}", "fill white",
              f"rectangle 0,0 {round(width)},{round(height)}", f"font '{FONT}'"]
    mvg = "\n".join(header + commands) + "\n"
    command = ["convert", "mvg:-", "+dither", "-colors", str(args.colours), "-strip", "PNG8:" + args.picture]
    result = subprocess.run(command, input=mvg.encode(), capture_output=True)
    if result.returncode != 0 or not os.path.isfile(args.picture):
        sys.stderr.write(result.stderr.decode())
        raise SystemExit(f"picture_eco: convert failed on {args.picture}")

    print(f"picture_eco: {args.picture}, {round(width)} x {round(height)} px, window "
          f"({window[0]:.1f}, {window[1]:.1f}) to ({window[2]:.1f}, {window[3]:.1f}) um, {len(insets)} insets")
    print(f"picture_eco: {len(shown_spares)} spares in the window, {len(used)} used, {len(wires)} nets with "
          f"{total:.1f} um of wire, {shown_ports} ports named, scale bar {microns:g} um")
    if outside:
        print(f"picture_eco: {len(outside)} used spares lie outside the window: {' '.join(outside)}")
    if skipped:
        print(f"picture_eco: no room for {len(skipped)} labels: {'; '.join(skipped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
