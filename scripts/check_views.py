#!/usr/bin/env python3
# ============================================================================
# check_views.py   Wrapper inputs and port slack table of the views
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

LIMITS = Path("signoff/ccu.limits.toml")
CONFIGURATION = Path("signoff/ccu.toml")
FUNCTIONAL_SDC = Path("constraints/ccu_func.sdc")

# Reporting groups by port prefix, with the clock of each interface
GROUPS = [
    ("disparity", "s_disp_", "core_clk"),
    ("primitive", "s_prim_", "core_clk"),
    ("verdict", "m_verdict_", "core_clk"),
    ("axi4-lite", "s_axil_", "reg_clk"),
    ("scan", "scan_", "core_clk"),
]

# The views differ from the flat block by no more than this at the same
# reference, in ps.
TOLERANCE_PS = 5.0

SDC_KEPT = re.compile(r"^\s*(set (core|reg)_period|create_clock|set_clock_uncertainty|set_case_analysis|"
                      r"set_timing_derate)\b")


def lef_ports(path):
    """{name: (direction, msb or None)} of the signal pins, buses joined."""
    text = Path(path).read_text()
    ports = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"^\s*USE (POWER|GROUND)", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M).group(1).lower()
        bus = re.match(r"^(.*)\[(\d+)\]$", name)
        if bus:
            base, index = bus.group(1), int(bus.group(2))
            msb = ports.get(base, (direction, -1))[1]
            ports[base] = (direction, max(msb, index))
        else:
            ports[name] = (direction, None)
    if not ports:
        raise ValueError(f"{path}: no signal pins")
    return ports


def port_budgets():
    """[[timing.port]] entries of the functional mode, limits first."""
    entries = []
    for path in (LIMITS, CONFIGURATION):
        with open(path, "rb") as handle:
            for entry in tomllib.load(handle).get("timing", {}).get("port", []):
                if "func" in entry.get("modes", ["func"]) and "input_ns" in entry:
                    entries.append(entry)
    return entries


def budget_of(port, entries):
    for entry in entries:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            return entry
    return None


def environment():
    with open(LIMITS, "rb") as handle:
        entries = tomllib.load(handle)["timing"]["port"]
    everyone = next(entry for entry in entries if entry["name"] == ["*"])
    return everyone["driver"], everyone["load_ff"]


def case_ports(lines):
    held = set()
    for line in lines:
        match = re.search(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)", line)
        if match:
            held.update(match.group(1).split())
    return held


def prepare(views_dir, work_dir):
    work_dir.mkdir(parents=True, exist_ok=True)
    ports = lef_ports(views_dir / "ccu.lef")

    # Wrapper netlist
    lines = [f"module ccu_soc ({', '.join(ports)});"]
    for name, (direction, msb) in ports.items():
        width = f"[{msb}:0] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines += [f"  ccu u_ccu ({connections});", "endmodule", ""]
    (work_dir / "wrapper.v").write_text("\n".join(lines))

    # Clocks, uncertainty, mode and derates of the functional SDC
    kept = [line for line in FUNCTIONAL_SDC.read_text().splitlines()
            if SDC_KEPT.match(line) and "get_lib_cells" not in line]
    held = case_ports(kept)
    driver, load = environment()
    kept += [f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]",
             f"set_load {load} [all_outputs]", ""]
    (work_dir / "clocks.sdc").write_text("\n".join(kept))

    # Budgets by group, in ps
    entries = port_budgets()
    groups = []
    for group, prefix, clock in GROUPS:
        members = {"input": [], "output": []}
        budgets = set()
        for name, (direction, msb) in ports.items():
            if not name.startswith(prefix) or name in held:
                continue
            pattern = f"{name}[*]" if msb is not None else name
            members[direction].append(pattern)
            entry = budget_of(name + ("[0]" if msb is not None else ""), entries)
            if entry is None:
                raise ValueError(f"{name}: no port budget in the functional mode")
            budgets.add((tuple(entry["input_ns"]), tuple(entry["output_ns"])))
        if len(budgets) != 1:
            raise ValueError(f"{group}: {len(budgets)} different budgets")
        (input_min, input_max), (output_min, output_max) = budgets.pop()
        groups.append(f"  {{{group}}} {{clock {clock} "
                      f"input {{{' '.join(members['input'])}}} output {{{' '.join(members['output'])}}} "
                      f"input_delay {{{input_min * 1000:g} {input_max * 1000:g}}} "
                      f"output_delay {{{output_min * 1000:g} {output_max * 1000:g}}}}}")
    (work_dir / "budgets.tcl").write_text("set port_groups {\n" + "\n".join(groups) + "\n}\n")
    print(f"check_views: wrapper of {len(ports)} ports, {len(groups)} groups in {work_dir}")


def read_slacks(path):
    """{(variant, group, direction, check): slack or None}"""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        variant, group, direction, check, slack = line.split("\t")
        slacks[(variant, group, direction, check)] = None if slack == "none" else float(slack)
    return slacks


def text(value):
    return "none" if value is None else f"{value:.1f}"


def compare(views_dir, work_dir):
    failures = []
    for corner in ("ss", "ff"):
        flat = read_slacks(work_dir / f"flat_{corner}.tsv")
        views = read_slacks(work_dir / f"views_{corner}.tsv")
        print(f"\n{corner.upper()}: budgets counted from the clock arrival in ps (early, late)")
        for clock in ("core_clk", "reg_clk"):
            print(f"  {clock:<8}  views {text(views[('reference', clock, 'arrival', 'early')])}"
                  f"  flat {text(flat[('reference', clock, 'arrival', 'early')])}"
                  f" {text(flat[('reference', clock, 'arrival', 'late')])}")
        print(f"{corner.upper()}: slack in ps, views against the flat block")
        print(f"  {'group':<10} {'port':<7} {'check':<6} {'views':>8} {'flat':>8} {'diff':>7}"
              f"   {'views@port':>10} {'flat@port':>10} {'diff':>7}")
        for key in sorted(k for k in flat if k[0] == "spec"):
            _, group, direction, check = key
            port_key = ("port", group, direction, check)
            view, real = views.get(key), flat[key]
            view_port, real_port = views.get(port_key), flat.get(port_key)
            difference = None if view is None or real is None else view - real
            port_difference = None if view_port is None or real_port is None else view_port - real_port
            print(f"  {group:<10} {direction:<7} {check:<6} {text(view):>8} {text(real):>8} {text(difference):>7}"
                  f"   {text(view_port):>10} {text(real_port):>10} {text(port_difference):>7}")
            where = f"{corner} {group} {direction} {check}"
            if (real is None) != (view is None) or (real_port is None) != (view_port is None):
                failures.append(f"{where}: timed in one of the two only")
            elif port_difference is not None and abs(port_difference) > TOLERANCE_PS:
                failures.append(f"{where}: {port_difference:+.1f} ps from the flat block at the port")
            if view is not None and view < 0:
                failures.append(f"{where}: {view:.1f} ps in the wrapper")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_views: {'PASS' if not failures else 'FAIL'} for {views_dir}, "
          f"tolerance {TOLERANCE_PS:g} ps at the port")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Time the block's views in a wrapper against the flat block.")
    parser.add_argument("step", choices=("prepare", "compare"))
    parser.add_argument("views_dir", type=Path, help="folder with ccu.lef and ccu_{ss,ff}.lib")
    parser.add_argument("work_dir", type=Path, help="folder for the wrapper and the slack tables")
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            prepare(arguments.views_dir, arguments.work_dir)
            return 0
        return compare(arguments.views_dir, arguments.work_dir)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_views: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
