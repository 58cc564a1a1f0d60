#!/usr/bin/env python3
# ============================================================================
# unit_placement.py   Placed cells by unit and floorplan region
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from check_layout import outline, read_def, read_lef

# Groups of standard cells by instance name, in table order. The flow's own
# cells (trees, port buffers, repair) belong to no unit of the RTL.
GROUPS = [
    ("builder",  "Pyramid builder",         "u_builder",  r"u_builder\."),
    ("memory",   "Pyramid memory wrapper",  "u_mem",      r"u_mem\."),
    ("proj",     "Projection pipeline",     "u_proj",     r"u_proj\."),
    ("descent",  "Descent engine",          "u_descent",  r"u_descent\."),
    ("verdict",  "Verdict unit",            "u_verdict",  r"u_verdict\."),
    ("prim",     "Primitive input",         "u_prim_in",  r"u_prim_in\."),
    ("regs",     "Register file",           "u_regs",     r"u_regs\."),
    ("frame",    "Frame control",           "u_frame",    r"u_frame\."),
    ("top",      "Top level and resets",    "",           r"(u_core_rst\.|u_reg_rst\.|_\d+_|scan_lockup_)"),
    ("clock",    "Clock trees",             "",           r"(clkbuf_|sram_clock_leaf_|reg_clk_balance_)"),
    ("port",     "Port buffers",            "",           r"(input\d+$|output\d+$|scan_en_port)"),
    ("repair",   "Timing repair and hold",  "",           r"(hold|rebuffer|remap|load_slew)\d+$"),
]
OTHER = ("other", "Other cells", "", None)

REGIONS = [
    ("west",    "West strip",    "West"),
    ("north",   "North strip",   "North"),
    ("east",    "East strip",    "East"),
    ("south",   "South strip",   "South"),
    ("channel", "Channels",      "Channels"),
    ("free",    "Free in array", "Free"),
]

# A gap between two macros of one row counts as a channel from this width on.
# The 1.08 um gaps between pairs hold no rows.
MIN_CHANNEL = 5.0

# Connections are traced through the flow's buffers and inverters, so that
# a net counts as it stood at global placement. Clock and scan pins do not
# steer the placer and are left out.
TRANSPARENT_MASTER = re.compile(r"(BUF|INV|HB)")
IGNORED_PINS = {"CLK", "clk", "GCLK", "SI", "SE"}
# Columns and rows of the connection table
CONNECTION_ENDS = [
    ("macro",   "Macros"),
    ("memory",  "Memory"),
    ("builder", "Builder"),
    ("descent", "Descent"),
    ("proj",    "Projection"),
    ("prim",    "Primitives"),
    ("verdict", "Verdict"),
    ("regs",    "Registers"),
    ("west",    "West pins"),
    ("east",    "East pins"),
]
CONNECTION_ROWS = ["builder", "descent", "proj", "prim", "verdict", "memory"]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def group_of(name):
    for group in GROUPS:
        if re.match(group[3], name):
            return group
    return OTHER


def read_regions(path):
    # Placement regions of the DEF, such as the register file box
    regions = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("REGIONS"):
                inside = True
            elif line.startswith("END REGIONS"):
                break
            elif inside and line.strip().startswith("-"):
                words = line.split()
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                regions[words[1]] = tuple(numbers[:4])
    return regions


def pin_edge(lef_path, macro):
    # Edge of the macro's signal pins in its R0 orientation
    xs = []
    width = None
    name = None
    pin = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name == macro and words[0] == "SIZE":
                width = float(words[1])
            elif name == macro and words[0] == "PIN":
                pin = words[1]
            elif name == macro and pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                xs.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not xs or width is None:
        return None
    return "west" if sum(xs) / len(xs) < width / 2 else "east"


