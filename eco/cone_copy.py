#!/usr/bin/env python3
# ============================================================================
# cone_copy.py   Functional patch from two synthesized netlists
# ============================================================================
"""Usage: eco/cone_copy.py --new SYNTH.v --routed FINAL.v --lef FILE...
                          --liberty FILE... --tcl OUT.tcl --report OUT.txt

Finds the register, clock-gate and macro inputs and the outputs whose logic
differs between the routed netlist and the new synthesized netlist, by random
values on the registers and ports that both hold, and writes the database
edit that brings the new logic in: the new cells and nets, the changed
endpoints moved onto them, and the old cells left without a load. Values are
compared, not proved: the sign-off's equivalence check of the edited netlist
against the new synthesis is the proof.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

PREFIX = "eco1_"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"cone_copy: no direction for {master}/{pin} in the LEF")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        sys.exit(f"cone_copy: {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            head = statement.split(" ", 1)[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(head, statement)
                continue
            match = re.match(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
            if not match:
                sys.exit(f"cone_copy: unparsed statement in {path}: {statement[:120]}")
            master, name, connections = match.groups()
            self.cells[unescape(name)] = (master, self.connections(connections, name, path))

    @staticmethod
    def connections(text, name, path):
        pins = {}
        position = 0
        while True:
            match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(text, position)
            if not match:
                break
            pin = match.group(1)
            close = text.index(")", match.end())
            value = text[match.end():close].strip()
            position = close + 1
            if value.startswith("{"):
                bits = [unescape(b) for b in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
                continue
            net = unescape(value)
            if net.startswith("1'b") or "'" in net:
                sys.exit(f"cone_copy: constant on {name}/{pin} in {path}")
            pins[pin] = net or None
        if text[position:].strip():
            sys.exit(f"cone_copy: unparsed connection of {name} in {path}: {text[position:][:80]}")
        return pins

    def declare(self, kind, statement):
        if kind not in ("input", "output"):
            return
        match = re.match(r"^\w+ (\[(\d+):(\d+)\] )?(.*)$", statement)
        high, low, names = match.group(2), match.group(3), match.group(4)
        for name in names.split(","):
            name = unescape(name)
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
            (self.inputs if kind == "input" else self.outputs).update(bits)


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# ----------------------------------------------------------------------------
# Structure of each net
# ----------------------------------------------------------------------------

VECTORS = 64 * 1024
WEAK = 16

# Each word of 64 vectors draws its bits with one of these shares of ones, the
# same for every register and port, so that rare values (a byte of zeros, a
# bus of ones) come up as well as even ones.
BIASES = [("even", 1), ("ones", 2), ("zeros", 2), ("ones", 4), ("zeros", 4), ("ones", 7), ("zeros", 7)]


def read_functions(paths):
    """Output functions of the combinational cells, from their Liberty"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        output = False
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin, output = match.group(1), None, False
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin, output = match.group(1), False
                    continue
                if re.match(r"\s*direction\s*:\s*output", line):
                    output = True
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin and output:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    expression = re.sub(r"\b([01])\b", lambda m: "ALL" if m.group(1) == "1" else "NONE", expression)
    code = compile(expression, "<liberty>", "eval")
    return names, code


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = VECTORS // 64
    draws = generator.integers(0, 2**64, (7, words), dtype=np.uint64)
    value = np.empty(words, dtype=np.uint64)
    for index, (kind, count) in enumerate(BIASES):
        picked = slice(index, words, len(BIASES))
        if kind == "even":
            value[picked] = draws[0, picked]
        elif kind == "ones":
            value[picked] = np.bitwise_or.reduce(draws[:count, picked], axis=0)
        else:
            value[picked] = np.bitwise_and.reduce(draws[:count, picked], axis=0)
    return value


