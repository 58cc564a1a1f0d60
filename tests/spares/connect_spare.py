#!/usr/bin/env python3
# ============================================================================
# connect_spare.py   Copy of a DEF with spare pins on other nets
# ============================================================================
# Usage: connect_spare.py IN_DEF OUT_DEF INSTANCE/PIN=NET ...
# NET is a net of the layout, INSTANCE/PIN for the net on that pin, or
# new:NAME for a net that the copy adds.

import re
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 4 or not all("=" in move for move in sys.argv[3:]):
        sys.exit("usage: connect_spare.py IN_DEF OUT_DEF INSTANCE/PIN=NET ...")
    source, target = sys.argv[1:3]
    lines = open(source).readlines()

    # Net statements and their terms
    starts = {}
    ends = {}
    pin_net = {}
    section = False
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = True
        elif words[:2] == ["END", "NETS"]:
            section = False
            end_nets = index
        elif section and words[:1] == ["-"]:
            current = unescape(words[1])
            starts[current] = index
        if section and current:
            for instance, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", line.split(" + ")[0]):
                if not re.fullmatch(r"-?\d+|\*", instance):
                    pin_net[(unescape(instance), pin)] = current
            if words and words[-1] == ";":
                ends[current] = index
                current = None

    added = {}
    for move in sys.argv[3:]:
        term, net = move.split("=", 1)
        instance, pin = term.rsplit("/", 1)
        if net.startswith("new:"):
            net = net[4:]
            if net in starts:
                sys.exit(f"connect_spare: net {net} is already in {source}")
            added.setdefault(net, [])
        elif "/" in net:
            owner = tuple(net.rsplit("/", 1))
            if owner not in pin_net:
                sys.exit(f"connect_spare: {net} is on no net in {source}")
            net = pin_net[owner]
        elif net not in starts and net not in added:
            sys.exit(f"connect_spare: no net {net} in {source}")

        # Off its present net
        old = pin_net.get((instance, pin))
        if old is not None:
            pattern = re.compile(r"\( +" + re.escape(instance) + r" +" + re.escape(pin) + r" +\) ?")
            for index in range(starts[old], ends[old] + 1):
                lines[index], count = pattern.subn("", lines[index], count=1)
                if count:
                    break

        # Onto the new one
        if net in added:
            added[net].append(f"( {instance} {pin} )")
        else:
            first = lines[starts[net]]
            head = re.match(r"(\s*-\s+\S+)", first).group(1)
            lines[starts[net]] = f"{head} ( {instance} {pin} ){first[len(head):]}"
        pin_net[(instance, pin)] = net
        print(f"connect_spare: {instance}/{pin} moved from {old} to {net}")

    # Added nets go at the end of NETS, and the count follows
    for net, terms in added.items():
        lines.insert(end_nets, f"    - {net} {' '.join(terms)} + USE SIGNAL ;\n")
    with open(target, "w") as handle:
        for line in lines:
            match = re.match(r"NETS (\d+) ;", line)
            if match and added:
                line = f"NETS {int(match.group(1)) + len(added)} ;\n"
            handle.write(line)


if __name__ == "__main__":
    main()
