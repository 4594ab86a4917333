#!/usr/bin/env python3
# =============================================================================
# power_table.py  Power of a sign-off run by unit and by group
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys

UNITS = [
    ("input", "input and line queue", ["u_input", "u_queue"]),
    ("polyphase", "polyphase filter", ["u_polyphase"]),
    ("fft", "FFT", ["u_fft"]),
    ("echo", "echo buffers", ["u_echo"]),
    ("compressor", "compressor", ["u_compressor"]),
    ("replica", "replica store", ["u_replica"]),
    ("quantizer", "quantizer", ["u_quantizer"]),
    ("output", "packer and output FIFO", ["u_packer", "u_output"]),
    ("registers", "register file and port", ["u_regs", "u_cfg_port"]),
    ("clock", "clock tree", []),
    ("other", "resets, gate enables and physical cells", []),
]
PORT_UNITS = [("adc_", "input"), ("dl_", "output"), ("cfg_", "registers")]
GROUPS = ["clock", "sequential", "combinational", "macro"]
CLOCK_PORTS = ["clk", "cfg_clk"]
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dff|dll|dlh|sdfb|dfrbp|sdfrbp)")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[1-3]|slgcp|lgcp|mux2)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            name = fields[0].replace("\\", "")
            rows[name] = (fields[1], *(float(value) for value in fields[2:]))
    return rows


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        name = name.strip().lstrip("\\")
        connections = {pin: (net or "").strip().lstrip("\\") for pin, net in connection.findall(pins)}
        instances[name] = (cell, connections)
    if not instances:
        raise InputError(f"{path}: no instances read")
    return instances


# -----------------------------------------------------------------------------
# Units and groups
# -----------------------------------------------------------------------------
def named_unit(name):
    for key, _, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
                return key
    return None


