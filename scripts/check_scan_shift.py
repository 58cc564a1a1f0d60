#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py   Scan chain lengths and inversions from a netlist
# ============================================================================
"""Trace every chain of a stitched netlist from scan_in[k] to scan_out[k].

Prints one line a chain and writes the testbench plusargs to the given file.
Exits 1 when a chain is broken, joined to another or leaves flops out."""

import re
import sys
from collections import defaultdict

CHAINS = 8

# Cells that pass the chain on, and whether they invert it
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDF[HL]x')
LOCKUP = re.compile(r'^DLLx')

STATEMENT = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\s]+)?)\s*\)')


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)

    cells = {}
    aliases = {}
    for statement in text.split(';'):
        statement = statement.strip()
        if statement.startswith('assign'):
            left, _, right = statement[len('assign'):].partition('=')
            aliases[net_name(left)] = net_name(right)
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'reg'):
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[net_name(name)] = (master, pins)
    return cells, aliases


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: check_scan_shift.py NETLIST PLUSARGS_FILE')
    cells, aliases = read_netlist(sys.argv[1])

    # Loads of every net that the trace may follow
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        if SCAN_FLOP.match(master) and 'SI' in pins:
            loads[pins['SI']].append(('flop', name))
        elif LOCKUP.match(master) and 'D' in pins:
            loads[pins['D']].append(('lockup', name))
        elif (BUFFER.match(master) or INVERTER.match(master)) and 'A' in pins:
            loads[pins['A']].append(('buffer', name))
    for left, right in aliases.items():
        loads[right].append(('alias', left))

    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    output_port = {f'scan_out[{index}]': index for index in range(CHAINS)}

    # Scan inputs and chain outputs reached from a net through buffers and
    # inverters, each with the number of inversions on the way
    def reached(net):
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inversions = pending.pop()
            if current in output_port:
                found.append(('port', current, inversions))
            for kind, name in loads[current]:
                if kind in ('flop', 'lockup'):
                    found.append((kind, name, inversions))
                    continue
                if kind == 'alias':
                    following, extra = name, 0
                else:
                    master, pins = cells[name]
                    following = pins.get('Y')
                    extra = 1 if INVERTER.match(master) else 0
                if following and following not in seen:
                    seen.add(following)
                    pending.append((following, inversions + extra))
        return found

    failures = []
    visited = set()
    plusargs = []
    for index in range(CHAINS):
        net = f'scan_in[{index}]'
        length = 0
        lockups = 0
        inversions = 0
        while True:
            found = reached(net)
            if len(found) != 1:
                targets = ', '.join(name for _, name, _ in found[:4]) or 'nothing'
                failures.append(f'chain {index}: after {length} flops, net {net} reaches {targets}')
                break
            kind, name, extra = found[0]
            inversions += extra
            if kind == 'port':
                if output_port[name] != index:
                    failures.append(f'chain {index}: ends on {name}')
                break
            if name in visited:
                failures.append(f'chain {index}: {kind} {name} is reached twice')
                break
            visited.add(name)
            # A lockup latch adds neither a shift cycle nor an inversion
            if kind == 'lockup':
                lockups += 1
                net = cells[name][1].get('Q')
            else:
                length += 1
                inversions += 1
                net = cells[name][1].get('QN')
            if net is None:
                failures.append(f'chain {index}: {kind} {name} has no output net')
                break
        invert = inversions % 2
        print(f'chain {index}: {length} flops, {lockups} lockup latch{"" if lockups == 1 else "es"}, '
              f'{inversions} inversions, output {"inverted" if invert else "true"}')
        plusargs += [f'+length_{index}={length}', f'+invert_{index}={invert}']

    left_out = sorted(scan_flops - visited)
    if left_out:
        failures.append(f'{len(left_out)} scan flops are in no chain, for example {left_out[0]}')
    print(f'{len(visited & scan_flops)} of {len(scan_flops)} scan flops in {CHAINS} chains')

    with open(sys.argv[2], 'w') as handle:
        handle.write('\n'.join(plusargs) + '\n')

    for failure in failures:
        print(f'trace: {failure}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
