#!/usr/bin/env python3
# =============================================================================
# port_figures.py  Port register arrivals and input hold of a run
# =============================================================================

import argparse
import collections
import hashlib
import json
import os
import sys

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODES = ("func", "shift")
CLOCKS = ("clk", "cfg_clk")

# A session must agree with sign-off's own table within this, in ns
TOLERANCE = 0.001

# Record kinds of sign-off's timing table, with their field counts (None: any).
# A port record ends with one field for each load of the port, so it has at
# least seven.
FIELDS = {
    "sdc": None, "call": 5, "cell": None, "cell_arc": 6, "clock": 5, "diode": 2,
    "loaded": 2, "nearest": 2, "reference": 4, "worst": 3, "port": 7,
    "register": 8, "sink": 4, "slack": 7, "width": 3, "macro_pin": 2, "end": 1,
}
AT_LEAST = {"port"}

SESSION_FIELDS = {"reference": 5, "input": 7, "crossing": 7, "end": 1}

# Input groups of the hold table, by port name without the bit index
HOLD_GROUPS = (
    ("formatter", ("adc_valid", "adc_sol", "adc_i", "adc_q"), "hold"),
    ("downlink", ("dl_ready",), "hold"),
    ("scan", ("scan_in",), "hold"),
    ("core reset", ("rst_n",), "removal"),
    ("register port", ("cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"), "hold"),
    ("register port reset", ("cfg_rst_n",), "removal"),
)


class FigureError(Exception):
    pass


def base_name(port):
    return port.split("[", 1)[0]


def instance_of(pin):
    if "/" not in pin:
        raise FigureError(f"pin without an instance: {pin}")
    return pin.rsplit("/", 1)[0]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{where}: not a number: {text!r}") from None


def records(path, fields, at_least=()):
    """Tab-separated records of a file that must end with an end record."""
    if not os.path.isfile(path):
        raise FigureError(f"missing file: {path}")
    ended = False
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            where = f"{path}:{line_number}"
            if ended:
                raise FigureError(f"{where}: text after the end record")
            if not line.endswith("\n"):
                raise FigureError(f"{where}: last line cut short")
            words = line.rstrip("\n").split("\t")
            if words[0] not in fields:
                raise FigureError(f"{where}: unknown record {words[0]!r}")
            expected = fields[words[0]]
            if words[0] in at_least and len(words) >= expected:
                pass
            elif expected is not None and len(words) != expected:
                raise FigureError(f"{where}: {words[0]} has {len(words)} fields, not {expected}")
            if words[0] == "end":
                ended = True
            else:
                yield where, words
    if not ended:
        raise FigureError(f"{path}: no end record, the file is incomplete")


# -----------------------------------------------------------------------------
# Sign-off run of one grade
# -----------------------------------------------------------------------------
# The sessions read the grade's constraints as they are now, so the run must
# be of that grade and must have read the same constraints files.
def check_run(run, grade, root):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise FigureError(f"missing file: {path}")
    with open(path) as source:
        report = json.load(source)
    if report.get("name") != f"chn-{grade}":
        raise FigureError(f"{path}: the run is of configuration {report.get('name')!r}, not chn-{grade}")
    read = {key: value for key, value in report.get("inputs", {}).items() if key.startswith("constraints/")}
    if not read:
        raise FigureError(f"{path}: the run lists no constraints file among its inputs")
    for key, value in sorted(read.items()):
        with open(os.path.join(root, key), "rb") as source:
            if hashlib.sha256(source.read()).hexdigest() != value:
                raise FigureError(f"{path}: the run read another {key} than this checkout's")


# -----------------------------------------------------------------------------
# Sign-off timing table of one mode and corner
# -----------------------------------------------------------------------------
def read_table(path):
    table = {"ports": {}, "sinks": {}, "references": {}, "slacks": [], "budget_clocks": {},
             "hold_uncertainty": {}}
    for where, fields in records(path, FIELDS, AT_LEAST):
        kind = fields[0]
        if kind == "port":
            if fields[2] not in ("input", "output", "inout"):
                raise FigureError(f"{where}: port direction not understood")
            table["ports"][fields[1]] = fields[2]
        elif kind == "sink":
            table["sinks"][fields[2]] = (fields[1], number(fields[3], where))
        elif kind == "reference":
            table["references"][fields[1]] = (fields[2], number(fields[3], where))
        elif kind == "slack":
            side, check, _, value, end, start = fields[1:]
            table["slacks"].append((side, check, number(value, where), end, start))
        elif kind == "sdc":
            read_constraint(table, fields, where)

    for name in ("ports", "sinks", "references", "slacks", "budget_clocks", "hold_uncertainty"):
        if not table[name]:
            raise FigureError(f"{path}: no {name.replace('_', ' ')} found")
    return table