class Floorplan:
    def __init__(self, def_path, kit_dir):
        self.lef_files = sorted(glob.glob(os.path.join(kit_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        self.lef_files += sorted(glob.glob(os.path.join(kit_dir, "lef", "fakeram_*.lef")))
        if len(self.lef_files) < 2:
            raise SystemExit(f"unit_placement: no cell views under {kit_dir}")
        self.lef = read_lef(self.lef_files)
        self.layout = read_def(def_path)
        self.placement_regions = read_regions(def_path)
        self.dbu = self.layout["dbu"]
        self.die = tuple(v / self.dbu for v in self.layout["die"])

        self.macros = []
        self.cells = []
        for name, component in self.layout["components"].items():
            master = self.lef.get(component["master"])
            if master is None:
                raise SystemExit(f"unit_placement: no view of {component['master']} ({name})")
            if component["place"] is None:
                continue
            box = outline(component, self.lef, self.dbu)
            if master["class"] == "BLOCK":
                self.macros.append((name, component["master"], component["place"][2], box))
            elif not any(kind in master["class"] for kind in ("SPACER", "WELLTAP", "ENDCAP")):
                self.cells.append((name, group_of(name)[0], box))
        if not self.macros:
            raise SystemExit("unit_placement: the layout holds no macro")

        rows = self.layout["rows"]
        heights = sorted({row[2] for row in rows})
        self.row_height = min(b - a for a, b in zip(heights, heights[1:])) / self.dbu
        self.core = (min(r[1] for r in rows) / self.dbu, min(r[2] for r in rows) / self.dbu,
                     max(r[3] for r in rows) / self.dbu, max(r[2] for r in rows) / self.dbu + self.row_height)
        boxes = [m[3] for m in self.macros]
        self.array = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))
        self.channels = self.find_channels(boxes)

    def find_channels(self, boxes):
        # Gaps between neighbours in a macro row, joined across the rows
        spans = defaultdict(list)
        by_row = defaultdict(list)
        for box in boxes:
            by_row[round(box[1], 3)].append(box)
        for row in by_row.values():
            row.sort()
            for left, right in zip(row, row[1:]):
                if right[0] - left[2] >= MIN_CHANNEL:
                    extent = (min(left[1], right[1]), max(left[3], right[3]))
                    spans[(round(left[2], 3), round(right[0], 3))].append(extent)
        channels = []
        for (x0, x1), extents in sorted(spans.items()):
            channels.append((x0, min(e[0] for e in extents), x1, max(e[1] for e in extents)))
        return channels

    def region(self, x, y):
        x0, y0, x1, y1 = self.array
        if x < x0:
            return "west"
        if x >= x1:
            return "east"
        if y >= y1:
            return "north"
        if y < y0:
            return "south"
        for cx0, cy0, cx1, cy1 in self.channels:
            if cx0 <= x < cx1 and cy0 <= y < cy1:
                return "channel"
        for _, _, _, box in self.macros:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return "macro"
        return "free"

    def region_bounds(self):
        cx0, cy0, cx1, cy1 = self.core
        ax0, ay0, ax1, ay1 = self.array
        bounds = {
            "west":  [(cx0, cy0, ax0, cy1)],
            "north": [(ax0, ay1, ax1, cy1)],
            "east":  [(ax1, cy0, cx1, cy1)],
            "south": [(ax0, cy0, ax1, ay0)],
            "channel": self.channels,
            "free": [self.array],
        }
        return bounds

    def row_pieces(self):
        # Rows split at every region edge, each piece named by its middle
        edges = {self.array[0], self.array[2]}
        for box in self.channels + [m[3] for m in self.macros]:
            edges.update((box[0], box[2]))
        for _, x0, y, x1 in self.layout["rows"]:
            x0, x1, y = x0 / self.dbu, x1 / self.dbu, y / self.dbu
            cuts = sorted({x0, x1} | {e for e in edges if x0 < e < x1})
            for left, right in zip(cuts, cuts[1:]):
                region = self.region((left + right) / 2, y + self.row_height / 2)
                yield region, (left, y, right, y + self.row_height)

    def row_area(self):
        area = Counter()
        for region, box in self.row_pieces():
            area[region] += (box[2] - box[0]) * (box[3] - box[1])
        return area


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def count_cells(floorplan):
    counts = defaultdict(Counter)
    channels = defaultdict(Counter)
    area = defaultdict(Counter)
    sums = defaultdict(lambda: [0.0, 0.0, 0])
    misplaced = []
    for name, group, box in floorplan.cells:
        x, y = centre(box)
        region = floorplan.region(x, y)
        if region == "macro":
            misplaced.append(name)
        elif region == "channel":
            channel = next(i for i, c in enumerate(floorplan.channels) if c[0] <= x < c[2])
            channels[group][channel] += 1
        counts[group][region] += 1
        area[group][region] += (box[2] - box[0]) * (box[3] - box[1])
        sums[group][0] += x
        sums[group][1] += y
        sums[group][2] += 1
    if misplaced:
        raise SystemExit(f"unit_placement: {len(misplaced)} cells over a macro, {misplaced[:3]}")
    centroids = {group: (s[0] / s[2], s[1] / s[2]) for group, s in sums.items()}
    return counts, area, centroids, channels


def edge_of(floorplan, pin):
    x, y = (v / floorplan.dbu for v in pin["place"])
    x0, y0, x1, y1 = floorplan.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def count_connections(floorplan):
    layout = floorplan.layout
    components = layout["components"]
    lef = floorplan.lef

    def end_of(instance):
        if lef[components[instance]["master"]]["class"] == "BLOCK":
            return "macro"
        return group_of(instance)[0]

    transparent = {name for name, component in components.items()
                   if group_of(name)[2] == "" and TRANSPARENT_MASTER.match(component["master"])}

    # Nets joined through the transparent cells
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    nets_of = defaultdict(list)
    for net, content in layout["nets"].items():
        for instance, _ in content["terms"]:
            if instance in transparent:
                nets_of[instance].append(net)
    for nets in nets_of.values():
        if len(nets) == 2:
            a, b = root(nets[0]), root(nets[1])
            if a != b:
                parent[a] = b

    joined = defaultdict(set)
    for net, content in layout["nets"].items():
        ends = joined[root(net)]
        for instance, pin in content["terms"]:
            if pin in IGNORED_PINS or instance in transparent:
                continue
            if instance == "PIN":
                if pin in layout["pins"] and "place" in layout["pins"][pin]:
                    ends.add(edge_of(floorplan, layout["pins"][pin]))
            else:
                ends.add(end_of(instance))

    links = defaultdict(Counter)
    for ends in joined.values():
        for a in ends:
            for b in ends:
                if a != b:
                    links[a][b] += 1
    return links


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:,}"


