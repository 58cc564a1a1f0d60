#!/usr/bin/env python3
# ============================================================================
# scan_cut.py   One scan flop cut off its chain or shift
# ============================================================================

import argparse
import re
import sys

# The scan pin that each fault ties low
PINS = {"link": "SI", "enable": "SE"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(PINS))
    parser.add_argument("netlist", nargs="?", default="build/ccu/6_final.v")
    parser.add_argument("--unit", default="u_descent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # First scan flop of the unit, up to the end of its statement
    flop = re.search(rf"^\s*SDF[HL]x\w+\s+(\\{re.escape(args.unit)}\.\S+)\s*\(", text, re.M)
    if flop is None:
        print(f"scan_cut: no scan flop of {args.unit} in {args.netlist}", file=sys.stderr)
        return 1
    end = text.index(";", flop.end())
    pin = PINS[args.fault]
    statement, found = re.subn(rf"\.{pin}\(\s*(\\\S+\s*|[^()\s]+)\s*\)", f".{pin}(1'b0)", text[flop.start():end])
    if found != 1:
        print(f"scan_cut: {flop.group(1)} has no {pin} pin", file=sys.stderr)
        return 1

    with open(args.netlist, "w") as handle:
        handle.write(text[:flop.start()] + statement + text[end:])
    print(f"scan_cut: {pin} of {flop.group(1)} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
