#!/usr/bin/env python3
# ============================================================================
# clock_detour.py   Clock tree wires of one clock made longer
# ============================================================================

import argparse
import re
import sys


def scaled(value, factor):
    return f"{float(value) * factor:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", nargs="?", default="build/ccu/6_final.spef")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--factor", type=float, default=3.0)
    args = parser.parse_args()

    # The port net and every net that the tree builder named after the clock
    clock_net = re.compile(rf"^({re.escape(args.clock)}|clknet_\w*_{re.escape(args.clock)})$")

    with open(args.spef) as handle:
        lines = handle.readlines()

    names = {}
    in_map = False
    for line in lines:
        words = line.split()
        if words[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
        elif in_map and words:
            break

    # Ground capacitance and resistance both grow with the wire length
    nets = 0
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            section = None
            if clock_net.match(names.get(words[1], words[1])):
                nets += 1
                section = "header"
                lines[index] = f"*D_NET {words[1]} {scaled(words[2], args.factor)}\n"
        elif section and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            section = None
        elif section == "*CAP" and len(words) == 3:
            lines[index] = f"{words[0]} {words[1]} {scaled(words[2], args.factor)}\n"
        elif section == "*RES" and len(words) == 4:
            lines[index] = f"{words[0]} {words[1]} {words[2]} {scaled(words[3], args.factor)}\n"

    if nets == 0:
        print(f"clock_detour: no net of {args.clock} in {args.spef}", file=sys.stderr)
        return 1
    with open(args.spef, "w") as handle:
        handle.writelines(lines)
    print(f"clock_detour: {nets} nets of {args.clock} with {args.factor:g} times their wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
