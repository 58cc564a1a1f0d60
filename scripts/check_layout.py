#!/usr/bin/env python3
# ============================================================================
# check_layout.py   Floorplan and scan targets of the placed block
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
DIE = (256.608, 160.380)
MARGIN = (2.160, 1.350)
CHANNEL = 12.0
CHANNEL_TOLERANCE = 0.5
CHAINS = 8
CHAIN_SPREAD = 2
LATCH = re.compile(r"D[HL]Lx\d")
LOCKUP = re.compile(r"DLLx\d")
TOP_SIGNAL_LAYER = 7
RECORD_KEYS = ("database", "signal", "clock")
CLOCK_PIN_SPAN = 10.0
SYNCHRONIZER = re.compile(r"u_(core|reg)_rst.sync_stage")

PIN_SIDES = [
    (re.compile(r"(core|reg)_(clk|rst_n)$"), "north", "M5"),
    (re.compile(r"s_disp_"), "west", "M4"),
    (re.compile(r"(s_prim_|m_verdict_)"), "east", "M4"),
    (re.compile(r"s_axil_"), "north", "M5"),
    (re.compile(r"scan_"), "south", "M5"),
]

# Rows of the macro array from the top, each pair as west and east macro
ARRAY_ROWS = [
    [(f"c0_l0b{b}_lo", f"c0_l0b{b}_hi") for b in range(4)],
    [(f"c1_l0b{b}_lo", f"c1_l0b{b}_hi") for b in range(4)],
    [("c0_l1b0", "c1_l1b0"), ("c0_l1b1", "c1_l1b1"), ("c0_l23", "c1_l23")],
]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin = None
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "declared": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                origin_x, origin_y = int(words[3]), int(words[4])
                count = int(words[7])
                step = int(words[11])
                layout["rows"].append((words[1], origin_x, origin_y, origin_x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS") and section is None:
                section = words[0]
                layout["declared"][section] = int(words[1])
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += words
                if words[-1] == ";":
                    store(layout, section, statement)
                    statement = []
    return layout


def store(layout, section, words):
    if section == "COMPONENTS" and words[0] == "-":
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
        layout["components"][name] = {"master": master, "place": place}
    elif section == "PINS" and words[0] == "-":
        name = unescape(words[1])
        pin = {"net": unescape(words[words.index("NET") + 1]), "special": "SPECIAL" in words}
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        layout["pins"][name] = pin
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        layout["blockages"].append(tuple(numbers[:4]))
    elif section == "NETS" and words[0] == "-":
        name = unescape(words[1])
        terms = []
        index = 2
        while index < len(words) and words[index] != "+" and words[index] != ";":
            if words[index] == "(":
                terms.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            else:
                index += 1
        layers = set(re.findall(r"\bM(\d)\b", " ".join(words[index:])))
        layout["nets"][name] = {"terms": terms, "layers": {int(layer) for layer in layers}}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def outline(component, lef, dbu):
    x, y, orient, _ = component["place"]
    width, height = lef[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures += 1


def core_box(layout, macros, dbu):
    # Rows, removed short rows and macros together span the core
    boxes = [(x0 / dbu, y / dbu, x1 / dbu, y / dbu + 0.27) for _, x0, y, x1 in layout["rows"]]
    boxes += [tuple(v / dbu for v in b) for b in layout["blockages"]]
    boxes += [box for _, box in macros]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def sram_macros(layout, lef, dbu):
    found = []
    for name, component in layout["components"].items():
        if lef.get(component["master"], {}).get("class") == "BLOCK":
            found.append((name, outline(component, lef, dbu)))
    return found


def check_utilization(report, floorplan, lef, held):
    dbu = floorplan["dbu"]
    macros = sram_macros(floorplan, lef, dbu)
    core = core_box(floorplan, macros, dbu)
    used = 0.0
    for component in floorplan["components"].values():
        kind = lef[component["master"]]["class"]
        if "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        width, height = lef[component["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / area(core)
    if held:
        report.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"{utilization:.2f} % at the floorplan, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    else:
        # A later release on release 1.0's fixed outline measures its utilization
        report.result("utilization", 0.0 < utilization < 100.0,
                      f"{utilization:.2f} % at the floorplan, measured, not held to a target")


def check_outline(report, layout, lef, expected_die):
    # The outline is frozen with the RTL, so it must match exactly. A
    # derivative's die is given, with the same margins around its core.
    expected_core = (MARGIN[0], MARGIN[1], expected_die[0] - MARGIN[0], expected_die[1] - MARGIN[1])
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    die = ((x1 - x0) / dbu, (y1 - y0) / dbu)
    core = core_box(layout, sram_macros(layout, lef, dbu), dbu)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    faults = []
    if (x0, y0) != (0, 0) or any(abs(a - b) > 0.5 / dbu for a, b in zip(die, expected_die)):
        faults.append(f"die {die[0]:.3f} x {die[1]:.3f} um at ({x0 / dbu}, {y0 / dbu})")
    if any(abs(a - b) > 0.5 / dbu for a, b in zip(core, expected_core)):
        faults.append("core " + " ".join(f"{v:.3f}" for v in core))
    if abs(aspect - ASPECT) > 0.5e-3:
        faults.append(f"core aspect {aspect:.4f}:1")
    report.result("outline", not faults,
                  f"die {die[0]:.3f} x {die[1]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
                  f"{aspect:.4f}:1, {die[0] * die[1]:,.0f} um2, expected {expected_die[0]} x {expected_die[1]} um; "
                  f"faults: {faults}")


def check_keepouts(report, layout, lef, halo):
    dbu = layout["dbu"]
    keepouts = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
                for _, box in sram_macros(layout, lef, dbu)]
    intruders = []
    for name, component in layout["components"].items():
        if lef[component["master"]]["class"] == "BLOCK" or component["place"] is None:
            continue
        box = outline(component, lef, dbu)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.result("keep-outs", not intruders,
                  f"{len(intruders)} cells inside a macro halo of {halo[0]} x {halo[1]} um {intruders[:5]}")


def check_pins(report, layout):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    wrong = []
    checked = 0
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        if "place" not in pin:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        if distances[side] > dbu:
            side = "inside"
        for pattern, expected_side, expected_layer in PIN_SIDES:
            if pattern.match(name):
                checked += 1
                if side != expected_side or pin.get("layer") != expected_layer:
                    wrong.append(f"{name} {side} {pin.get('layer')}")
                elif pattern is PIN_SIDES[0][0] and abs(x - (x0 + x1) / 2) / dbu > CLOCK_PIN_SPAN:
                    wrong.append(f"{name} {abs(x - (x0 + x1) / 2) / dbu:.1f} um from the centre")
                break
        else:
            wrong.append(f"{name} has no expected side")
    report.result("pin sides", not wrong and checked > 0, f"{checked} pins, wrong: {wrong[:5]}")


def check_macros(report, layout, lef):
    dbu = layout["dbu"]
    components = layout["components"]
    faults = []
    by_position = {}
    for name, component in components.items():
        match = re.search(r"u_sram_(c\d_l\w+?)[./]u_macro$", name)
        if match and component["master"] == "fakeram_256x64":
            if match.group(1) in by_position:
                faults.append(f"{match.group(1)} twice")
            by_position[match.group(1)] = component
    withdrawn = [n for n, c in components.items() if c["master"].startswith("fakeram_256x128")]
    if withdrawn:
        faults.append(f"withdrawn macros {withdrawn[:3]}")
    rows_y = []
    pairs_x = defaultdict(list)
    for row, pairs in enumerate(ARRAY_ROWS):
        for pair, (west_name, east_name) in enumerate(pairs):
            west = by_position.get(west_name)
            east = by_position.get(east_name)
            if west is None or east is None or west["place"] is None or east["place"] is None:
                faults.append(f"pair {pair} row {row}: {west_name} or {east_name} missing")
                continue
            if west["place"][2] != "FN" or east["place"][2] != "N":
                faults.append(f"{west_name} {west['place'][2]}, {east_name} {east['place'][2]}")
            if west["place"][3] not in ("FIXED", "FIRM") or east["place"][3] not in ("FIXED", "FIRM"):
                faults.append(f"{west_name} or {east_name} not fixed")
            # Pins on M4 tracks need the origin on the 0.048 um grid of the die
            for name, macro in ((west_name, west), (east_name, east)):
                if any(round(value * 1000 / dbu) % 48 for value in macro["place"][:2]):
                    faults.append(f"{name} off the M4 track grid")
            west_box = outline(west, lef, dbu)
            east_box = outline(east, lef, dbu)
            channel = east_box[0] - west_box[2]
            if abs(channel - CHANNEL) > CHANNEL_TOLERANCE:
                faults.append(f"channel of {west_name} and {east_name} is {channel:.3f} um")
            if abs(west_box[1] - east_box[1]) > 1e-3:
                faults.append(f"{west_name} and {east_name} not level")
            rows_y.append((row, west_box[1]))
            pairs_x[pair].append(west_box[0])
    for pair, xs in pairs_x.items():
        if max(xs) - min(xs) > 1e-3:
            faults.append(f"pair {pair} not in one column")
    for (row_a, y_a), (row_b, y_b) in zip(rows_y, rows_y[1:]):
        if row_b > row_a and not y_b < y_a:
            faults.append(f"row {row_b} not below row {row_a}")
    if len(by_position) != 22:
        faults.append(f"{len(by_position)} macro positions")
    report.result("macros", not faults, f"{len(by_position)} macros, faults: {faults[:5]}")


def check_channel_taps(report, layout, lef):
    dbu = layout["dbu"]
    macros = dict(sram_macros(layout, lef, dbu))
    channels = []
    for row in ARRAY_ROWS:
        for west_name, east_name in row:
            west = [box for name, box in macros.items() if re.search(rf"u_sram_{west_name}\W", name)]
            east = [box for name, box in macros.items() if re.search(rf"u_sram_{east_name}\W", name)]
            if west and east:
                channels.append((west[0][2], min(west[0][1], east[0][1]), east[0][0], max(west[0][3], east[0][3])))
    if len(channels) != 11:
        report.result("channel taps", False, f"{len(channels)} macro pairs found, 11 expected")
        return
    taps = defaultdict(list)
    for component in layout["components"].values():
        if "WELLTAP" in lef[component["master"]]["class"] and component["place"]:
            taps[component["place"][1]].append(component["place"][0])
    rows = 0
    untapped = []
    for name, x0, y, x1 in layout["rows"]:
        for channel in channels:
            if x0 / dbu >= channel[0] - 1e-3 and x1 / dbu <= channel[2] + 1e-3 and channel[1] <= y / dbu < channel[3]:
                rows += 1
                if not any(x0 <= x < x1 for x in taps[y]):
                    untapped.append(name)
    report.result("channel taps", rows > 0 and not untapped,
                  f"{rows} channel rows beside macros, {len(untapped)} without a tap {untapped[:5]}")


def clock_of(layout, lef_cells, drivers, instance):
    net = layout["pin_net"].get((instance, "CLK"))
    for _ in range(100):
        if net is None:
            return None
        ports = [p for c, p in layout["nets"][net]["terms"] if c == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        net = layout["pin_net"].get((driver, "CLK")) or layout["pin_net"].get((driver, "A"))
    return None


def check_chains(report, layout, lef):
    pin_net = {}
    drivers = {}
    loads = defaultdict(list)
    outputs = ("Y", "QN", "Q", "GCLK", "L", "H")
    for net, record in layout["nets"].items():
        for component, pin in record["terms"]:
            pin_net[(component, pin)] = net
            if component != "PIN" and pin in outputs:
                drivers[net] = component
            elif component != "PIN":
                loads[net].append((component, pin))
        for component, pin in record["terms"]:
            if component == "PIN":
                pin_net[("PIN", pin)] = net
    layout["pin_net"] = pin_net
    components = layout["components"]
    flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    lengths = {}
    paths = {}
    changes = 0
    faults = []
    seen = set()

    def successors(net):
        # SI pins, latch inputs and scan outputs behind the buffers and hold delay
        # cells that repair put on a net
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for component, pin in layout["nets"][current]["terms"]:
                if component == "PIN" and pin.startswith("scan_out["):
                    found.append(("PIN", pin))
            for component, pin in loads[current]:
                master = components[component]["master"]
                if pin == "SI" or (pin == "D" and LATCH.match(master)):
                    found.append((component, pin))
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master):
                    pending.append(pin_net.get((component, "Y")))
        return found

    for index in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        reached = False
        while net is not None:
            found = successors(net)
            if len(found) != 1:
                break
            component, pin = found[0]
            if component == "PIN":
                reached = pin == f"scan_out[{index}]"
                break
            if component in seen:
                faults.append(f"chain {index} loops at {component}")
                break
            seen.add(component)
            chain.append(component)
            net = pin_net.get((component, "QN" if pin == "SI" else "Q"))
        chain_flops = [c for c in chain if c in flops]
        if not chain_flops or not reached:
            faults.append(f"chain {index} does not reach scan_out[{index}] ({len(chain_flops)} flops)")
        if chain_flops and SYNCHRONIZER.search(chain_flops[-1]):
            faults.append(f"chain {index} ends on a synchronizer")
        if any(SYNCHRONIZER.search(flop) for flop in chain_flops):
            faults.append(f"chain {index} holds a synchronizer")

        # Every change of clock between two flops needs one lockup latch between
        # them, open while the launching clock is low and clocked from it
        launch = None
        latches = []
        path = ""
        for component in chain:
            clock = clock_of(layout, lef, drivers, component)
            if component not in flops:
                latches.append((component, clock))
                continue
            if launch is not None and clock != launch:
                changes += 1
                path += f">{clock}"
                if len(latches) != 1:
                    faults.append(f"chain {index} changes from {launch} to {clock} at {component} "
                                  f"with {len(latches)} lockup latches")
                elif not LOCKUP.match(components[latches[0][0]]["master"]):
                    faults.append(f"chain {index} lockup {latches[0][0]} is open while its clock is high")
                elif latches[0][1] != launch:
                    faults.append(f"chain {index} lockup {latches[0][0]} is clocked from {latches[0][1]}, not {launch}")
            elif latches:
                faults.append(f"chain {index} has a latch {latches[0][0]} without a clock change")
            if launch is None:
                path = str(clock)
            launch = clock
            latches = []
        lengths[index] = len(chain_flops)
        paths[index] = path
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")

    # All eight chains are held to each other, and the clocks meet once at most
    if lengths and max(lengths.values()) - min(lengths.values()) > CHAIN_SPREAD:
        faults.append(f"chains of {min(lengths.values())} to {max(lengths.values())} flops, "
                      f"{CHAIN_SPREAD} apart at most")
    clocks = {clock_of(layout, lef, drivers, flop) for flop in flops}
    if changes > len(clocks) - 1:
        faults.append(f"{changes} clock changes along the chains, {len(clocks) - 1} at most")
    summary = ", ".join(f"{i}:{paths[i]}:{lengths[i]}" for i in sorted(lengths))
    report.result("scan chains", not faults, f"{summary}; faults: {faults[:5]}")


def read_layer_record(path):
    # One key and value a line: the database read, then the signal and clock
    # ranges as set_routing_layers takes them (signal M2-M7)
    if not os.path.isfile(path):
        return {}, f"{path} is missing"
    values = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and (len(words) != 2 or words[0] not in RECORD_KEYS or words[0] in values):
                return {}, f"{path} line {number} unreadable: {line.strip()[:40]!r}"
            if words:
                values[words[0]] = words[1]
    missing = [key for key in RECORD_KEYS if key not in values]
    if missing:
        return {}, f"{path} lacks {', '.join(missing)}"
    ranges = {}
    for name in RECORD_KEYS[1:]:
        match = re.fullmatch(r"M(\d+)-M(\d+)", values[name])
        if not match or int(match.group(1)) > int(match.group(2)):
            return {}, f"{path} holds no {name} range: {values[name][:40]!r}"
        ranges[name] = (int(match.group(1)), int(match.group(2)))
    return ranges, None


def check_layers(report, layout, record):
    ranges, fault = read_layer_record(record)
    faults = [fault] if fault else []
    for name, (bottom, top) in ranges.items():
        if top > TOP_SIGNAL_LAYER:
            faults.append(f"{name} layers reach M{top}")
    high = [n for n, r in layout["nets"].items() if r["layers"] and max(r["layers"]) > TOP_SIGNAL_LAYER]
    if high:
        faults.append(f"{len(high)} nets routed above M{TOP_SIGNAL_LAYER}")
    stored = ", ".join(f"{name} M{bottom}-M{top}" for name, (bottom, top) in ranges.items())
    report.result("layers", not faults, f"signals up to M{TOP_SIGNAL_LAYER}, stored {stored or 'none'}; faults: {faults}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", default="build/ccu/3_place.def")
    parser.add_argument("--floorplan", default="build/ccu/1_floorplan.def")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit/asap7"))
    parser.add_argument("--layers", help="record of the routing layers, beside the DEF unless given")
    parser.add_argument("--floorplan-script", default="flow/floorplan.tcl")
    parser.add_argument("--utilization", choices=("hold", "measure"), default="hold")
    parser.add_argument("--die", type=float, nargs=2, default=DIE, metavar=("WIDTH", "HEIGHT"),
                        help="expected die in um, release 1.0's unless given")
    args = parser.parse_args()

    for path in (args.placed, args.floorplan, args.floorplan_script):
        if not os.path.isfile(path):
            print(f"FAIL  input          {path} is missing")
            return 1
    lef_files = glob.glob(os.path.join(args.kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files.append(os.path.join(args.kit, "lef", "fakeram_256x64.lef"))
    if len(lef_files) < 2 or not all(os.path.isfile(p) for p in lef_files):
        print(f"FAIL  input          cell views missing under {args.kit}")
        return 1
    lef = read_lef(lef_files)

    script = open(args.floorplan_script).read()
    halo = tuple(float(re.search(rf"set\s+halo_{axis}\s+([\d.]+)", script).group(1)) for axis in "xy")

    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan)
    report = Report()
    check_utilization(report, floorplan, lef, args.utilization == "hold")
    check_outline(report, placed, lef, tuple(args.die))
    check_keepouts(report, placed, lef, halo)
    check_pins(report, placed)
    check_macros(report, placed, lef)
    check_channel_taps(report, placed, lef)
    check_chains(report, placed, lef)
    check_layers(report, placed, args.layers or re.sub(r"\.def$", "_layers.txt", args.placed))
    print("check_layout: " + ("passed" if report.failures == 0 else f"{report.failures} checks failed"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