def read_constraint(table, fields, where):
    command = fields[1]
    if command == "set_clock_uncertainty" and "-hold" in fields:
        if len(fields) != 5:
            raise FigureError(f"{where}: hold uncertainty not understood")
        table["hold_uncertainty"][fields[4]] = number(fields[3], where)
    elif command in ("set_input_delay", "set_output_delay"):
        if "-clock" not in fields or not fields[-1].startswith("ports:"):
            raise FigureError(f"{where}: port budget not understood")
        clock = fields[fields.index("-clock") + 1]
        if not clock.startswith("clocks:"):
            raise FigureError(f"{where}: budget clock not understood")
        table["budget_clocks"][fields[-1][len("ports:"):]] = clock[len("clocks:"):]


# -----------------------------------------------------------------------------
# Timing session of one mode and corner
# -----------------------------------------------------------------------------
def read_session(path):
    session = {"references": {}, "inputs": collections.defaultdict(list), "crossings": []}
    for where, fields in records(path, SESSION_FIELDS):
        kind = fields[0]
        if kind == "reference":
            session["references"][fields[1]] = (fields[2], number(fields[3], where), number(fields[4], where))
        elif kind == "input":
            _, port, clock, role, slack, arrival, end = fields
            session["inputs"][port].append((clock, role, number(slack, where), number(arrival, where), end))
        elif kind == "crossing":
            _, launch, capture, role, slack, start, end = fields
            session["crossings"].append((launch, capture, role, number(slack, where), start, end))
    if not session["references"] or not session["inputs"]:
        raise FigureError(f"{path}: no reference or input records")
    return session


def agree(session, table, label):
    """The session's budgets and slacks are sign-off's, where both give them."""
    for clock, (pin, arrival) in table["references"].items():
        if clock not in session["references"]:
            raise FigureError(f"{label}: the session has no reference of {clock}")
        _, early, late = session["references"][clock]
        if abs((early + late) / 2 - arrival) > TOLERANCE:
            raise FigureError(f"{label}: {clock} reference at {(early + late) / 2:.6f} ns against "
                              f"sign-off's {arrival:.6f} ns at {pin}")
    signoff = {(start, end): slack for side, _, slack, end, start in table["slacks"] if side == "min"}
    compared = 0
    for port, rows in session["inputs"].items():
        for _, _, slack, _, end in rows:
            if (port, end) in signoff:
                compared += 1
                if abs(slack - signoff[(port, end)]) > TOLERANCE:
                    raise FigureError(f"{label}: {port} to {end} slack {slack:.6f} ns against "
                                      f"sign-off's {signoff[(port, end)]:.6f} ns")
    if not compared:
        raise FigureError(f"{label}: no input slack of the session could be compared with sign-off's")
    return compared


# -----------------------------------------------------------------------------
# Arrival at the port registers
# -----------------------------------------------------------------------------
def port_registers(table):
    """Clock pins of the registers on a listed path to or from a port, on the port's budget clock."""
    found = collections.defaultdict(set)
    for _, _, _, end, start in table["slacks"]:
        for port, pin in ((start, end), (end, start)):
            if port not in table["ports"] or pin in table["ports"]:
                continue
            clock_pin = instance_of(pin) + "/CLK"
            if clock_pin not in table["sinks"]:
                continue
            if port not in table["budget_clocks"]:
                raise FigureError(f"port {port} is timed but has no budget clock")
            clock = table["sinks"][clock_pin][0]
            if clock == table["budget_clocks"][port]:
                found[clock].add(clock_pin)
    return found


def arrival_rows(tables):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            table = tables[corner]
            pins = port_registers(table).get(clock)
            if not pins:
                raise FigureError(f"{corner}: no port register of {clock}")
            if clock not in table["references"]:
                raise FigureError(f"{corner}: no reference of {clock}")
            every = [arrival for owner, arrival in table["sinks"].values() if owner == clock]
            mean = sum(every) / len(every)
            arrivals = {pin: table["sinks"][pin][1] for pin in pins}
            earliest = min(arrivals, key=arrivals.get)
            latest = max(arrivals, key=arrivals.get)
            rows.append({
                "clock": clock, "corner": corner, "count": len(pins), "registers": len(every),
                "min": arrivals[earliest], "mean": sum(arrivals.values()) / len(pins),
                "max": arrivals[latest], "all_mean": mean,
                "reference": table["references"][clock][1],
                "skew": max(mean - arrivals[earliest], arrivals[latest] - mean),
                "earliest": earliest, "latest": latest,
                "reference_pin": table["references"][clock][0],
            })
    return rows


