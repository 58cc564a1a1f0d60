#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py   SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")

# Physical cells carry no logic and do not count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def verilog_masters(text):
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1), match.group(2)


def def_masters(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        return
    for line in text[start:end].splitlines():
        match = DEF_COMPONENT.match(line)
        if match:
            yield match.group(2), match.group(1)


def unit_of(instance):
    """The top-level unit of a cell, or "top" for cells the layout added."""
    name = instance.lstrip("\\")
    match = re.match(r"^(u_[a-z_]+)\.", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent (default 25)")
    parser.add_argument("--by-unit", action="store_true", help="also print the share of each top-level unit")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        print(f"vt_share: FAIL cannot read {args.design}: {error}")
        return 2

    masters = def_masters(text) if args.design.endswith(".def") else verilog_masters(text)

    flavours = Counter()
    units = {}
    for master, instance in masters:
        match = CELL_NAME.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
            units.setdefault(unit_of(instance), Counter())[match.group(1)] += 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"vt_share: FAIL no ASAP7 standard cells found in {args.design}")
        return 2

    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    counts = ", ".join(f"{name} {flavours[name]}" for name in ("L", "R", "SL", "SRAM") if flavours[name])
    if args.by_unit:
        for unit in sorted(units, key=lambda name: -units[name]["SL"]):
            unit_cells = sum(units[unit].values())
            print(f"vt_share: unit {unit:<12} SLVT {100.0 * units[unit]['SL'] / unit_cells:5.1f} % of {unit_cells:6d} cells "
                  f"({units[unit]['SL']} SLVT, {100.0 * units[unit]['SL'] / cells:.1f} % of all cells)")
    print(f"vt_share: {verdict} SLVT {share:.1f} % of {cells} cells ({counts}), limit {args.limit:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
