#!/usr/bin/env python3
# ============================================================================
# slvt_swap.py   LVT cells of chosen units swapped to SLVT
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/ccu/6_final.v")
    parser.add_argument("--units", default="u_descent,u_proj")
    args = parser.parse_args()

    units = "|".join(re.escape(unit) for unit in args.units.split(","))
    instance = re.compile(rf"^(\s*\w+_ASAP7_75t_)L(\s+\\(?:{units})\.)", re.M)

    with open(args.netlist) as handle:
        text = handle.read()
    text, swapped = instance.subn(r"\1SL\2", text)
    if swapped == 0:
        print(f"slvt_swap: no LVT cell of {args.units} in {args.netlist}", file=sys.stderr)
        return 1
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"slvt_swap: {swapped} cells of {args.units} now SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
