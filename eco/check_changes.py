#!/usr/bin/env python3
# ============================================================================
# check_changes.py   ECO 2 change list against the register map
# ============================================================================
"""Usage: eco/check_changes.py NETLIST CHANGES LIBERTY...

Evaluates the change list on the routed netlist that it edits, over every
read and write address word, transfer and held error value, from the
Liberty functions of the cells: each error flop's next state must be the
unmapped decode at its transfer and its held value otherwise, and read data
bit 0 must take the ID word at a read. Each existing source net is listed
with the words for which it is 1.
"""

import glob
import gzip
import re
import sys

MAPPED = {0x00, 0x01} | set(range(0x04, 0x11))
GATES = {
    "inv":   lambda p: ~p["A"],
    "nand2": lambda p: ~(p["A"] & p["B"]),
    "nor2":  lambda p: ~(p["A"] | p["B"]),
    "and2":  lambda p: p["A"] & p["B"],
    "or2":   lambda p: p["A"] | p["B"],
    "aoi22": lambda p: ~(p["A1"] & p["A2"] | p["B1"] & p["B2"]),
}


def liberty_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
            for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                end = text.find("\n  cell (", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                    function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                    if function:
                        functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        sys.exit("check_changes: no Liberty function read")
    return functions


def read_netlist(path):
    cells = {}
    drivers = {}
    text = open(path).read()
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        connections = {pin: net.strip().lstrip("\\") for pin, net in
                       re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)}
        cells[name.lstrip("\\")] = (master, connections)
    return cells, drivers


def describe(bits, size):
    """The words for which a net is 1, or that it follows the transfer too"""
    by_word = {}
    for pattern in range(size):
        by_word.setdefault(pattern & 63, set()).add(bits >> pattern & 1)
    if any(len(values) > 1 for values in by_word.values()):
        return "follows the transfer, not the address alone"
    words = sorted(word for word, values in by_word.items() if 1 in values)
    if len(words) > 16:
        return f"1 for {len(words)} words, 0 for {[hex(word) for word in sorted(set(by_word) - set(words))][:16]}"
    return f"1 for words {[hex(word) for word in words]}"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, changes, liberty = sys.argv[1], sys.argv[2], sys.argv[3:]
    functions = liberty_functions(liberty)
    cells, _ = read_netlist(netlist)
    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        outputs = functions.get(master, {})
        for pin, net in connections.items():
            if pin in outputs or pin in ("QN", "Q", "L", "H"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def port_buffer(port):
        for name, _ in loads.get(port, []):
            return cells[name][1]["Y"]
        sys.exit(f"check_changes: port {port} has no buffer in {netlist}")

    def ready_flop(register):
        for name, (master, connections) in cells.items():
            if name.startswith(f"u_regs.{register}$") and "QN" in connections:
                return connections["QN"]
        sys.exit(f"check_changes: no flop u_regs.{register} in {netlist}")

    rows = []
    for line in open(changes):
        words = line.split()
        if words and not words[0].startswith("#"):
            rows.append((words[0], words[1], dict(w.split("=", 1) for w in words[2:-1]), words[-1]))
    if not rows:
        sys.exit(f"check_changes: no gate in {changes}")

    # Read data bit 0's flop keeps its own next state, which the change list
    # ORs with the ID term, so that net stands as a free term here.
    data_flop = [name for name in cells if name.startswith("u_regs.read_data[0]$")]
    if len(data_flop) != 1:
        sys.exit(f"check_changes: no single read data bit 0 flop in {netlist}")
    data_net = cells[data_flop[0]][1]["D"]

    failed = 0
    for side, address, valids, ready in (("r", "araddr", ["arvalid"], "read_ready"),
                                         ("w", "awaddr", ["awvalid", "wvalid"], "write_ready")):
        # Sources: six address bits, the valids, the ready flop's output and
        # the held error value, each a bit of the pattern index
        sources = [port_buffer(f"s_axil_{address}[{bit}]") for bit in range(2, 8)]
        sources += [port_buffer(f"s_axil_{valid}") for valid in valids] + [ready_flop(ready)]
        count = len(sources) + 2
        size = 1 << count
        mask = (1 << size) - 1
        value = {}
        for index, net in enumerate(sources + ["held error", "old data"]):
            value[net] = sum(1 << pattern for pattern in range(size) if pattern >> index & 1)
        valid_bits = [len(sources) - 1 - len(valids) + k for k in range(len(valids))]
        ready_bit = len(sources) - 1

        def fire(pattern):
            return all(pattern >> bit & 1 for bit in valid_bits) and not pattern >> ready_bit & 1

        def evaluate(net, depth=0):
            if net in value:
                return value[net]
            if depth > 12 or net not in drivers:
                sys.exit(f"check_changes: {net} does not follow from the address, valid and ready terms")
            name, pin = drivers[net]
            master, connections = cells[name]
            function = functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"check_changes: {net} is driven by {master}, whose function is unknown")
            terms = {}
            for other, other_net in connections.items():
                if other != pin and re.search(rf"\b{other}\b", function):
                    terms[other] = evaluate(other_net, depth + 1)
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            value[net] = eval(expression, {}, terms) & mask
            return value[net]

        shown = set()
        outputs = {}
        for gate, kind, inputs, target in rows:
            if gate[0] != side:
                continue
            if kind == "flop":
                outputs[gate] = ~value["held error"] & mask
        for gate, kind, inputs, target in rows:
            if gate[0] != side or kind == "flop" or target.startswith("port:"):
                continue
            pins = {}
            for pin, source in inputs.items():
                if source.startswith("@"):
                    pins[pin] = outputs[source[1:]]
                elif source.lstrip("\\") == data_net:
                    pins[pin] = value["old data"]
                else:
                    name = source.lstrip("\\")
                    pins[pin] = evaluate(name)
                    if name not in shown:
                        shown.add(name)
                        print(f"check_changes: {name}: {describe(pins[pin], size)}")
            outputs[gate] = GATES[kind](pins) & mask

        flop = next(gate for gate, kind, _, _ in rows if gate[0] == side and kind == "flop")
        next_gate = next(row[2]["D"][1:] for row in rows if row[0] == flop)
        wrong = []
        for pattern in range(size):
            word = pattern & 63
            held = pattern >> (count - 2) & 1
            expected = (word not in MAPPED) if fire(pattern) else held
            if (outputs[next_gate] >> pattern & 1) != expected:
                wrong.append(hex(word))
        print(f"check_changes: {flop} next state {'equals' if not wrong else 'differs from'} the register map "
              f"over {size} patterns{'' if not wrong else ', at words ' + str(sorted(set(wrong))[:8])}")
        failed += bool(wrong)

        if side == "r":
            data_gate = next((row[0] for row in rows if row[3].startswith("pin:u_regs.read_data[0]")), None)
            if data_gate is None:
                sys.exit("check_changes: no gate drives read data bit 0")
            wrong = []
            for pattern in range(size):
                old = pattern >> (count - 1) & 1
                expected = old | (fire(pattern) and pattern & 63 == 0)
                if (outputs[data_gate] >> pattern & 1) != expected:
                    wrong.append(hex(pattern & 63))
            print(f"check_changes: read data bit 0 {'takes' if not wrong else 'does not take'} the ID word "
                  f"at a read{'' if not wrong else ', at words ' + str(sorted(set(wrong))[:8])}")
            failed += bool(wrong)

    print("check_changes: " + ("passed" if not failed else f"{failed} checks failed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