def simple_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * w for w in widths)

    # Figures are aligned right, words left
    numeric = [all(re.fullmatch(r"[-\d,. %]*", str(cell)) for cell in column[1:]) for column in columns]

    def line(cells):
        text = []
        for cell, width, right in zip(cells, widths, numeric):
            text.append(str(cell).rjust(width) if right else str(cell).ljust(width))
        return "  ".join(text).rstrip()

    out = [rule, line(header), rule]
    for row in rows:
        out.append(line(row))
    out.append(rule)
    return out


def bounds_text(box):
    return f"x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}"


def region_table(floorplan, counts, area):
    rows_area = floorplan.row_area()
    bounds = floorplan.region_bounds()
    header = ("Region", "Bounds, um", "Rows, um2", "Cells", "Cell area, um2", "Density")
    rows = []
    for key, label, _ in REGIONS:
        cells = sum(counts[g][key] for g in counts)
        used = sum(area[g][key] for g in area)
        density = f"{100 * used / rows_area[key]:.0f} %" if rows_area[key] else ""
        if key == "free":
            texts = ["array less macros and channels"]
        else:
            texts = [bounds_text(box) for box in bounds[key]]
        rows.append((label, texts[0], number(round(rows_area[key])), number(cells), number(round(used)), density))
        # Further boxes of a region go on lines of their own
        rows += [("", text, "", "", "", "") for text in texts[1:]]
    return simple_table(header, rows)


