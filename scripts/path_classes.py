#!/usr/bin/env python3
# ============================================================================
# path_classes.py   Failing setup endpoints sorted into the grade's classes
# ============================================================================
# Usage: scripts/path_classes.py ENDPOINTS.tsv [--title TITLE]
#
# Reads the list that scripts/report_endpoints.tcl writes (the worst setup
# path to each listed endpoint) and prints a table of the classes of the
# release 1.3 plan, with each class's count of failing endpoints, its worst
# slack and its worst path. Every class is printed, failing or not, and an
# endpoint that no rule names is a class of its own ("other"), so nothing
# is dropped. A line that can't be read stops the script.

import argparse
import re
import sys

PORT_CLASSES = [
    ("primitive ports", re.compile(r"^s_prim_")),
    ("verdict ports", re.compile(r"^m_verdict_")),
    ("disparity ports", re.compile(r"^s_disp_")),
    ("AXI4-Lite ports", re.compile(r"^s_axil_")),
    ("scan ports", re.compile(r"^scan_")),
    ("reset pins", re.compile(r"^(core|reg)_rst_n$")),
]

# Descent registers by the stage whose logic loads them
DESCENT_STAGES = [
    ("descent issue stage", re.compile(r"^u_descent\.(read_|level_|child_y|col_|row_)")),
    ("descent read stage", re.compile(r"^u_descent\.compare_")),
    ("descent compare stage", re.compile(r"^u_descent\.select_")),
    ("descent select stage", re.compile(r"^u_descent\.(issue_|top_|stack_|block_report|sel_done_)")),
    ("descent admission and slots", re.compile(r"^u_descent\.")),
]

ORDER = [name for name, _ in PORT_CLASSES[:4]] + [
    "projection",
    "descent issue stage",
    "SRAM read",
    "descent read stage",
    "descent compare stage",
    "descent select stage",
    "descent admission and slots",
    "gate enables",
    "SRAM inputs",
    "reg_clk",
] + [name for name, _ in PORT_CLASSES[4:]] + ["other units", "other"]


def pin_cell(pin):
    """The instance of a pin, or the port itself."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def is_macro_pin(pin):
    """A pin of a pyramid SRAM (the macros' pins are lower case)."""
    return bool(re.search(r"\.u_sram[^/]*/[a-z_]+$", pin)) or bool(
        re.search(r"/(rd_out|wd_in|addr_in|ce_in|we_in|w_mask_in|clk)(\[\d+\])?$", pin)
    )


def classify(start, end, end_clock):
    for name, pattern in PORT_CLASSES:
        if "/" not in start and pattern.search(start):
            return name
        if "/" not in end and pattern.search(end):
            return name
    if re.search(r"/ENA$", end) and "u_icg" in end:
        return "gate enables"
    if is_macro_pin(start):
        return "SRAM read"
    if is_macro_pin(end):
        return "SRAM inputs"
    if end_clock == "reg_clk" or start.startswith("u_regs.") or start.startswith("u_reg_rst."):
        return "reg_clk"
    cell = pin_cell(end)
    if cell.startswith("u_proj."):
        return "projection"
    for name, pattern in DESCENT_STAGES:
        if pattern.search(cell):
            return name
    if re.match(r"^u_[a-z_]+\.", cell):
        return "other units"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--title", default="Failing setup endpoints by class")
    args = parser.parse_args()

    classes = {name: [] for name in ORDER}
    with open(args.endpoints) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "start", "end", "end_clock"]:
            sys.exit(f"path_classes: {args.endpoints} has no endpoint header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"path_classes: line {number} of {args.endpoints} can't be read")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"path_classes: line {number} of {args.endpoints} has no slack")
            name = classify(fields[1], fields[2], fields[3])
            classes[name].append((slack, fields[1], fields[2]))

    rows = []
    for name in ORDER:
        paths = sorted(classes[name])
        failing = sum(1 for slack, _, _ in paths if slack < 0)
        if paths:
            slack, start, end = paths[0]
            rows.append((name, str(failing), f"{slack:.1f}", f"{start} to {end}"))
        else:
            rows.append((name, "0", "none listed", ""))
    widths = [max(len(row[i]) for row in rows + [("Class", "Endpoints", "Worst ps", "Worst path")])
              for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(args.title)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in
                    zip(("Class", "Endpoints", "Worst ps", "Worst path"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    total = sum(1 for paths in classes.values() for slack, _, _ in paths if slack < 0)
    listed = sum(len(paths) for paths in classes.values())
    print()
    print(f"{total} failing endpoints in all, of {listed} listed")


if __name__ == "__main__":
    main()
