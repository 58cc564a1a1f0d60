#!/usr/bin/env python3
# ============================================================================
# check_spares.py   Spare cell clusters of a placed or routed layout
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

from check_layout import outline, read_def, read_lef
from unit_placement import GROUPS

MIN_CLUSTERS = 36
REG_CLK_FLOPS = 2
CLOCKS = ("core_clk", "reg_clk")

# The clusters are set so that every point of the rows lies within 20 um of
# a cluster centre, and legalization spreads a cluster over about 1.5 um. A
# 20 um link is about 3.5 fF of M2 and M3 at the kit's wire value, a few gate
# inputs, so a fix that takes a spare from that far moves its path by a few
# ps at SS. The limit adds the spread to the 20 um.
DISTANCE_LIMIT = 22.0

# Cells around a cluster that name its unit
UNIT_RADIUS = 20.0

# Kind in the instance name, master prefix and count in each cluster
KINDS = {
    "inv":   ("INV",   2),
    "buf":   ("BUF",   2),
    "nand2": ("NAND2", 2),
    "nor2":  ("NOR2",  2),
    "and2":  ("AND2",  1),
    "or2":   ("OR2",   1),
    "xor2":  ("XOR2",  1),
    "aoi22": ("AOI22", 1),
    "oai22": ("OAI22", 1),
    "flop":  ("SDF",   1),
    "tie":   ("TIELO", 1),
}
SPARE = re.compile(r"^spare_([a-z]+\d*_\d+)_(" + "|".join(KINDS) + r")(?:_(\d+))?$")
UNIT_PREFIXES = [group[2] for group in GROUPS if group[2]]
RECORD_HEADER = ("instance", "kind", "cluster", "target", "distance_um")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures += 1

    def finish(self):
        print("check_spares: " + ("passed" if self.failures == 0 else f"{self.failures} checks failed"))
        return 1 if self.failures else 0