def unit_table(counts, area, centroids):
    header = ("Unit", "Instance", "Cells", "Area, um2") + tuple(short for _, _, short in REGIONS) + ("Centroid, um",)
    rows = []
    totals = Counter()
    for key, label, instance, _ in GROUPS + [OTHER]:
        if key not in counts:
            continue
        cells = sum(counts[key].values())
        used = sum(area[key].values())
        totals["cells"] += cells
        totals["area"] += used
        row = [label, instance, number(cells), number(round(used))]
        for region, _, _ in REGIONS:
            totals[region] += counts[key][region]
            row.append(number(counts[key][region]))
        row.append("{:.0f}, {:.0f}".format(*centroids[key]))
        rows.append(tuple(row))
    rows.append(("Total", "", number(totals["cells"]), number(round(totals["area"])))
                + tuple(number(totals[region]) for region, _, _ in REGIONS) + ("",))
    return simple_table(header, rows)


def channel_table(floorplan, channels):
    indices = range(len(floorplan.channels))
    header = ("Unit",) + tuple(f"Channel {index}" for index in indices)
    rows = []
    for key, label, _, _ in GROUPS + [OTHER]:
        if sum(channels[key].values()) > 0:
            rows.append((label,) + tuple(number(channels[key][index]) for index in indices))
    rows.append(("Total",) + tuple(number(sum(channels[g][index] for g in channels)) for index in indices))
    return simple_table(header, rows)


def connection_table(links):
    labels = {key: label for key, label, _, _ in GROUPS}
    header = ("Unit",) + tuple(label for _, label in CONNECTION_ENDS)
    rows = []
    for key in CONNECTION_ROWS:
        rows.append((labels[key],) + tuple("" if end == key else number(links[key][end])
                                           for end, _ in CONNECTION_ENDS))
    return simple_table(header, rows)


def generated_block(table, source):
    return [f".. Generated by scripts/unit_placement.py from {source} (make unit-table)", ""] + table


def update(document, blocks):
    text = open(document).read()
    for name, lines in blocks.items():
        begin = f".. begin generated table: {name}\n"
        end = f".. end generated table: {name}\n"
        pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
        if not pattern.search(text):
            raise SystemExit(f"unit_placement: {document} has no block '{name}'")
        text = pattern.sub(lambda _: begin + "\n" + "\n".join(lines) + "\n\n" + end, text)
    with open(document, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of each unit by floorplan region.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit/asap7"), help="run-time kit folder")
    parser.add_argument("--update", metavar="RST", help="replace the generated tables in this document")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        raise SystemExit(f"unit_placement: {args.def_file} is missing")

    floorplan = Floorplan(args.def_file, args.kit)
    counts, area, centroids, channels = count_cells(floorplan)
    links = count_connections(floorplan)
    source = os.path.basename(args.def_file)

    blocks = {
        "regions": generated_block(region_table(floorplan, counts, area), source),
        "units": generated_block(unit_table(counts, area, centroids), source),
        "channels": generated_block(channel_table(floorplan, channels), source),
        "connections": generated_block(connection_table(links), source),
    }
    if args.update:
        update(args.update, blocks)
        print(f"unit_placement: tables of {args.update} written from {args.def_file}")
    else:
        for name, lines in blocks.items():
            print("\n".join(lines) + "\n")

    print(f"unit_placement: {len(floorplan.cells)} cells, {len(floorplan.macros)} macros, "
          f"{len(floorplan.channels)} channels, array " + bounds_text(floorplan.array), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