def classify(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = name
            else:
                loads[net].append(name)

    # Clock network: buffers, inverters and gates reached from a clock port
    clock = set()
    frontier = list(CLOCK_PORTS)
    while frontier:
        net = frontier.pop()
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if name in clock or not CLOCK_CELL.match(cell) or SEQUENTIAL.match(cell):
                continue
            if cell.startswith("sg13g2_mux2") and pins.get("A0") != net and pins.get("A1") != net:
                continue
            clock.add(name)
            frontier += [other for pin, other in pins.items() if pin in OUTPUT_PINS and other]

    units = {}
    for name, (cell, _) in instances.items():
        if name in clock:
            units[name] = "clock"
        elif PHYSICAL.match(cell):
            units[name] = "other"
        else:
            units[name] = named_unit(name)

    # Unnamed logic and buffers take the unit that most of their loads have,
    # then, for what is left, the unit of their drivers.
    outputs = {name: [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]
               for name, (_, pins) in instances.items()}
    for _ in range(64):
        changed = 0
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter()
            for net in outputs[name]:
                for load in loads.get(net, []):
                    if units.get(load) not in (None, "clock", "other"):
                        votes[units[load]] += 1
                for prefix, port_unit in PORT_UNITS:
                    if net.startswith(prefix):
                        votes[port_unit] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    for _ in range(64):
        changed = 0
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter()
            for pin, net in instances[name][1].items():
                if pin in OUTPUT_PINS or net not in drivers:
                    continue
                if units.get(drivers[net]) not in (None, "clock", "other"):
                    votes[units[drivers[net]]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    for name, unit in units.items():
        if unit is None:
            units[name] = "other"
    return units, clock


_LOADS = {}


def loads_of(instances, net):
    if not _LOADS:
        for name, (_, pins) in instances.items():
            for pin, other in pins.items():
                if other and pin not in OUTPUT_PINS and not pin.startswith(("A_DOUT", "B_DOUT")):
                    _LOADS.setdefault(other, []).append(name)
    return _LOADS.get(net, [])


def group_of(name, cell, clock):
    if name in clock:
        return "clock"
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and group.")
    parser.add_argument("run", help="folder of a sign-off run that holds the power check")
    parser.add_argument("--tolerance", type=float, default=0.005, help="allowed share between sums and figures")
    args = parser.parse_args()

    try:
        report = json.load(open(os.path.join(args.run, "report.json")))
        figures = report.get("figures") or {}
        for key in ["power_mw", "leakage_power_mw"] + [f"{group}_power_mw" for group in GROUPS]:
            if key not in figures:
                raise InputError(f"report.json has no figure {key}")
        rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
        instances = read_netlist(os.path.join(args.run, "layout", "final.v"))
    except (OSError, ValueError, InputError) as error:
        print(f"FAIL power table: {error}")
        return 1

    # Fill and other physical cells are left out of the netlist
    missing = [name for name, row in rows.items() if name not in instances and not PHYSICAL.match(row[0])]
    if missing:
        print(f"FAIL power table: {len(missing)} instances of instances.tsv are not in the netlist, first {missing[0]}")
        return 1
    units, clock = classify(instances)

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in rows.items():
        unit = units.get(name, "other")
        table[unit][group_of(name, cell, clock)] += total * 1e3
        table[unit]["leakage"] += leakage * 1e3
        table[unit]["total"] += total * 1e3
        table[unit]["cells"] += 1

    total = sum(table[key]["total"] for key, _, _ in UNITS)
    problems = []
    if abs(total - figures["power_mw"]) > args.tolerance * figures["power_mw"]:
        problems.append(f"the units add up to {total:.2f} mW, the run's power_mw is {figures['power_mw']:.2f}")
    for group in GROUPS + ["leakage"]:
        summed = sum(table[key][group] for key, _, _ in UNITS)
        figure = figures[f"{group}_power_mw"]
        if abs(summed - figure) > max(args.tolerance * figures["power_mw"], 0.01):
            problems.append(f"{group}: the instances add up to {summed:.3f} mW, the figure is {figure:.3f}")

    print(f"Power of run {os.path.basename(os.path.normpath(args.run))} by unit and group, in mW, "
          f"over {figures.get('workload_ns', 0):.0f} ns of workload")
    print()
    header = f"{'Unit':<42} {'Cells':>7} {'Clock':>7} {'Seq.':>7} {'Comb.':>7} {'Macro':>7} {'Leak.':>7} {'Total':>8}"
    print(header)
    print("-" * len(header))
    for key, label, _ in UNITS:
        row = table[key]
        print(f"{label:<42} {int(row['cells']):>7} {row['clock']:>7.2f} {row['sequential']:>7.2f} "
              f"{row['combinational']:>7.2f} {row['macro']:>7.2f} {row['leakage']:>7.3f} {row['total']:>8.2f}")
    print("-" * len(header))
    sums = {group: sum(table[key][group] for key, _, _ in UNITS) for group in GROUPS + ["leakage"]}
    print(f"{'sum of instances':<42} {len(rows):>7} {sums['clock']:>7.2f} {sums['sequential']:>7.2f} "
          f"{sums['combinational']:>7.2f} {sums['macro']:>7.2f} {sums['leakage']:>7.3f} {total:>8.2f}")
    print(f"{'figures of the run':<42} {'':>7} {figures['clock_power_mw']:>7.2f} "
          f"{figures['sequential_power_mw']:>7.2f} {figures['combinational_power_mw']:>7.2f} "
          f"{figures['macro_power_mw']:>7.2f} {figures['leakage_power_mw']:>7.3f} {figures['power_mw']:>8.2f}")
    # Clock tree: leaf buffers by the unit of the registers they drive, and
    # the cells above the leaves
    clock_split = collections.defaultdict(float)
    clock_cells = collections.Counter()
    for name in clock:
        if name not in rows:
            continue
        cell, pins = instances[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS or not net:
                continue
            for load in loads_of(instances, net):
                if load not in clock:
                    votes[units.get(load, "other")] += 1
        part = votes.most_common(1)[0][0] if votes else "upper"
        clock_split[part] += rows[name][4] * 1e3
        clock_cells[part] += 1
    print()
    print("Clock tree power by the unit whose registers each leaf cell drives, in mW")
    print()
    labels = dict((key, label) for key, label, _ in UNITS)
    labels["upper"] = "cells above the leaves, clock gates included"
    for part, value in sorted(clock_split.items(), key=lambda item: -item[1]):
        print(f"{labels.get(part, part):<48} {clock_cells[part]:>6} {value:>8.2f}")
    print()
    if problems:
        for problem in problems:
            print(f"FAIL power table: {problem}")
        return 1
    print("PASS power table: units and groups agree with the run's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
