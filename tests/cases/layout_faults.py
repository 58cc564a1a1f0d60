#!/usr/bin/env python3
# ============================================================================
# layout_faults.py   Placed DEF with one seeded floorplan fault
# ============================================================================

import argparse
import re
import sys


def flip_macro(lines):
    # The west macro of pair 0 in the top row turns R0, its pins away from the channel
    for index, line in enumerate(lines):
        if re.search(r"u_sram_c0_l0b0_lo[./\\]+u_macro fakeram_256x64 .* FN ;", line):
            lines[index] = line.replace(") FN ;", ") N ;")
            return True
    return False


def cell_in_halo(lines):
    # One scan flop moves onto the lower left corner of the first macro's halo
    macro = None
    for line in lines:
        match = re.search(r"u_macro fakeram_256x64 \+ \w+ \( (\d+) (\d+) \)", line)
        if match:
            macro = (int(match.group(1)), int(match.group(2)))
            break
    if macro is None:
        return False
    for index, line in enumerate(lines):
        match = re.match(r"(\s+- \S+ SDFH\S+ \+ PLACED \( )(\d+) (\d+)( \) \S+ ;)", line)
        if match:
            lines[index] = f"{match.group(1)}{macro[0] - 500} {macro[1]}{match.group(4)}\n"
            return True
    return False


def break_chain(lines):
    # scan_in[3] loses its first flop
    for index, line in enumerate(lines):
        if re.match(r"\s+- scan_in\\?\[3\\?\] \( PIN ", line):
            lines[index] = re.sub(r" \( (?!PIN)\S+ \S+ \)", "", line)
            return True
    return False


def off_grid_macro(lines):
    # The level-1 macro of copy 0 moves 10 nm east, off the M4 track grid
    for index, line in enumerate(lines):
        match = re.search(r"(u_sram_c0_l1b0[./\\]+u_macro fakeram_256x64 \+ \w+ \( )(\d+)", line)
        if match:
            lines[index] = line.replace(match.group(0), f"{match.group(1)}{int(match.group(2)) + 10}")
            return True
    return False


def untapped_channel(lines):
    # Every tap between the two top macros of pair 0 goes
    edges = {}
    for line in lines:
        match = re.search(r"u_sram_c0_l0b0_(lo|hi)[./\\]+u_macro fakeram_256x64 \+ \w+ \( (\d+) (\d+) \)", line)
        if match:
            edges[match.group(1)] = int(match.group(2))
    if len(edges) != 2:
        return False
    channel = (edges["lo"] + 16720, edges["hi"])
    kept = []
    for line in lines:
        tap = re.search(r" TAPCELL_\S+ .*\+ (FIXED|PLACED) \( (\d+) ", line)
        if not tap or not channel[0] <= int(tap.group(2)) < channel[1]:
            kept.append(line)
    removed = len(lines) - len(kept)
    lines[:] = kept
    return removed > 0


def moved_outline(lines):
    # The die grows by one placement site to the east
    for index, line in enumerate(lines):
        match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
        if match:
            lines[index] = f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 54} {match.group(2)} ) ;\n"
            return True
    return False


FAULTS = {
    "flipped_macro": flip_macro,
    "cell_in_halo": cell_in_halo,
    "broken_chain": break_chain,
    "untapped_channel": untapped_channel,
    "off_grid_macro": off_grid_macro,
    "moved_outline": moved_outline,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("placed")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.placed) as handle:
        lines = handle.readlines()
    if not FAULTS[args.fault](lines):
        print(f"layout_faults: no place for {args.fault} in {args.placed}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
