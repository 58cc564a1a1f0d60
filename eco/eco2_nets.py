#!/usr/bin/env python3
# ============================================================================
# eco2_nets.py   Length and layers of the nets that ECO 2 touched
# ============================================================================

import argparse
import re
import sys

SEGMENT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def routed_nets(def_file, names):
    """Wire length in DEF units, routing layers and via names of each net."""
    units = None
    nets = {}
    in_nets = False
    current = None
    text = []
    with open(def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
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
                if current in names:
                    nets[current] = wiring(" ".join(text))
                current = None
    if units is None:
        sys.exit(f"eco2_nets: no units in {def_file}")
    return units, nets


def wiring(text):
    length = 0
    layers = set()
    vias = set()
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        layers.add(layer)
        points = []
        for x, y in SEGMENT.findall(part):
            if points:
                last_x, last_y = points[-1]
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += abs(x1 - x0) + abs(y1 - y0)
        tail = part.split(")")[-1].split()
        if tail and not tail[0].startswith(("+", ";")):
            vias.add(tail[0])
    return length, layers, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", help="touched nets, one a line, each with new, removed or kept")
    parser.add_argument("before", help="routed DEF before the ECO")
    parser.add_argument("after", help="routed DEF after the ECO")
    args = parser.parse_args()

    wires = {}
    for line in open(args.names):
        words = line.split()
        if words:
            wires[words[0]] = words[1] if len(words) > 1 else "-"
    names = list(wires)
    if not names:
        sys.exit("eco2_nets: no touched nets listed")
    units, before = routed_nets(args.before, set(names))
    _, after = routed_nets(args.after, set(names))

    print("net\twires\tlength_um\tlayers\tvias\tlength_before_um\tlayers_before")
    unrouted = []
    for name in names:
        if name not in after:
            unrouted.append(name)
            continue
        length, layers, vias = after[name]
        old_length, old_layers, _ = before.get(name, (0, set(), set()))
        print(f"{name}\t{wires[name]}\t{length / units:.1f}\t{','.join(sorted(layers))}\t{','.join(sorted(vias))}"
              f"\t{old_length / units:.1f}\t{','.join(sorted(old_layers)) or '-'}")
    if unrouted:
        sys.exit(f"eco2_nets: not in {args.after}: {unrouted}")


if __name__ == "__main__":
    main()