def centre(component, lef, dbu):
    box = outline(component, lef, dbu)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit/asap7"))
    parser.add_argument("--record", metavar="FILE", help="spares that an ECO used, as a TSV")
    args = parser.parse_args()
    report = Report()

    lef_files = sorted(glob.glob(os.path.join(args.kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files.append(os.path.join(args.kit, "lef", "fakeram_256x64.lef"))
    missing = [path for path in [args.def_file] + lef_files if not os.path.isfile(path)]
    if missing or len(lef_files) < 2:
        report.result("input", False, f"missing {missing or 'cell views under ' + args.kit}")
        return report.finish()
    lef = read_lef(lef_files)
    layout = read_def(args.def_file)

    # Sections
    faults = []
    for section in ("COMPONENTS", "NETS"):
        declared = layout["declared"].get(section)
        parsed = len(layout["components" if section == "COMPONENTS" else "nets"])
        if declared is None or parsed == 0 or parsed != declared:
            faults.append(f"{section} {parsed} read of {declared}")
    if "dbu" not in layout:
        faults.append("no UNITS")
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in lef})
    if unknown:
        faults.append(f"masters without a view {unknown[:3]}")
    report.result("input", not faults, f"{args.def_file}, {len(layout['components'])} components, "
                  f"{len(layout['nets'])} nets; faults: {faults}")
    if faults:
        return report.finish()
    dbu = layout["dbu"]
    components = layout["components"]

    # Connectivity
    pin_net = {}
    drivers = {}
    for net, record in layout["nets"].items():
        for component, pin in record["terms"]:
            pin_net[(component, pin)] = net
            if component == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif lef[components[component]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (component, pin)

    # ------------------------------------------------------------------------
    # Count by kind
    # ------------------------------------------------------------------------

    clusters = defaultdict(lambda: defaultdict(list))
    kinds = defaultdict(list)
    misnamed = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            misnamed.append(name)
            continue
        cluster, kind = match.group(1), match.group(2)
        clusters[cluster][kind].append(name)
        kinds[kind].append(name)
    total = sum(len(names) for names in kinds.values())
    counts = ", ".join(f"{kind} {len(kinds[kind])}" for kind in KINDS)
    report.result("count", total > 0 and not misnamed,
                  f"{total} spare cells ({counts}); names outside the scheme: {misnamed[:3]}")
    if total == 0:
        return report.finish()

    # ------------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------------

    flop_masters = {c["master"] for n, c in components.items()
                    if c["master"].startswith("SDF") and not n.startswith("spare_")}
    faults = []
    for cluster, members in sorted(clusters.items()):
        for kind, (prefix, count) in KINDS.items():
            if len(members[kind]) != count:
                faults.append(f"{cluster} has {len(members[kind])} {kind}")
            for name in members[kind]:
                master = components[name]["master"]
                if not master.startswith(prefix) or not master.endswith("_ASAP7_75t_L"):
                    faults.append(f"{name} is {master}")
                elif kind == "flop" and master not in flop_masters:
                    faults.append(f"{name} is {master}, which no scan flop of the design uses")
                if components[name]["place"] is None:
                    faults.append(f"{name} unplaced")
    report.result("clusters", len(clusters) >= MIN_CLUSTERS and not faults,
                  f"{len(clusters)} clusters, at least {MIN_CLUSTERS}; faults: {faults[:5]}")

    # Standard cells, as centres in um
    standard = []
    units = []
    for name, component in components.items():
        cell = lef[component["master"]]
        if cell["class"] not in ("CORE", "CORE TIELOW", "CORE TIEHIGH"):
            continue
        if component["place"] is None:
            continue
        standard.append(centre(component, lef, dbu))
        prefix = name.split(".")[0]
        units.append(prefix if prefix in UNIT_PREFIXES else "")
    points = numpy.array(standard)
    units = numpy.array(units)

    # Clusters by unit
    by_unit = Counter()
    print("      cluster        unit          centre (um)")
    for cluster, members in sorted(clusters.items()):
        places = [centre(components[n], lef, dbu) for names in members.values() for n in names
                  if components[n]["place"] is not None]
        if not places:
            continue
        x = sum(p[0] for p in places) / len(places)
        y = sum(p[1] for p in places) / len(places)
        distance = numpy.hypot(points[:, 0] - x, points[:, 1] - y)
        around = Counter(unit for unit in units[distance <= UNIT_RADIUS] if unit)
        if around:
            unit = around.most_common(1)[0][0]
        elif (units != "").any():
            # A corner with no unit cell in reach takes the nearest one's unit
            unit = units[numpy.where(units != "", distance, numpy.inf).argmin()]
        else:
            unit = "none"
        by_unit[unit] += 1
        print(f"      {cluster:<14} {unit:<13} ({x:6.1f}, {y:6.1f})")
    report.result("units", "none" not in by_unit,
                  ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common()))

    # ------------------------------------------------------------------------
    # Distance to each kind
    # ------------------------------------------------------------------------

    worst = {}
    for kind in KINDS:
        spares = numpy.array([centre(components[n], lef, dbu) for n in kinds[kind]
                              if components[n]["place"] is not None])
        if len(spares) == 0:
            worst[kind] = math.inf
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for spare in spares:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - spare[0], points[:, 1] - spare[1]))
        index = int(numpy.argmax(nearest))
        worst[kind] = (float(nearest[index]), points[index])
    over = [kind for kind, value in worst.items() if value is math.inf or value[0] > DISTANCE_LIMIT]
    detail = ", ".join(f"{kind} {value[0]:.1f}" if value is not math.inf else f"{kind} none"
                       for kind, value in worst.items())
    farthest = max((value for value in worst.values() if value is not math.inf), key=lambda v: v[0], default=None)
    where = f", farthest cell at ({farthest[1][0]:.1f}, {farthest[1][1]:.1f})" if farthest else ""
    report.result("distance", not over,
                  f"largest distance to each kind in um, at most {DISTANCE_LIMIT}: {detail}{where}")

    # ------------------------------------------------------------------------
    # Gate pins
    # ------------------------------------------------------------------------

    def on_tie(net):
        driver = drivers.get(net)
        return driver is not None and driver[0] != "PIN" and components[driver[0]]["master"].startswith("TIELO")

    recorded, record_faults = read_record(args.record, components) if args.record else ({}, [])

    faults = []
    gates = 0
    for kind, names in kinds.items():
        if kind in ("flop", "tie"):
            continue
        for name in names:
            if name in recorded:
                continue
            gates += 1
            for pin, record in lef[components[name]["master"]]["pins"].items():
                if record["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if record["direction"] == "INPUT" and not on_tie(net):
                    faults.append(f"{name}/{pin} on {net}")
                elif record["direction"] == "OUTPUT" and net is not None and len(layout["nets"][net]["terms"]) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
    for name in kinds["flop"]:
        if name not in recorded and not on_tie(pin_net.get((name, "D"))):
            faults.append(f"{name}/D on {pin_net.get((name, 'D'))}")
    skipped = f", {len(recorded)} recorded spares left out" if args.record else ""
    report.result("tie and open", gates > 0 and not faults,
                  f"{gates} gates with inputs tied low and outputs open, flop D tied{skipped}; faults: {faults[:5]}")

    # ------------------------------------------------------------------------
    # Flop clocks and chains
    # ------------------------------------------------------------------------

    def clock_of(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(100):
            if net is None or net not in drivers:
                return None
            driver, pin = drivers[net]
            if driver == "PIN":
                return pin
            net = pin_net.get((driver, "CLK")) or pin_net.get((driver, "A"))
        return None

    # Before the tree the core_clk port reaches flop clock pins itself
    port_net = layout["pins"].get("core_clk", {}).get("net")
    tree = port_net is not None and not any(
        pin == "CLK" and components[c]["master"].startswith("SDF")
        for c, pin in layout["nets"].get(port_net, {"terms": []})["terms"] if c != "PIN")

    faults = []
    on_clock = Counter()
    for name in kinds["flop"]:
        clock = clock_of(name)
        on_clock[clock] += 1
        if clock not in CLOCKS:
            faults.append(f"{name} clocked from {clock}")
        net = pin_net.get((name, "CLK"))
        driver = drivers.get(net, (None, None))[0]
        if tree and (driver in (None, "PIN") or not re.match(r"(BUF|CKINV|INV)", components[driver]["master"])):
            faults.append(f"{name} clock net {net} not driven by a clock buffer")
        if pin_net.get((name, "SI")) is None or pin_net.get((name, "SE")) is None:
            faults.append(f"{name} has SI or SE open")
        output = pin_net.get((name, "QN"))
        if output is None or len(layout["nets"][output]["terms"]) < 2:
            faults.append(f"{name} drives no scan input")
    if on_clock["reg_clk"] != REG_CLK_FLOPS:
        faults.append(f"{on_clock['reg_clk']} on reg_clk, {REG_CLK_FLOPS} expected")
    stage = "behind clock tree leaves" if tree else "on the clock ports' nets, before the tree"
    report.result("flop clocks", bool(kinds["flop"]) and not faults,
                  f"{on_clock['core_clk']} on core_clk and {on_clock['reg_clk']} on reg_clk, {stage}; "
                  f"faults: {faults[:5]}")

    # ------------------------------------------------------------------------
    # Spares used by an ECO
    # ------------------------------------------------------------------------

    if args.record:
        tie_nets = {}
        for cluster, members in clusters.items():
            for name in members["tie"]:
                tie_nets[cluster] = pin_net.get((name, "L"))

        # A gate is in use once any input leaves its own cluster's tie net or
        # its output reaches another pin. A flop is in use once D leaves it.
        def in_use(name, kind):
            tie_net = tie_nets.get(SPARE.match(name).group(1))
            if kind == "flop":
                return tie_net is None or pin_net.get((name, "D")) != tie_net
            for pin, record in lef[components[name]["master"]]["pins"].items():
                net = pin_net.get((name, pin))
                if record["use"] in ("POWER", "GROUND"):
                    continue
                if record["direction"] == "INPUT" and (tie_net is None or net != tie_net):
                    return True
                if record["direction"] == "OUTPUT" and net is not None and len(layout["nets"][net]["terms"]) > 1:
                    return True
            return False

        connected = {name for kind, names in kinds.items() if kind != "tie" for name in names if in_use(name, kind)}

        faults = list(record_faults)
        faults += [f"{name} connected but not recorded" for name in sorted(connected - set(recorded))]
        faults += [f"{name} recorded but tied and open" for name in sorted(set(recorded) - connected)]

        # What is left, by kind and by region
        print("      kind           spares   used   left")
        for kind in KINDS:
            if kind == "tie":
                continue
            used = sum(1 for name in kinds[kind] if name in connected)
            print(f"      {kind:<14} {len(kinds[kind]):>6} {used:>6} {len(kinds[kind]) - used:>6}")
        regions = defaultdict(lambda: [0, 0, 0])
        for cluster, members in clusters.items():
            region = regions[re.sub(r"_\d+$", "", cluster)]
            region[0] += 1
            for kind, names in members.items():
                if kind == "tie":
                    continue
                region[1] += len(names)
                region[2] += sum(1 for name in names if name in connected)
        print("      region       clusters spares   used   left")
        for region, (count, spares, used) in sorted(regions.items()):
            print(f"      {region:<14} {count:>6} {spares:>6} {used:>6} {spares - used:>6}")
        left = sum(len(names) for kind, names in kinds.items() if kind != "tie") - len(connected)
        report.result("record", not faults,
                      f"{len(connected)} spares connected, {len(recorded)} in {args.record}, {left} left; "
                      f"faults: {faults[:5]}")

    return report.finish()


def read_record(path, components):
    recorded = {}
    faults = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return recorded, [f"{path} unreadable: {error.strerror}"]
    if not lines or lines[0].split("\t") != list(RECORD_HEADER):
        return recorded, [f"{path} does not start with the header {' '.join(RECORD_HEADER)}"]
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(RECORD_HEADER):
            faults.append(f"line {number} has {len(fields)} fields")
            continue
        name, kind, cluster, target, distance = fields
        match = SPARE.match(name)
        if name not in components or not match or match.group(2) == "tie":
            faults.append(f"line {number}: {name} is not a spare gate or flop of the layout")
            continue
        if (match.group(2), match.group(1)) != (kind, cluster):
            faults.append(f"line {number}: {name} is not of kind {kind} in cluster {cluster}")
        if name in recorded:
            faults.append(f"line {number}: {name} recorded twice")
        if not target:
            faults.append(f"line {number}: no target")
        try:
            if not 0 <= float(distance) < math.inf:
                raise ValueError
        except ValueError:
            faults.append(f"line {number}: distance {distance!r} is not a length")
        recorded[name] = target
    return recorded, faults


if __name__ == "__main__":
    sys.exit(main())
