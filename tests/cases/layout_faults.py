#!/usr/bin/env python3
# ============================================================================
# layout_faults.py   Placed DEF or layer record with one seeded fault
# ============================================================================

import argparse
import os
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


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    """NETS statements of a DEF, with names as the DEF writes them."""

    def __init__(self, lines):
        self.lines = lines
        self.masters = {}
        self.statements = []
        section = None
        for index, line in enumerate(lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                self.masters[words[1]] = (words[2], index)
            elif section == "NETS":
                if words[0] == "-":
                    self.statements.append({"first": index, "last": index, "words": words})
                else:
                    self.statements[-1]["last"] = index
                    self.statements[-1]["words"] += words
        self.owner = {}
        for statement in self.statements:
            for term in self.terms(statement):
                self.owner[term] = statement

    def terms(self, statement):
        words = statement["words"]
        return [(words[i + 1], words[i + 2]) for i, word in enumerate(words) if word == "("]

    def holding(self, term):
        return self.owner[term]

    def remove(self, statement, term):
        words = statement["words"]
        for i, word in enumerate(words):
            if word == "(" and (words[i + 1], words[i + 2]) == term:
                del words[i:i + 4]
                del self.owner[term]
                return
        raise KeyError(term)

    def add(self, statement, term):
        statement["words"][2:2] = ["(", term[0], term[1], ")"]
        self.owner[term] = statement

    def successor(self, statement):
        # The next SI or latch D behind buffers, or the scan output
        for component, pin in self.terms(statement):
            master = self.masters.get(component, ("",))[0]
            if component == "PIN" and pin.startswith("scan_out"):
                return (component, pin)
            if pin == "SI" or (pin == "D" and re.match(r"D[HL]Lx", master)):
                return (component, pin)
            if pin == "A" and re.match(r"(BUF|INV)", master):
                found = self.successor(self.holding((component, "Y")))
                if found:
                    return found
        return None

    def chain(self, index):
        statement = self.holding(("PIN", f"scan_in[{index}]"))
        members = []
        while True:
            term = self.successor(statement)
            if term is None or term[0] == "PIN":
                return members
            members.append(term)
            statement = self.holding((term[0], "QN" if term[1] == "SI" else "Q"))

    def write(self):
        for statement in self.statements:
            self.lines[statement["first"]] = "    " + " ".join(statement["words"]) + "\n"
            for index in range(statement["first"] + 1, statement["last"] + 1):
                self.lines[index] = ""


def unlocked_crossing(lines):
    # The lockup latch goes, and its input net drives the next flop directly
    netlist = Netlist(lines)
    latches = [name for name, (master, _) in netlist.masters.items() if master.startswith("DLLx")]
    if not latches:
        return False
    latch = latches[0]
    source = netlist.holding((latch, "D"))
    output = netlist.holding((latch, "Q"))
    netlist.remove(source, (latch, "D"))
    for term in netlist.terms(output):
        if term != (latch, "Q"):
            netlist.add(source, term)
    netlist.remove(output, (latch, "Q"))
    output["words"] = []
    netlist.write()
    lines[netlist.masters[latch][1]] = ""
    return True


def high_lockup(lines):
    # The lockup latch becomes one that is open while its clock is high
    for index, line in enumerate(lines):
        if re.match(r"\s+- scan_lockup\S* DLLx1_", line):
            lines[index] = line.replace(" DLLx1_", " DHLx1_", 1)
            return True
    return False


def unbalanced_chains(lines):
    # The first 20 flops of chain 1 move to the head of chain 0
    netlist = Netlist(lines)
    donor = netlist.chain(1)
    taker = netlist.chain(0)
    if len(donor) < 21 or not taker or any(pin != "SI" for _, pin in donor[:21] + taker[:1]):
        return False
    donor_head = netlist.holding(donor[0])
    donor_cut = netlist.holding(donor[20])
    taker_head = netlist.holding(taker[0])
    netlist.remove(donor_head, donor[0])
    netlist.add(donor_head, donor[20])
    netlist.remove(donor_cut, donor[20])
    netlist.add(donor_cut, taker[0])
    netlist.remove(taker_head, taker[0])
    netlist.add(taker_head, donor[0])
    netlist.write()
    return True


def synchronizer_on_chain(lines):
    # The last flop of chain 2 and the first core reset stage swap names
    netlist = Netlist(lines)
    chain = netlist.chain(2)
    stages = [name for name in netlist.masters if re.search(r"u_core_rst.sync_stage1", name)]
    if not chain or not stages:
        return False
    last, stage = chain[-1][0], stages[0]
    swap = {last: stage, stage: last}
    for statement in netlist.statements:
        statement["words"] = [swap.get(word, word) for word in statement["words"]]
    netlist.write()
    for name in (last, stage):
        index = netlist.masters[name][1]
        lines[index] = lines[index].replace(f"- {name} ", f"- {swap[name]} ", 1)
    return True


# ----------------------------------------------------------------------------
# Layer record
# ----------------------------------------------------------------------------

def missing_layers(lines):
    # The layer stage never ran, so the record is left out
    lines.clear()
    return True


def truncated_layers(lines):
    # Only the first line was written
    if len(lines) < 2:
        return False
    del lines[1:]
    return True


def high_layers(lines):
    # The signal range reaches M8, which carries the supply
    for index, line in enumerate(lines):
        match = re.match(r"(signal\s+M\d+-M)(\d+)\s*$", line)
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + 1}\n"
            return True
    return False


FAULTS = {
    "flipped_macro": flip_macro,
    "cell_in_halo": cell_in_halo,
    "broken_chain": break_chain,
    "untapped_channel": untapped_channel,
    "off_grid_macro": off_grid_macro,
    "moved_outline": moved_outline,
    "unlocked_crossing": unlocked_crossing,
    "high_lockup": high_lockup,
    "unbalanced_chains": unbalanced_chains,
    "synchronizer_on_chain": synchronizer_on_chain,
    "missing_layers": missing_layers,
    "truncated_layers": truncated_layers,
    "high_layers": high_layers,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("placed", help="placed DEF, or its layer record for a layer fault")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.placed) as handle:
        lines = handle.readlines()
    if not FAULTS[args.fault](lines):
        print(f"layout_faults: no place for {args.fault} in {args.placed}", file=sys.stderr)
        return 1
    # A fault that leaves nothing stands for a missing file
    if not lines:
        if os.path.exists(args.output):
            os.remove(args.output)
        return 0
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