def simulate(netlist, functions, held):
    """Random values on every net, from the same values at the registers and
    ports of any netlist"""
    values = {}
    all_ones = np.full(VECTORS // 64, np.uint64(2**64 - 1))
    zeros = np.zeros(VECTORS // 64, dtype=np.uint64)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in netlist.inputs:
                values[current] = zeros if current in held else leaf_value("port " + current)
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = zeros
                stack.pop()
                continue
            cell, out_pin = driver
            master, pins = netlist.cells[cell]
            if SEQUENTIAL.match(master):
                values[current] = leaf_value(f"register {cell}/{out_pin}")
                stack.pop()
                continue
            function = functions.get(master, {}).get(out_pin)
            if function is None:
                sys.exit(f"cone_copy: no Liberty function for {master}/{out_pin}")
            names, code = function
            missing = [pins[n] for n in names if pins.get(n) is not None and pins[n] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {n: (values[pins[n]] if pins.get(n) is not None else zeros) for n in names}
            scope.update(ALL=all_ones, NONE=zeros)
            values[current] = np.asarray(eval(code, {}, scope), dtype=np.uint64)
            stack.pop()
        return values[net]

    return value


def signature(values):
    return values.tobytes()


def weak(values):
    ones = int(sum(bin(int(word)).count("1") for word in values))
    return ones < WEAK or ones > VECTORS - WEAK


def endpoints(netlist):
    """Register, clock-gate and macro inputs, and output ports"""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in pins.items():
            if (name, pin) in netlist.loads.get(net, []):
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("PORT", port)] = port
    return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def trace_chains(netlist):
    """Cells of each scan chain, from scan_in[i] to scan_out[i]"""
    chains = []
    index = 0
    while f"scan_in[{index}]" in netlist.inputs:
        chain = []
        net = f"scan_in[{index}]"
        while net is not None:
            found = []
            pending = [net]
            while pending:
                current = pending.pop()
                for cell, pin in netlist.loads.get(current, []):
                    master = netlist.cells[cell][0]
                    if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                        found.append((cell, pin))
                    elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                        pending.append(netlist.cells[cell][1].get("Y"))
            if len(found) != 1:
                break
            cell, pin = found[0]
            chain.append(cell)
            net = netlist.cells[cell][1].get("QN" if pin == "SI" else "Q")
        chains.append(chain)
        index += 1
    if not chains:
        sys.exit("cone_copy: no scan chains in the routed netlist")
    return chains


def clock_root(netlist, net):
    """The clock port behind buffers, inverters and clock gates"""
    for _ in range(64):
        if net in netlist.inputs:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell = driver[0]
        master, pins = netlist.cells[cell]
        net = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
    return None


def port_buffer_net(netlist, port):
    """The output of the input port's buffer, so that no new gate meets the
    port itself"""
    loads = netlist.loads.get(port, [])
    if len(loads) == 1:
        cell, pin = loads[0]
        master, pins = netlist.cells[cell]
        if master.startswith("BUF") and pin == "A" and pins.get("Y"):
            return pins["Y"]
    return port


def scan_master(master):
    match = re.match(r"^DFFH(QN)?x(\d)_ASAP7_75t_(\w+)$", master)
    if not match or match.group(1) != "QN":
        sys.exit(f"cone_copy: a new register of {master} has no scan twin")
    return f"SDFHx{match.group(2)}_ASAP7_75t_{match.group(3)}"


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"])
    parser.add_argument("--reg-chain", type=int, default=7)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    # The scan enable is held low, as in the functional mode
    held = {"scan_en"}
    new_value = simulate(new, functions, held)
    routed_value = simulate(routed, functions, held)

    # Changed endpoints: different values at the same pin of the same cell
    routed_ends = endpoints(routed)
    new_ends = endpoints(new)
    changed = []
    weak_ends = []
    added_registers = []
    for end, net in sorted(new_ends.items()):
        cell = end[0]
        if cell == "PORT" and any(fnmatch.fnmatchcase(end[1], p) for p in args.inserted_ports):
            continue
        if cell != "PORT" and cell not in routed.cells:
            if cell not in added_registers:
                added_registers.append(cell)
            changed.append(end)
            continue
        if end not in routed_ends:
            sys.exit(f"cone_copy: {end} is not connected in the routed netlist")
        before = routed_value(routed_ends[end])
        after = new_value(net)
        if signature(before) != signature(after):
            changed.append(end)
        elif weak(after):
            weak_ends.append(end)

    # Nets of the routed netlist by value, for the edge of each copied cone
    # Nets behind buffers come last, so that no hold delay is taken along.
    def behind_buffer(net):
        driver = routed.drivers.get(net)
        return driver is not None and routed.cells[driver[0]][0].startswith(("BUF", "HB"))

    routed_by_value = {}
    ordered = sorted(routed.inputs) + sorted(routed.drivers)
    for net in [n for n in ordered if not behind_buffer(n)] + [n for n in ordered if behind_buffer(n)]:
        values = routed_value(net)
        if not weak(values):
            routed_by_value.setdefault(signature(values), net)

    # Cone of each changed endpoint, down to nets that the routed netlist holds
    reused = {}
    copied = []
    copied_set = set()
    pending = [new_ends[end] for end in changed if new_ends[end] is not None]
    pending += [n for cell in added_registers for p, n in new.cells[cell][1].items()
                if n is not None and (cell, p) in new.loads.get(n, []) and p not in ("CLK",)]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        driver = new.drivers.get(net)
        if net in new.inputs:
            reused[net] = port_buffer_net(routed, net)
            continue
        if driver is None:
            sys.exit(f"cone_copy: {net} of the new netlist is undriven")
        cell, pin = driver
        master, pins = new.cells[cell]
        if cell in added_registers:
            continue
        if SEQUENTIAL.match(master):
            target = routed.cells.get(cell, (None, {}))[1].get(pin)
            if target is None:
                sys.exit(f"cone_copy: register {cell} is not in the routed netlist")
            reused[net] = target
            continue
        values = new_value(net)
        target = None if weak(values) else routed_by_value.get(signature(values))
        if target is not None:
            reused[net] = target
            continue
        if cell not in copied_set:
            copied_set.add(cell)
            copied.append(cell)
        for p, n in pins.items():
            if n is not None and (cell, p) in new.loads.get(n, []):
                pending.append(n)

    def placed_net(net):
        if net in reused:
            return reused[net]
        return PREFIX + net

    # Old cells that lose every load once the endpoints move
    moved_loads = set()
    for end in changed:
        cell, pin = end
        if cell == "PORT" or cell in added_registers:
            continue
        moved_loads.add((cell, pin))
    removed = []
    removed_set = set()
    lost = defaultdict(set)
    for cell, pin in sorted(moved_loads):
        net = routed.cells[cell][1].get(pin)
        if net is not None and placed_net(new.cells[cell][1].get(pin)) != net:
            lost[net].add((cell, pin))
    queue = sorted(lost)
    kept_nets = set(reused.values())
    while queue:
        net = queue.pop()
        if net in routed.outputs or net in kept_nets:
            continue
        if any(load not in lost[net] for load in routed.loads.get(net, [])):
            continue
        driver = routed.drivers.get(net)
        if driver is None:
            continue
        cell, _ = driver
        master, pins = routed.cells[cell]
        if SEQUENTIAL.match(master) or cell in removed_set:
            continue
        outputs = [n for p, n in pins.items() if n is not None and routed.drivers.get(n) == (cell, p)]
        if any(routed.loads.get(n) and any(l not in lost[n] for l in routed.loads[n]) or n in routed.outputs
               for n in outputs):
            continue
        removed.append(cell)
        removed_set.add(cell)
        for p, n in pins.items():
            if n is not None and (cell, p) in routed.loads.get(n, []):
                lost[n].add((cell, p))
                queue.append(n)

    # Clock candidates: old scan flops on the same clock net as each new one
    clock_peers = {}
    for cell in added_registers:
        clock_net = new.cells[cell][1].get("CLK")
        peers = [c for c, p in new.loads.get(clock_net, []) if c != cell and c in routed.cells
                 and p == "CLK" and routed.cells[c][0].startswith("SDF")]
        if not peers:
            sys.exit(f"cone_copy: no scan flop shares the clock of {cell}")
        clock_peers[cell] = peers

    # Scan candidates: flops of the same clock on the chains that may grow
    chains = trace_chains(routed)
    scan_peers = {}
    for cell in added_registers:
        root = clock_root(routed, routed.cells[clock_peers[cell][0]][1]["CLK"])
        allowed = [args.reg_chain] if root == "reg_clk" else \
                  [i for i in range(len(chains)) if i != args.reg_chain]
        peers = [f for i in allowed for f in chains[i]
                 if routed.cells[f][0].startswith("SDF")
                 and clock_root(routed, routed.cells[f][1]["CLK"]) == root]
        if not peers:
            sys.exit(f"cone_copy: no chain flop of {root} for {cell}")
        scan_peers[cell] = peers

    # ------------------------------------------------------------------------
    # Database edit
    # ------------------------------------------------------------------------

    new_nets = set()
    for cell in copied:
        for p, n in new.cells[cell][1].items():
            if n is not None and n not in reused:
                new_nets.add(n)
    for cell in added_registers:
        for p, n in new.cells[cell][1].items():
            if n is not None and p != "CLK" and n not in reused:
                new_nets.add(n)

    lines = [f"# generated by eco/cone_copy.py from {args.new} and {args.routed}"]
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_db [ord::get_db]")
    lines.append("proc eco_net {name} {")
    lines.append("  set net [$::eco_block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} { error \"eco: no net $name\" }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc eco_inst {name master} {")
    lines.append("  set found [$::eco_db findMaster $master]")
    lines.append("  if {$found eq \"NULL\"} { error \"eco: no master $master\" }")
    lines.append("  return [odb::dbInst_create $::eco_block $found $name]")
    lines.append("}")
    lines.append("proc eco_connect {inst pin net} {")
    lines.append("  set iterm [$inst findITerm $pin]")
    lines.append("  if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on [$inst getName]\" }")
    lines.append("  set old [$iterm getNet]")
    lines.append("  if {$old ne \"NULL\"} { lappend ::eco_touched [$old getName] }")
    lines.append("  $iterm disconnect")
    lines.append("  $iterm connect [eco_net $net]")
    lines.append("  lappend ::eco_touched $net")
    lines.append("}")
    lines.append("set eco_added {}")
    lines.append("set eco_registers {}")
    lines.append("set eco_removed {}")
    lines.append("set eco_touched {}")
    lines.append("set eco_clock_peers [dict create]")
    lines.append("set eco_scan_peers [dict create]")

    lines.append("")
    lines.append("# nets")
    for net in sorted(new_nets):
        lines.append(f"odb::dbNet_create $eco_block {tcl_name(PREFIX + net)}")

    lines.append("")
    lines.append("# copied cells")
    for cell in copied:
        master, pins = new.cells[cell]
        lines.append(f"set inst [eco_inst {tcl_name(PREFIX + cell)} {master}]")
        lines.append("lappend eco_added $inst")
        for p, n in sorted(pins.items()):
            if n is not None:
                lines.append(f"eco_connect $inst {p} {tcl_name(placed_net(n))}")

    lines.append("")
    lines.append("# new registers, as scan flops; clock, scan input and enable follow placement")
    for cell in added_registers:
        master, pins = new.cells[cell]
        lines.append(f"set inst [eco_inst {tcl_name(cell)} {scan_master(master)}]")
        lines.append("lappend eco_added $inst")
        lines.append("lappend eco_registers $inst")
        for p, n in sorted(pins.items()):
            if n is not None and p != "CLK":
                lines.append(f"eco_connect $inst {p} {tcl_name(placed_net(n))}")
        peers = " ".join(tcl_name(p) for p in clock_peers[cell])
        lines.append(f"dict set eco_clock_peers {tcl_name(cell)} [list {peers}]")
        peers = " ".join(tcl_name(p) for p in scan_peers[cell])
        lines.append(f"dict set eco_scan_peers {tcl_name(cell)} [list {peers}]")
        lines.append(f"eco_connect $inst CLK {tcl_name(routed.cells[clock_peers[cell][0]][1]['CLK'])}")

    lines.append("")
    lines.append("# changed endpoints")
    port_ends = []
    for cell, pin in changed:
        if cell in added_registers:
            continue
        if cell == "PORT":
            port_ends.append(pin)
            continue
        target = placed_net(new.cells[cell][1][pin])
        if routed.cells[cell][1].get(pin) == target:
            continue
        lines.append(f"eco_connect [$eco_block findInst {tcl_name(cell)}] {pin} {tcl_name(target)}")
    if port_ends:
        print(f"cone_copy: output ports changed, such as {port_ends[:3]}; not handled")

    lines.append("")
    lines.append("# cells left without a load")
    for cell in removed:
        lines.append(f"set inst [$eco_block findInst {tcl_name(cell)}]")
        lines.append("lappend eco_removed [$inst getName]")
        lines.append("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} { lappend eco_touched [[$iterm getNet] getName] } }")
        lines.append("odb::dbInst_destroy $inst")
    lines.append("")
    lines.append("# nets left without a pin")
    nets_left = set()
    for cell in removed:
        for p, n in routed.cells[cell][1].items():
            if n is not None:
                nets_left.add(n)
    lines.append("foreach name [list " + " ".join(tcl_name(n) for n in sorted(nets_left)) + "] {")
    lines.append("  set net [$eco_block findNet $name]")
    lines.append("  if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
    lines.append("    odb::dbNet_destroy $net")
    lines.append("  }")
    lines.append("}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    register_ends = sorted({c for c, p in changed if c != "PORT"})
    report = [
        f"changed endpoints: {len(changed)} on {len(register_ends)} cells",
        f"new registers: {len(added_registers)} ({', '.join(added_registers)})",
        f"copied cells: {len(copied)}",
        f"reused nets at the cone's edge: {len(set(reused.values()))}",
        f"removed cells: {len(removed)}",
        f"unchanged endpoints with few toggles in {VECTORS} vectors: {len(weak_ends)}",
        "",
        "changed endpoints:",
    ]
    report += [f"  {c}/{p}" for c, p in changed]
    report += ["", "removed cells:"] + [f"  {c} {routed.cells[c][0]}" for c in removed]
    report += ["", "copied cells by master:"]
    by_master = defaultdict(int)
    for cell in copied:
        by_master[new.cells[cell][0]] += 1
    report += [f"  {m} {n}" for m, n in sorted(by_master.items(), key=lambda x: -x[1])]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