# -----------------------------------------------------------------------------
# Hold needed at the input pins
# -----------------------------------------------------------------------------
# An input that changes at the reference pin's early arrival plus the minimum
# input delay meets hold by the slack, so it may change that slack earlier.
# The hold uncertainty is the chip's own margin and is taken out.
def hold_rows(tables, sessions):
    rows = []
    for group, names, check in HOLD_GROUPS:
        row = {"group": group, "names": names, "check": check}
        for corner in CORNERS:
            table, session = tables[corner], sessions[corner]
            members = sorted(port for port, direction in table["ports"].items()
                             if direction == "input" and base_name(port) in names)
            if not members:
                raise FigureError(f"{corner}: no input of the group {group}")
            clocks = {table["budget_clocks"].get(port) for port in members}
            if len(clocks) != 1 or None in clocks:
                raise FigureError(f"{corner}: group {group} has no single budget clock")
            clock = clocks.pop()
            if clock not in table["hold_uncertainty"]:
                raise FigureError(f"{corner}: no hold uncertainty of {clock}")

            worst = None
            for port in members:
                found = [entry for entry in session["inputs"].get(port, []) if entry[0] == clock and entry[1] == check]
                if not found:
                    raise FigureError(f"{corner}: no {check} path from {port} on {clock}")
                entry = min(found, key=lambda item: item[2])
                if worst is None or entry[2] < worst[1][2]:
                    worst = (port, entry)
            port, (_, _, slack, arrival, end) = worst
            row["clock"] = clock
            row[corner] = {"hold": arrival - slack - table["hold_uncertainty"][clock], "port": port,
                           "end": end, "slack": slack, "arrival": arrival, "inputs": len(members)}
        rows.append(row)
    return rows


def crossing_rows(sessions, launch, capture, check):
    rows = []
    for corner in CORNERS:
        found = [entry for entry in sessions[corner]["crossings"]
                 if entry[0] == launch and entry[1] == capture and entry[2] == check]
        if not found:
            raise FigureError(f"{corner}: no {check} path from {launch} to {capture}")
        _, _, _, slack, start, end = min(found, key=lambda item: item[3])
        rows.append({"corner": corner, "slack": slack, "start": start, "end": end})
    return rows


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Port register arrivals and input hold of a sign-off run.")
    parser.add_argument("--grade", required=True, help="speed grade of the run, standard or fast")
    parser.add_argument("run", help="sign-off run folder, for example build/signoff/chn-fast")
    parser.add_argument("sessions", help="folder of the timing sessions of port_hold.tcl, MODE_CORNER.tsv")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        check_run(arguments.run, arguments.grade, root)
        tables, sessions, compared = {}, {}, {}
        for mode in MODES:
            for corner in CORNERS:
                label = f"{mode}_{corner}"
                tables[label] = read_table(os.path.join(arguments.run, "timing", mode, corner, "sta.tsv"))
                sessions[label] = read_session(os.path.join(arguments.sessions, f"{label}.tsv"))
                compared[label] = agree(sessions[label], tables[label], label)
        functional = {corner: tables[f"func_{corner}"] for corner in CORNERS}
        arrivals = arrival_rows(functional)
        holds = hold_rows(functional, {corner: sessions[f"func_{corner}"] for corner in CORNERS})
        crossings = crossing_rows({corner: sessions[f"shift_{corner}"] for corner in CORNERS},
                                  "clk", "cfg_clk", "hold")
    except FigureError as error:
        print(f"port_figures: error: {error}", file=sys.stderr)
        return 1

    print(f"Sessions against {arguments.run} (chn-{arguments.grade}): " + ", ".join(
        f"{label} {count} input slacks" for label, count in compared.items()) + f" within {TOLERANCE * 1e3:.0f} ps")
    print()
    print("Arrival at the port registers, functional mode (ns)")
    print(f"{'Clock':<9} {'Corner':<17} {'Port regs':>9} {'Min':>7} {'Mean':>7} {'Max':>7} "
          f"{'All regs':>8} {'Mean all':>8} {'Reference':>9} {'Port skew':>9}")
    for row in arrivals:
        print(f"{row['clock']:<9} {row['corner']:<17} {row['count']:>9} {row['min']:>7.3f} "
              f"{row['mean']:>7.3f} {row['max']:>7.3f} {row['registers']:>8} {row['all_mean']:>8.3f} "
              f"{row['reference']:>9.3f} {row['skew']:>9.3f}")
    for row in arrivals:
        print(f"  {row['clock']} {row['corner']}: reference {row['reference_pin']}, "
              f"earliest {row['earliest']}, latest {row['latest']}")

    print()
    print("Hold needed at the input pins after the clock edge at the pin (ns)")
    print(f"{'Group':<20} {'Clock':<8} " + " ".join(f"{corner:>16}" for corner in CORNERS))
    for row in holds:
        print(f"{row['group']:<20} {row['clock']:<8} "
              + " ".join(f"{row[corner]['hold']:>16.3f}" for corner in CORNERS))
    for row in holds:
        for corner in CORNERS:
            figure = row[corner]
            print(f"  {row['group']} {corner}: {figure['port']} to {figure['end']}, {row['check']} slack "
                  f"{figure['slack']:.4f}, arrival at the port {figure['arrival']:.4f}, "
                  f"worst of {figure['inputs']} inputs")

    print()
    print("Worst hold from clk to cfg_clk in shift (ns)")
    for row in crossings:
        print(f"  {row['corner']}: slack {row['slack']:.3f}, {row['start']} to {row['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
