#!/usr/bin/env python3
# =============================================================================
# views_check.py  Checks of the hand-off views against the layout
# =============================================================================

import argparse
import collections
import concurrent.futures
import csv
import filecmp
import functools
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

from views_spef import LONGEST_NETS, SpefError, compare, net_lengths, read_spef

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
RC_CORNERS = {"slow": "max", "fast": "min"}
MODES = ["func", "shift"]
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_GRID_LAYER = "TopMetal2"

# The stand-alone constraints must time every port group as sign-off does.
# The model is held to the flat block at the same pin arrival and slew.
SDC_TOLERANCE_PS = 2.0
MODEL_TOLERANCE_PS = 15.0
MODEL_TRANSITION_NS = 0.1

# Every functional output is launched by one clock, and every registered
# input is checked against it. rst_n also feeds the cfg_clk synchronizer.
CLK_PORTS = re.compile(r"^(adc_\w+|dl_\w+|rst_n|scan_in|scan_out\[[0-8]\])")
CFG_CLK_PORTS = re.compile(r"^(cfg_(?!clk$)\w+|scan_out\[9\])")
CONSTANT_PORTS = {"test_mode", "scan_en"}
CLOCK_PORTS = {"clk", "cfg_clk"}

PORT_GROUPS = [
    ("formatter inputs", re.compile(r"^adc_")),
    ("dl_ready", re.compile(r"^dl_ready$")),
    ("dl outputs", re.compile(r"^dl_(valid|data)")),
    ("register inputs", re.compile(r"^cfg_(rst_n|req|we|addr|wdata)")),
    ("register outputs", re.compile(r"^cfg_(ack|rdata|irq)")),
    ("scan inputs", re.compile(r"^scan_in")),
    ("scan outputs", re.compile(r"^scan_out")),
    ("core reset", re.compile(r"^rst_n$")),
]

# Ports by edge, as the floorplan places them
WEST_PORTS = re.compile(r"^adc_")
EAST_PORTS = re.compile(r"^dl_")
CHANNEL_PORTS = re.compile(r"^(clk|rst_n)$")
CORNER_PORTS = re.compile(r"^(cfg_\w+|test_mode|scan_en|scan_in|scan_out)")
# The spare list's columns, and the orientations of standard-cell rows as
# GDS transformations (rotation in degrees, mirrored about the x axis)
SPARE_NAME = re.compile(r"^spare_c\d\d_")
SPARE_COLUMNS = ["instance", "cell", "cluster", "x_um", "y_um", "orient", "pins"]
ROW_ORIENTATIONS = {"N": (0, False), "S": (180, False), "FS": (0, True), "FN": (180, True)}
REPLICA_STORE = "u_replica.u_store.u_sram"
ECHO_BUFFER_6 = "u_echo.gen_buffer[6].u_buffer.u_sram"

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load", "set_max_fanout",
    "set_max_transition", "set_max_capacitance", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
}


class CheckFailed(Exception):
    pass


def bit_name(name):
    return name.replace("\\", "")


def port_clock(name):
    if name in CLOCK_PORTS or name in CONSTANT_PORTS:
        return None
    if CFG_CLK_PORTS.match(name):
        return "cfg_clk"
    if CLK_PORTS.match(name):
        return "clk"
    raise CheckFailed(f"no clock is expected for port {name}")


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.match(name):
            return group
    return None


@functools.lru_cache(maxsize=None)
def spef(path):
    try:
        return read_spef(path)
    except SpefError as failure:
        raise CheckFailed(str(failure))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def def_statements(path, section):
    """The statements of one DEF section, split at semicolons."""
    text = []
    found = False
    with open(path) as layout:
        for line in layout:
            if line.startswith(section + " "):
                found = True
            elif found and line.startswith("END " + section):
                break
            elif found:
                text.append(line)
    if not found:
        raise CheckFailed(f"{path}: no {section} section")
    return [statement for statement in " ".join(text).split(";") if statement.strip()]


def read_def(path):
    """Units, die box, pins (name -> direction, use, shapes in DBU) and components."""
    units = die = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or len(die) != 4:
        raise CheckFailed(f"{path}: no units or rectangular die area")

    pins = {}
    for statement in def_statements(path, "PINS"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise CheckFailed(f"{path}: unparsed pin statement {statement.strip()[:60]!r}")
        name = bit_name(tokens[1])
        pin = {"direction": None, "use": "SIGNAL", "shapes": collections.Counter()}
        ports = []
        position = 2
        while position < len(tokens):
            word = tokens[position]
            if word in ("+", "SPECIAL"):
                position += 1
            elif word in ("NET", "DIRECTION", "USE"):
                if word != "NET":
                    pin[word.lower()] = tokens[position + 1]
                position += 2
            elif word == "PORT":
                ports.append({"shapes": [], "origin": None})
                position += 1
            elif word == "LAYER" and tokens[position + 2] == "(":
                if not ports:
                    ports.append({"shapes": [], "origin": None})
                start = position + 2
                x1, y1, x2, y2 = (int(tokens[index]) for index in (start + 1, start + 2, start + 5, start + 6))
                ports[-1]["shapes"].append((tokens[position + 1], x1, y1, x2, y2))
                position = start + 8
            elif word in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(":
                orientation = tokens[position + 5]
                if orientation != "N":
                    raise CheckFailed(f"{path}: pin {name} has orientation {orientation}, which this check does not handle")
                ports[-1]["origin"] = (int(tokens[position + 2]), int(tokens[position + 3]))
                position += 6
            else:
                raise CheckFailed(f"{path}: unparsed word {word!r} in pin {name}")
        for port in ports:
            if port["origin"] is None:
                raise CheckFailed(f"{path}: pin {name} has an unplaced port")
            x0, y0 = port["origin"]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                pin["shapes"][(layer, x0 + x1, y0 + y1, x0 + x2, y0 + y2)] += 1
        pins[name] = pin

    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise CheckFailed(f"{path}: unparsed component {statement.strip()[:60]!r}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[bit_name(name)] = (master, place and (int(place.group(2)), int(place.group(3)), place.group(4)))
    return units, die, pins, components


def read_lef_macro(path, units):
    """Size, pins and obstructions of the one macro in a LEF, in DBU."""
    macro = {"name": None, "size": None, "pins": {}, "obs": collections.defaultdict(list)}
    scope = []
    layer = None
    pin = None
    header = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE"}
    pin_attributes = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                      "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
                      "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "SHAPE"}

    def dbu(value):
        return int(round(float(value) * units))

    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO" and not scope:
                if macro["name"] is not None:
                    raise CheckFailed(f"{path}: more than one macro")
                macro["name"] = words[1]
                scope.append("MACRO")
            elif keyword in header and not scope:
                pass
            elif keyword == "END" and words[1:] in (["UNITS"], ["LIBRARY"]) and not scope:
                pass
            elif keyword in ("FOREIGN", "CLASS") and scope == ["MACRO"]:
                pass
            elif keyword == "SIZE" and scope == ["MACRO"]:
                macro["size"] = (dbu(words[1]), dbu(words[3]))
            elif keyword == "PIN" and scope == ["MACRO"]:
                pin = {"direction": None, "use": "SIGNAL", "shapes": collections.Counter()}
                macro["pins"][bit_name(words[1])] = pin
                scope.append("PIN")
            elif keyword == "DIRECTION" and scope[-1:] == ["PIN"]:
                pin["direction"] = words[1]
            elif keyword == "USE" and scope[-1:] == ["PIN"]:
                pin["use"] = words[1]
            elif keyword in pin_attributes and scope[-1:] == ["PIN"]:
                pass
            elif keyword == "PORT" and scope[-1:] == ["PIN"]:
                scope.append("PORT")
                layer = None
            elif keyword == "OBS" and scope == ["MACRO"]:
                scope.append("OBS")
                layer = None
            elif keyword == "LAYER" and scope[-1:] in (["PORT"], ["OBS"]):
                layer = words[1]
            elif keyword == "RECT" and scope[-1:] in (["PORT"], ["OBS"]):
                if words[1] == "MASK" or len(words) != 5 or layer is None:
                    raise CheckFailed(f"{path}:{number}: unparsed rectangle {line.strip()!r}")
                box = tuple(dbu(value) for value in words[1:5])
                if scope[-1] == "PORT":
                    pin["shapes"][(layer,) + box] += 1
                else:
                    macro["obs"][layer].append(box)
            elif keyword == "END" and scope and scope[-1] in ("PORT", "OBS") and len(words) == 1:
                scope.pop()
            elif keyword == "END" and scope and scope[-1] in ("PIN", "MACRO") and len(words) == 2:
                scope.pop()
            else:
                raise CheckFailed(f"{path}:{number}: unparsed line {line.strip()!r}")
    if macro["name"] is None or macro["size"] is None or scope or not macro["pins"] or not macro["obs"]:
        raise CheckFailed(f"{path}: no complete macro with pins and obstructions found")
    return macro


def read_macro_sizes(paths, units):
    """SIZE of each macro in a list of LEF files, in DBU."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (int(round(float(words[1]) * units)), int(round(float(words[3]) * units)))
    if not sizes:
        raise CheckFailed(f"no macro size found in {paths}")
    return sizes


def read_layer_map(path):
    """GDS layer and datatype of each metal's pin shapes and pin labels."""
    pins, labels = {}, {}
    with open(path) as layer_map:
        for number, line in enumerate(layer_map, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise CheckFailed(f"{path}:{number}: unparsed line {line.strip()!r}")
            name, purposes, layer, datatype = words
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[purposes[:-4]] = (int(layer), int(datatype))
            elif "PIN" in purposes.split(",") and "NET" not in purposes.split(","):
                pins[name] = (int(layer), int(datatype))
    if not pins or not labels:
        raise CheckFailed(f"{path}: no pin or label layers")
    return pins, labels


def read_netlist(path):
    """Bit-level ports of chn_top and its instances counted by master."""
    ports = {}
    masters = collections.Counter()
    module = None
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                if module is not None:
                    raise CheckFailed(f"{path}: more than one module")
                module = line.split()[1].split("(")[0]
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\]]+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[bit_name(name)] = direction.upper()
                else:
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{index}]"] = direction.upper()
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "module", "assign"):
                masters[match.group(1)] += 1
    if module != "chn_top" or not ports or not masters:
        raise CheckFailed(f"{path}: module chn_top with ports and instances not found")
    return ports, masters


def write_probe(path, ports):
    """A netlist with one chn_top whose pins are the probe's own ports."""
    buses = collections.OrderedDict()
    for name, direction in sorted(ports.items()):
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction.lower(), "indices": []})
        if index is not None:
            entry["indices"].append(index)
    lines = [f"module views_probe ({', '.join(buses)});"]
    for base, entry in buses.items():
        width = f"[{max(entry['indices'])}:0] " if entry["indices"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    lines += [f"  chn_top block (\n{connections});", "endmodule", ""]
    with open(path, "w") as probe:
        probe.write("\n".join(lines))


def read_liberty_text(path):
    """Timing types of each pin of a Liberty view, by related pin."""
    arcs = collections.defaultdict(collections.Counter)
    pin = related = kind = None
    with open(path) as library:
        for line in library:
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                pin = bit_name(match.group(1))
                continue
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                kind = match.group(1)
                arcs[pin][(related if "clock_tree_path" not in kind else pin, kind)] += 1
                related = None
    if not arcs:
        raise CheckFailed(f"{path}: no timing arcs")
    return arcs


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------
def run_sta(options, script, environment, log):
    """One OpenSTA session; any error or warning fails it."""
    command = [options.sta, "-no_init", "-exit", os.path.join(options.root, "flow", script)]
    result = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True,
                            text=True, timeout=3600)
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    problems = re.findall(r"^(?:Error|Warning).*$", result.stdout + result.stderr, re.M)
    if result.returncode != 0 or problems:
        raise CheckFailed(f"{script} ended with {result.returncode}"
                          f"{': ' + problems[0] if problems else ''} (see {log})")
    return result.stdout


def run_all(options, sessions):
    """Sessions side by side, each on one thread; results or failures by key."""
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_sta, options, *arguments): key for key, arguments in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            try:
                outcomes[futures[future]] = future.result()
            except Exception as failure:
                outcomes[futures[future]] = failure
    return outcomes


def read_rows(path, kind, fields):
    """Rows of one kind from a tab-separated timing table; any other line fails."""
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != kind or len(words) != fields:
                raise CheckFailed(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            rows.append(words[1:])
    if not rows:
        raise CheckFailed(f"{path}: no {kind} rows")
    return rows


def group_worst(rows, ports):
    """Worst slack of each (port group, side) over endpoint rows side, slack, end, start."""
    worst = {}
    for side, slack, end, start in rows:
        for name in (end, start):
            group = port_group(name) if name in ports else None
            if group is None:
                continue
            key = (group, side)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), end, start)
    return worst


def signoff_rows(path):
    """Endpoint rows and port names of a sign-off timing table, which must be complete."""
    rows, ports = [], set()
    ended = False
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if ended:
                raise CheckFailed(f"{path}: text after the end record")
            if words == ["end"]:
                ended = True
            elif words[0] == "slack":
                if len(words) != 7:
                    raise CheckFailed(f"{path}: unparsed slack line {line.strip()[:80]!r}")
                rows.append((words[1], words[4], words[5], words[6]))
            elif words[0] == "port":
                ports.add(words[1])
    if not rows or not ports or not ended:
        raise CheckFailed(f"{path}: no slack or port lines, or no end record")
    return rows, ports


# -----------------------------------------------------------------------------
# Checks of the layout views
# -----------------------------------------------------------------------------
def compare_names(expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing or extra:
        raise CheckFailed(f"{what}: missing {missing[:5]}, extra {extra[:5]}")


def check_gds(options, layout):
    if not filecmp.cmp(os.path.join(options.views, "chn_top.gds"), options.layout + ".gds", shallow=False):
        raise CheckFailed(f"chn_top.gds differs from {options.layout}.gds")
    import klayout.db
    gds = klayout.db.Layout()
    gds.read(os.path.join(options.views, "chn_top.gds"))
    tops = [cell.name for cell in gds.top_cells()]
    if tops != ["chn_top"]:
        raise CheckFailed(f"top cells {tops}")
    box = gds.top_cell().dbbox()
    die = layout["die"]
    width, height = (die[2] - die[0]) / layout["units"], (die[3] - die[1]) / layout["units"]
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        raise CheckFailed(f"layout box {box} exceeds the die {width} x {height} um")
    return f"equals the layout's, top cell chn_top, box {box.width():.2f} x {box.height():.2f} um within the die"


def pin_edge(shape, die):
    layer, x1, y1, x2, y2 = shape
    edges = [edge for edge, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                        ("south", y1 == die[1]), ("north", y2 == die[3])) if touches]
    return edges[0] if len(edges) == 1 else None


def macro_box(components, sizes, name):
    master, place = components.get(name, (None, None))
    if master not in sizes or place is None:
        raise CheckFailed(f"macro {name} not found placed in the DEF")
    x, y, orientation = place
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_lef(options, layout):
    units, die, def_pins = layout["units"], layout["die"], layout["pins"]
    macro = read_lef_macro(options.lef, units)
    if macro["name"] != "chn_top":
        raise CheckFailed(f"macro {macro['name']}")
    if die[:2] != [0, 0] or macro["size"] != (die[2], die[3]):
        raise CheckFailed(f"size {macro['size']} against die {die}")
    compare_names(def_pins, macro["pins"], "LEF pins against DEF pins")

    # Pins equal the DEF's, on their layers and edges
    sizes = read_macro_sizes(options.macro_lefs, units)
    macros = {name: macro_box(layout["components"], sizes, name)
              for name, (master, place) in layout["components"].items() if master in sizes}
    south_row = [box for box in macros.values() if box[1] + box[3] < die[3]]
    north_row = [box for box in macros.values() if box[1] + box[3] >= die[3]]
    replica, echo6 = macro_box(layout["components"], sizes, REPLICA_STORE), macro_box(layout["components"], sizes, ECHO_BUFFER_6)
    rules = [(WEST_PORTS, "west", lambda s: max(b[3] for b in south_row) <= s[2] and s[4] <= min(b[1] for b in north_row),
              "between the SRAM rows"),
             (EAST_PORTS, "east", lambda s: True, ""),
             (CHANNEL_PORTS, "south", lambda s: replica[2] <= s[1] and s[3] <= echo6[0],
              "between the replica store and echo buffer 6"),
             (CORNER_PORTS, "south", lambda s: s[1] >= max(b[2] for b in south_row),
              "east of the south SRAM row")]
    shapes = 0
    for name, pin in def_pins.items():
        other = macro["pins"][name]
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                raise CheckFailed(f"{name}: {key} {other[key]} in the LEF, {pin[key]} in the DEF")
        if pin["shapes"] != other["shapes"]:
            raise CheckFailed(f"{name}: LEF shapes {sorted(other['shapes'])[:2]} differ from DEF shapes {sorted(pin['shapes'])[:2]}")
        layers = {shape[0] for shape in pin["shapes"]}
        shapes += sum(pin["shapes"].values())
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {SUPPLY_PIN_LAYER}:
                raise CheckFailed(f"supply pin {name} on {sorted(layers)}")
            continue
        if not layers or not layers <= SIGNAL_PIN_LAYERS:
            raise CheckFailed(f"signal pin {name} on {sorted(layers)}")
        rule = [rule for rule in rules if rule[0].match(name)]
        if len(rule) != 1:
            raise CheckFailed(f"no edge is specified for pin {name}")
        _, edge, placed, where = rule[0]
        for shape in pin["shapes"]:
            if pin_edge(shape, die) != edge or not placed(shape):
                raise CheckFailed(f"pin {name} at {[value / units for value in shape[1:]]} is not on the {edge} edge {where}".strip())

    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if supplies != ["VDD", "VSS"]:
        raise CheckFailed(f"supply pins {supplies}")

    # Obstructions: the routing layers whole, TopMetal1 around the supply pins
    import klayout.db
    full_die = (0, 0, die[2], die[3])
    expected = BLOCKED_LAYERS + [SUPPLY_PIN_LAYER]
    if sorted(macro["obs"]) != sorted(expected):
        raise CheckFailed(f"obstructions on {sorted(macro['obs'])}, not {expected}")
    for layer in BLOCKED_LAYERS:
        if full_die not in macro["obs"][layer]:
            raise CheckFailed(f"obstruction on {layer} does not cover the die")
    blocked = klayout.db.Region([klayout.db.Box(*box) for box in macro["obs"][SUPPLY_PIN_LAYER]])
    straps = klayout.db.Region([klayout.db.Box(*shape[1:]) for name in supplies for shape in def_pins[name]["shapes"]])
    die_region = klayout.db.Region(klayout.db.Box(*full_die))
    if not (blocked & straps).is_empty():
        raise CheckFailed(f"the {SUPPLY_PIN_LAYER} obstruction overlaps the supply pins")
    if not (die_region - blocked - straps).is_empty() or not (blocked - die_region).is_empty():
        raise CheckFailed(f"the {SUPPLY_PIN_LAYER} obstruction and supply pins do not cover exactly the die")
    if any(CHIP_GRID_LAYER in shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]):
        raise CheckFailed(f"a pin uses {CHIP_GRID_LAYER}")
    return (f"{len(def_pins)} pins and {shapes} shapes equal the DEF's on their edges and layers, obstructions on "
            f"Metal1 to Metal5 and {len(macro['obs'][SUPPLY_PIN_LAYER])} {SUPPLY_PIN_LAYER} rectangles around the "
            f"supply pins, {CHIP_GRID_LAYER} free")


def check_lef_gds(options, layout):
    import klayout.db
    units = layout["units"]
    macro = read_lef_macro(options.lef, units)
    pin_layers, label_layers = read_layer_map(options.layer_map)
    gds = klayout.db.Layout()
    gds.read(os.path.join(options.views, "chn_top.gds"))
    if abs(gds.dbu * units - 1) > 1e-9:
        raise CheckFailed(f"GDS unit {gds.dbu} um against {units} DEF units per um")
    top = gds.top_cell()

    lef_shapes = collections.Counter()
    owner = collections.defaultdict(set)
    for name, pin in macro["pins"].items():
        for (layer, *box), count in pin["shapes"].items():
            lef_shapes[(layer, *box)] += count
            owner[(layer, *box)].add(name)
    layers = sorted({shape[0] for shape in lef_shapes})

    gds_shapes = collections.Counter()
    labels = []
    for layer in layers:
        if layer not in pin_layers or layer not in label_layers:
            raise CheckFailed(f"the layer map gives no pin or label layer for {layer}")
        index = gds.find_layer(*pin_layers[layer])
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    raise CheckFailed(f"pin shape on {layer} is not a box: {shape}")
                box = shape.box
                gds_shapes[(layer, box.left, box.bottom, box.right, box.top)] += 1
        index = gds.find_layer(*label_layers[layer])
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append((layer, shape.text.string, shape.text.x, shape.text.y))

    missing = sorted(set(lef_shapes) - set(gds_shapes))
    extra = sorted(set(gds_shapes) - set(lef_shapes))
    if missing:
        name = sorted(owner[missing[0]])[0]
        raise CheckFailed(f"{len(missing)} LEF pin shapes have no GDS pin box, first {name} on {missing[0][0]} "
                          f"at {[value / units for value in missing[0][1:]]}")
    if extra:
        raise CheckFailed(f"{len(extra)} GDS pin boxes are no LEF pin shape, first on {extra[0][0]} "
                          f"at {[value / units for value in extra[0][1:]]}")

    labelled = set()
    for layer, text, x, y in labels:
        name = bit_name(text)
        if name not in macro["pins"]:
            raise CheckFailed(f"GDS label {text!r} on {layer} names no LEF pin")
        inside = [box for (shape_layer, *box) in macro["pins"][name]["shapes"]
                  if shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not inside:
            raise CheckFailed(f"GDS label {name} on {layer} at ({x / units}, {y / units}) lies on no LEF shape of {name}")
        labelled.add(name)
    unlabelled = sorted(set(macro["pins"]) - labelled)
    if unlabelled:
        raise CheckFailed(f"pins without a GDS label: {unlabelled[:5]}")
    return (f"{sum(lef_shapes.values())} LEF pin shapes equal the GDS pin boxes on "
            f"{', '.join(f'{layer} {pin_layers[layer][0]}/{pin_layers[layer][1]}' for layer in layers)}, "
            f"{len(labels)} labels each on its own pin, every pin labelled")


def check_netlist(options, layout):
    ports, masters = read_netlist(os.path.join(options.views, "chn_top.v"))
    signal_pins = layout["signal_pins"]
    compare_names(signal_pins, ports, "netlist ports against DEF pins")
    wrong = [name for name, direction in ports.items() if direction != signal_pins[name]]
    if wrong:
        raise CheckFailed(f"directions differ on {wrong[:5]}")
    placed = collections.Counter(master for master, _ in layout["components"].values())
    left_out = sorted(master for master in placed if master not in masters)
    if any(not re.search(r"_(fill|decap)_", master) for master in left_out):
        raise CheckFailed(f"the netlist leaves out {left_out}, not only fill")
    differ = [master for master in masters if masters[master] != placed.get(master)]
    if differ:
        raise CheckFailed(f"instance counts differ from the DEF's for {differ[:5]}")
    return (f"{len(ports)} ports equal the DEF's signal pins, {sum(masters.values())} instances equal the DEF's "
            f"without {', '.join(left_out)}")


def read_cell_sizes(path):
    """Width and height of every cell in a LEF, in um."""
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CheckFailed(f"{path}: no cell sizes")
    return sizes


def read_spare_list(path):
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != SPARE_COLUMNS:
        raise CheckFailed(f"{path}: header {rows[0] if rows else None}, not {SPARE_COLUMNS}")
    spares = {}
    for row in rows[1:]:
        if len(row) != len(SPARE_COLUMNS) or row[0] in spares:
            raise CheckFailed(f"{path}: malformed or repeated row {row[:3]}")
        spares[row[0]] = dict(zip(SPARE_COLUMNS, row))
    return spares


def check_spares(options, layout):
    """The spare list against the DEF's spare instances and the GDS's cells."""
    spares = read_spare_list(options.spare_list)
    units = layout["units"]
    placed = {name: value for name, value in layout["components"].items() if SPARE_NAME.match(name)}
    if len(spares) != len(placed):
        raise CheckFailed(f"the list holds {len(spares)} spares, the DEF {len(placed)}")
    compare_names(placed, spares, "spare list against the DEF's spare instances")
    wrong = []
    for name, row in spares.items():
        master, place = placed[name]
        expected = (master, place)
        listed = (row["cell"], (round(float(row["x_um"]) * units), round(float(row["y_um"]) * units), row["orient"]))
        if listed != expected or not name.startswith(row["cluster"] + "_"):
            wrong.append(name)
    if wrong:
        raise CheckFailed(f"{len(wrong)} spares differ from the DEF in cell, cluster or place, first {wrong[:5]}")

    import klayout.db
    gds = klayout.db.Layout()
    gds.read(os.path.join(options.views, "chn_top.gds"))
    top = gds.top_cell()
    sizes = read_cell_sizes(options.cell_lef)
    absent = []
    for name, row in spares.items():
        if row["orient"] not in ROW_ORIENTATIONS:
            raise CheckFailed(f"{name} has orientation {row['orient']}, which this check does not handle")
        angle, mirror = ROW_ORIENTATIONS[row["orient"]]
        width, height = sizes[row["cell"]]
        turn = klayout.db.DCplxTrans(1.0, angle, mirror, 0.0, 0.0)
        outline = turn * klayout.db.DBox(0.0, 0.0, width, height)
        x, y = float(row["x_um"]), float(row["y_um"])
        origin = klayout.db.DPoint(x - outline.left, y - outline.bottom)
        found = False
        for instance in top.each_overlapping_inst(klayout.db.DBox(x, y, x + outline.width(), y + outline.height())):
            trans = instance.dcplx_trans
            if (instance.cell.name == row["cell"] and (klayout.db.DPoint() + trans.disp).distance(origin) < 1e-3
                    and abs(trans.angle - angle) < 1e-6 and trans.is_mirror() == mirror):
                found = True
                break
        if not found:
            absent.append(name)
    if absent:
        raise CheckFailed(f"{len(absent)} listed spares have no cell of theirs at their place in the GDS, "
                          f"first {absent[:5]}")
    clusters = {row["cluster"] for row in spares.values()}
    return (f"{len(spares)} spares in {len(clusters)} clusters, names, cells and places equal the DEF's, "
            f"each cell at its place in the GDS")


def check_spef(options, layout):
    totals, counts = {}, {}
    letters = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
    for corner in CORNERS:
        parasitics = spef(options.spefs[corner])
        if parasitics["design"] != "chn_top":
            raise CheckFailed(f"{corner}: design {parasitics['design']}")
        compare_names(layout["signal_pins"], parasitics["ports"], f"{corner} SPEF ports against DEF pins")
        wrong = [name for name, direction in parasitics["ports"].items() if direction != letters[layout["signal_pins"][name]]]
        if wrong:
            raise CheckFailed(f"{corner}: port directions differ on {wrong[:5]}")
        totals[corner] = sum(net["capacitance"] for net in parasitics["nets"].values())
        counts[corner] = len(parasitics["nets"])
    if counts["slow"] != counts["fast"]:
        raise CheckFailed(f"net counts differ: {counts}")
    if not totals["slow"] > totals["fast"]:
        raise CheckFailed(f"slow total capacitance {totals['slow']:.1f} pF is not above fast {totals['fast']:.1f} pF")
    return (f"{counts['slow']} nets at each corner, every section read, total capacitance "
            f"{totals['slow']:.1f} pF slow, {totals['fast']:.1f} pF fast")


def check_parasitics(options, layout, corner, report):
    if "lengths" not in layout:
        try:
            layout["lengths"] = net_lengths(options.layout + ".def")
        except SpefError as failure:
            raise CheckFailed(str(failure))
    summaries = []
    for grade in options.grades:
        signoff_record(options, layout, grade)
        signoff = spef(os.path.join(options.signoff[grade], "parasitics", f"{CORNERS[corner]}.spef"))
        failures, summary, lines = compare(CORNERS[corner], RC_CORNERS[corner], spef(options.spefs[corner])["nets"],
                                           signoff["nets"], layout["lengths"])
        path = os.path.join(options.work, f"parasitics_{corner}_{grade}.txt")
        with open(path, "w") as table:
            table.write("\n".join(lines + failures) + "\n")
        report.append((lines[:14] + lines[-3:], path))
        if failures:
            raise CheckFailed(f"against the {grade} grade's run, {len(failures)} figures outside their tolerance, "
                              f"first {failures[0]}")
        summaries.append(f"{grade}: {summary}")
    return "; ".join(summaries)


def read_pin_places(path, units):
    """Release, die size and signal pins of a pin place table, in DBU."""
    def dbu(value):
        return int(round(float(value) * units))

    release = die = None
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                match = re.search(r"release (\S+)$", line.strip())
                release = match.group(1) if match else release
                match = re.search(r"die ([0-9.]+) x ([0-9.]+) um", line)
                die = (dbu(match.group(1)), dbu(match.group(2))) if match else die
                continue
            words = line.split()
            if not words:
                continue
            if len(words) != 7 or words[1] not in ("INPUT", "OUTPUT", "INOUT"):
                raise CheckFailed(f"{path}:{number}: unparsed line {line.strip()!r}")
            name, direction, layer = words[:3]
            if name in pins:
                raise CheckFailed(f"{path}:{number}: {name} listed twice")
            pins[name] = {"direction": direction, "shapes": collections.Counter({(layer, *map(dbu, words[3:])): 1})}
    if release is None or die is None or not pins:
        raise CheckFailed(f"{path}: no release, die size or pins found")
    return release, die, pins


def check_lef_release(options, layout):
    if not options.reference_pins:
        raise CheckFailed("no reference pin table was given")
    units = layout["units"]
    ours = read_lef_macro(options.lef, units)
    release, die, reference = read_pin_places(options.reference_pins, units)
    if ours["size"] != die:
        raise CheckFailed(f"size {ours['size']} against the die {die} of release {release}")
    signal_pins = {name: pin for name, pin in ours["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_names(reference, signal_pins, f"signal pins against release {release}'s")
    for name, pin in sorted(reference.items()):
        other = signal_pins[name]
        if other["direction"] != pin["direction"]:
            raise CheckFailed(f"{name}: direction {other['direction']}, {pin['direction']} in release {release}")
        if other["shapes"] != pin["shapes"]:
            moved = sorted(set(other["shapes"]) ^ set(pin["shapes"]))[0]
            where = "the LEF" if moved in other["shapes"] else f"release {release}"
            raise CheckFailed(f"{name}: shape on {moved[0]} at {[value / units for value in moved[1:]]} "
                              f"is only in {where}")
    return (f"{len(reference)} signal pins equal release {release}'s in name, direction, layer and shape, "
            f"no other signal pin, size {die[0] / units:.2f} x {die[1] / units:.2f} um as its die")


# -----------------------------------------------------------------------------
# Checks of the constraints
# -----------------------------------------------------------------------------
def check_sdc_text(options, layout):
    found = []
    for mode, grade in options.sdc_keys:
        path = options.sdcs[(mode, grade)]
        commands = collections.Counter()
        pending = ""
        with open(path) as sdc:
            for number, line in enumerate(sdc, 1):
                text = line.strip()
                if not pending and (not text or text.startswith("#")):
                    continue
                pending = f"{pending} {text}".strip()
                if pending.count("[") != pending.count("]") or pending.count("{") != pending.count("}"):
                    continue
                statement, pending = pending, ""
                command = statement.split()[0]
                if command not in SDC_COMMANDS:
                    raise CheckFailed(f"{path}:{number}: {command!r} is no constraint command of this check")
                outside = re.sub(r"\{[^{}]*\}", "", statement)
                if "$" in outside or re.search(r"(^|[\s{])/(opt|work|usr|var|home|tmp|root)/", statement):
                    raise CheckFailed(f"{path}:{number}: variable or path of this machine: {statement[:60]!r}")
                commands[command] += 1
        if pending:
            raise CheckFailed(f"{path}: unbalanced brackets at the end")
        for needed in ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis",
                       "set_driving_cell", "set_load", "set_input_delay", "set_output_delay", "set_max_delay",
                       "set_false_path", "set_propagated_clock"):
            if not commands[needed]:
                raise CheckFailed(f"{path}: no {needed}")
        found.append(f"{mode} {grade} {sum(commands.values())} commands")
    return ", ".join(found) + ", no source, variable or machine path"


# A run whose only failures are timing misses has measured every path, and
# its tables serve the views as well as a passing run's. Any other failure
# leaves them in doubt.
MEASURED_MISS = re.compile(r"^-\d+(\.\d+)?(e-?\d+)? ns \(at least ")


def signoff_misses(report, where):
    """The timing misses of a run of the parasitics and slack checks; any other failure raises."""
    checks = report.get("checks", {})
    if set(checks) != {"parasitics", "slack"}:
        raise CheckFailed(f"{where} ran the checks {sorted(checks)}, not parasitics and slack")
    if checks["parasitics"].get("status") != "pass":
        raise CheckFailed(f"{where}: the parasitics check did not pass")
    misses = []
    for item in checks["slack"].get("items", []):
        if item.get("status") == "pass":
            continue
        if item.get("status") != "fail" or not MEASURED_MISS.match(item.get("text", "")):
            raise CheckFailed(f"{where}: slack item {item.get('name')} is no measured miss: {item.get('text', '')[:80]!r}")
        misses.append(f"{item['name']} {item['text'].split(',')[0]}")
    if not checks["slack"].get("items"):
        raise CheckFailed(f"{where}: the slack check has no items")
    if checks["slack"].get("status") != ("fail" if misses else "pass"):
        raise CheckFailed(f"{where}: the slack check's status {checks['slack'].get('status')} does not fit its items")
    return misses


def measured_run(folder):
    """Exit status of make's sign-off rule for a run that ended in failure."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as report_file:
            misses = signoff_misses(json.load(report_file), path)
    except (CheckFailed, OSError, ValueError) as failure:
        print(f"views: the sign-off run in {folder} is not complete: {failure}")
        return 1
    if not misses:
        print(f"views: the sign-off run in {folder} failed without a timing miss")
        return 1
    print(f"views: the sign-off run in {folder} measured every path and kept its tables, with timing misses: "
          + "; ".join(misses))
    return 0


def signoff_record(options, layout, grade):
    """A grade's sign-off report, which must be of this layout, that grade and its constraints."""
    report_path = os.path.join(options.signoff[grade], "report.json")
    with open(report_path) as report_file:
        report = json.load(report_file)
    if report.get("name") != f"chn-{grade}":
        raise CheckFailed(f"{report_path} is of configuration {report.get('name')!r}, not chn-{grade}")
    signoff_misses(report, report_path)
    inputs = report.get("inputs", {})
    layout_key = os.path.relpath(options.layout + ".def", options.root)
    if inputs.get(layout_key) != layout["def_hash"]:
        raise CheckFailed(f"{report_path} is of another layout than {layout_key}")
    for mode in MODES:
        key = options.constraints[(mode, grade)]
        if inputs.get(key) != sha256(os.path.join(options.root, key)):
            raise CheckFailed(f"{report_path} is of other constraints than {key}")
    for key, value in inputs.items():
        if key.startswith("constraints/") and value != sha256(os.path.join(options.root, key)):
            raise CheckFailed(f"{report_path} read another {key}")
    return report


def sdc_sessions(options, layout, wanted):
    sessions = {}
    for mode, grade in options.sdc_keys:
        for corner, name in CORNERS.items():
            key = f"sdc_{mode}_{grade}_{corner}"
            if wanted is not None and key not in wanted:
                continue
            sessions[key] = ("views_ports.tcl", {
                "VIEWS_LIBS": " ".join(options.libs[corner]),
                "VIEWS_NETLIST": os.path.join(options.views, "chn_top.v"), "VIEWS_TOP": "chn_top",
                "VIEWS_SDC": options.sdcs[(mode, grade)],
                "VIEWS_SPEF": os.path.join(options.signoff[grade], "parasitics", f"{name}.spef"),
                "VIEWS_ENDPOINTS": os.path.join(options.work, f"{key}.endpoints")},
                os.path.join(options.work, f"{key}.log"))
    return sessions


def check_sdc_timing(options, layout, mode, grade, corner, outcome, table):
    if isinstance(outcome, Exception):
        raise outcome
    signoff_record(options, layout, grade)
    name = CORNERS[corner]
    rows, ports = signoff_rows(os.path.join(options.signoff[grade], "timing", mode, name, "sta.tsv"))
    reference = group_worst(rows, ports)
    ours = group_worst([(side, slack, end, start) for side, role, slack, end, start in
                        read_rows(os.path.join(options.work, f"sdc_{mode}_{grade}_{corner}.endpoints"), "endpoint", 6)],
                       ports)
    if set(reference) != set(ours):
        raise CheckFailed(f"port groups differ: sign-off {sorted(reference)}, stand-alone {sorted(ours)}")
    worst = 0.0
    for key in sorted(reference, key=lambda key: ([group for group, _ in PORT_GROUPS].index(key[0]), key[1])):
        difference = (ours[key][0] - reference[key][0]) * 1e3
        worst = max(worst, abs(difference))
        table.append((mode, grade, name, key[0], "setup" if key[1] == "max" else "hold",
                      reference[key][0], ours[key][0], difference))
    if worst > SDC_TOLERANCE_PS:
        raise CheckFailed(f"a port group's worst slack differs from sign-off by {worst:.2f} ps, more than {SDC_TOLERANCE_PS} ps")
    return f"{len(reference)} group slacks within {worst:.2f} ps of sign-off (tolerance {SDC_TOLERANCE_PS} ps)"


# -----------------------------------------------------------------------------
# Checks of the timing models
# -----------------------------------------------------------------------------
def model_constraints(options, grade):
    """A grade's functional constraints with every input driven by a fixed transition."""
    path = os.path.join(options.work, f"model_func_{grade}.sdc")
    source_path = options.sdcs[("func", grade)]
    with open(source_path) as source:
        text = source.read()
    text, count = re.subn(r"^set_driving_cell .*$", f"set_input_transition {MODEL_TRANSITION_NS} [all_inputs]", text, flags=re.M)
    if count != 1:
        raise CheckFailed(f"{os.path.basename(source_path)} has {count} set_driving_cell lines, not one")
    with open(path, "w") as target:
        target.write(text)
    return path


def probe_constraints(options, corner, grade, flat_rows):
    """Constraints of the probe: the flat block's port arrivals, no reference pins."""
    with open(os.path.join(options.work, f"model_func_{grade}.sdc")) as source:
        lines = [re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line.rstrip("\n")) for line in source
                 if not line.startswith(("set_input_delay", "set_output_delay"))]
    # The model's delay arcs carry the block's derates, so the probe holds
    # its own derates off the block, as a chip must (Hintonia-CHN Integration
    # Notes, section 7.2).
    lines += ["", "set_timing_derate -early 1.0 -cell_delay [get_cells block]",
              "set_timing_derate -late 1.0 -cell_delay [get_cells block]", ""]
    for (port, side, clock), row in sorted(flat_rows.items()):
        if clock != port_clock(port):
            continue
        if port in options.outputs:
            lines.append(f"set_output_delay -clock {clock} -{side} 0 [get_ports {{{port}}}]")
        else:
            lines.append(f"set_input_delay -clock {clock} -{side} {row['arrival']:.6f} [get_ports {{{port}}}]")
    path = os.path.join(options.work, f"probe_{corner}_{grade}.sdc")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return path


def port_rows(path):
    rows = {}
    for port, side, clock, role, slack, arrival, end_arrival, end in read_rows(path, "port", 9):
        rows[(port, side, clock)] = {"role": role, "slack": float(slack), "arrival": float(arrival)}
    return rows


def check_liberty(options, layout, corner, library):
    signal_pins = layout["signal_pins"]
    arcs = read_liberty_text(library)
    log = os.path.join(options.work, f"liberty_{corner}.log")
    output = run_sta(options, "views_liberty.tcl", {"VIEWS_LIBERTY": library,
                                                    "VIEWS_PROBE": os.path.join(options.work, "views_probe.v")}, log)
    cells, pins = [], {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["cell"]:
            cells.append(words[1])
        elif words[:1] == ["pin"]:
            pins[bit_name(words[1])] = words[2].upper()
    if cells != ["chn_top"]:
        raise CheckFailed(f"cells {cells}")
    compare_names(signal_pins, pins, "Liberty pins against DEF pins")
    wrong = [name for name, direction in pins.items() if direction != signal_pins[name]]
    if wrong:
        raise CheckFailed(f"directions differ on {wrong[:5]}")

    # Arcs: setup and hold at inputs, clock to output, pulse width,
    # period and tree delay at clock pins, nothing at constant pins
    kinds = collections.Counter()
    for name, direction in signal_pins.items():
        found = arcs.get(name, {})
        clock = port_clock(name)
        if name in CLOCK_PORTS:
            expected = {(name, "min_pulse_width"), (name, "minimum_period"),
                        (name, "min_clock_tree_path"), (name, "max_clock_tree_path")}
        elif name in CONSTANT_PORTS:
            expected = set()
        elif direction == "OUTPUT":
            expected = {(clock, "rising_edge")}
        else:
            expected = {(clock, "setup_rising"), (clock, "hold_rising")}
        extra = set(found) - expected
        if name == "rst_n":
            extra -= {("cfg_clk", "setup_rising"), ("cfg_clk", "hold_rising")}
        if set(found) < expected or extra:
            raise CheckFailed(f"{name} has arcs {sorted(found)}, expected {sorted(expected)}")
        for key in found:
            kinds[key[1]] += 1
    return (f"cell chn_top, {len(pins)} pins; " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) +
            "; rst_n also has setup and hold against cfg_clk")


def check_model(options, layout, corner, grade, flat_outcome, probe_outcome, table):
    for outcome in (flat_outcome, probe_outcome):
        if isinstance(outcome, Exception):
            raise outcome
    flat = port_rows(os.path.join(options.work, f"model_flat_{corner}_{grade}.ports"))
    model = port_rows(os.path.join(options.work, f"model_probe_{corner}_{grade}.ports"))
    compared, crossings, worst = 0, [], (0.0, None)
    for key, row in sorted(flat.items()):
        port, side, clock = key
        if key not in model:
            raise CheckFailed(f"the model has no {side} path from {port} to {clock}")
        if clock != port_clock(port):
            crossings.append(f"{port} to {clock}")
            continue
        if port in options.outputs:
            required = row["slack"] + row["arrival"] if side == "max" else row["arrival"] - row["slack"]
            slack = required - model[key]["arrival"] if side == "max" else model[key]["arrival"] - required
        else:
            slack = model[key]["slack"]
        difference = (slack - row["slack"]) * 1e3
        compared += 1
        if abs(difference) >= abs(worst[0]):
            worst = (difference, key)
        table.append((CORNERS[corner], grade, port_group(port), port, "setup" if side == "max" else "hold", row["slack"], slack, difference))
    if abs(worst[0]) > MODEL_TOLERANCE_PS:
        port, side, clock = worst[1]
        raise CheckFailed(f"{port} {'setup' if side == 'max' else 'hold'}: the model's slack differs from the "
                          f"block's by {worst[0]:+.1f} ps, more than {MODEL_TOLERANCE_PS} ps")
    return (f"{compared} port slacks within {abs(worst[0]):.1f} ps of the flat block (tolerance {MODEL_TOLERANCE_PS} ps); "
            f"crossing bound left out of the model: {', '.join(crossings) or 'none'}")


# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
def plant_model(options):
    """A copy of the slow model with the setup arc of adc_valid 0.1 ns longer."""
    source = os.path.join(options.views, f"chn_top_{CORNERS['slow']}.lib")
    target = os.path.join(options.work, "planted", os.path.basename(source))
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(source) as library:
        text = library.read()
    start = text.index('pin("adc_valid")')
    timing = text.index("timing_type : setup_rising;", start)
    end = text.index("\n      }\n", timing)
    block = re.sub(r'"([-0-9.,e]+)"', lambda match: '"' + ",".join(
        f"{float(value) + 0.1:.5f}" for value in match.group(1).split(",")) + '"', text[timing:end])
    with open(target, "w") as library:
        library.write(text[:timing] + block + text[end:])
    return target


def plant_lef(options):
    """A copy of the LEF with the shape of cfg_req moved 2 um along its edge."""
    target = os.path.join(options.work, "planted", "chn_top.lef")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(options.lef) as lef:
        lines = lef.readlines()
    start = lines.index("  PIN cfg_req\n")
    for number in range(start, len(lines)):
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$", lines[number], re.S)
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:5])
            lines[number] = f"{match.group(1)}{x1 + 2:g} {y1:g} {x2 + 2:g} {y2:g}{match.group(6)}"
            break
    with open(target, "w") as lef:
        lef.writelines(lines)
    return target


def plant_spares(options):
    """A copy of the spare list without the last spare flip-flop."""
    target = os.path.join(options.work, "planted", os.path.basename(options.spare_list))
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(options.spare_list) as table:
        lines = table.readlines()
    flops = [number for number, line in enumerate(lines) if re.match(r"spare_c\d\d_flop_\d+,", line)]
    if not flops:
        raise CheckFailed(f"{options.spare_list} lists no spare flip-flop")
    del lines[flops[-1]]
    with open(target, "w") as table:
        table.writelines(lines)
    return target


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    if sys.argv[1:2] == ["--measured-run"]:
        if len(sys.argv) != 3:
            print("usage: views_check.py --measured-run FOLDER")
            return 2
        return measured_run(sys.argv[2])
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--layout", required=True, help="the final layout's path without its extension")
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("GRADE", "RUN"),
                        help="a speed grade and the folder of its sign-off run")
    parser.add_argument("--constraints", action="append", required=True, metavar="MODE_GRADE=FILE",
                        help="the constraints file of a mode and grade that sign-off reads")
    parser.add_argument("--work", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--macro-lefs", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="checks to run, with commas between them")
    parser.add_argument("--reference-pins", help="pin place table of an earlier release, whose signal pins must stay")
    parser.add_argument("--spare-list", help="the views' spare list, to be held to the DEF and the GDS")
    parser.add_argument("--cell-lef", help="standard-cell LEF, for the cells' outlines in the GDS")
    parser.add_argument("--plant", choices=["model", "lef", "via", "release", "spares"],
                        help="check a copy with a fault planted in it")
    parser.add_argument("--planted-spef", help="slow SPEF extracted with a wrong via resistance, for --plant via")
    options = parser.parse_args()
    options.root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    options.libs = {"slow": options.slow_libs.split(), "fast": options.fast_libs.split()}
    options.grades = [grade for grade, _ in options.grade]
    options.signoff = dict(options.grade)
    entries, options.constraints = options.constraints, {}
    for entry in entries:
        key, _, path = entry.partition("=")
        mode, _, grade = key.partition("_")
        if mode not in MODES or grade not in options.signoff or not path:
            parser.error(f"--constraints {entry}: no mode and grade of this check")
        options.constraints[(mode, grade)] = path
    options.sdc_keys = [(mode, grade) for mode in MODES for grade in options.grades]
    missing = [f"{mode}_{grade}" for mode, grade in options.sdc_keys if (mode, grade) not in options.constraints]
    if missing:
        parser.error(f"no constraints given for {', '.join(missing)}")
    options.sdcs = {(mode, grade): os.path.join(options.views, f"chn_top_{mode}_{grade}.sdc")
                    for mode, grade in options.sdc_keys}
    if options.spare_list and not options.cell_lef:
        parser.error("--spare-list needs --cell-lef")
    if options.plant == "spares" and not options.spare_list:
        parser.error("--plant spares needs --spare-list")
    options.macro_lefs = options.macro_lefs.split()
    options.lef = os.path.join(options.views, "chn_top.lef")
    options.models = {corner: os.path.join(options.views, f"chn_top_{name}.lib") for corner, name in CORNERS.items()}
    options.spefs = {corner: os.path.join(options.views, f"chn_top_{corner}.spef") for corner in CORNERS}
    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)

    if options.plant == "model":
        options.models["slow"] = plant_model(options)
        options.only = ",".join(f"model_slow_{grade}" for grade in options.grades)
    elif options.plant == "lef":
        options.lef = plant_lef(options)
        options.only = "lef_gds"
    elif options.plant == "release":
        options.lef = plant_lef(options)
        options.only = "lef_release"
    elif options.plant == "via":
        options.spefs["slow"] = options.planted_spef
        options.only = "parasitics_slow"
    elif options.plant == "spares":
        options.spare_list = plant_spares(options)
        options.only = "spares"
    wanted = set(options.only.split(",")) if options.only else None

    results = []
    sdc_table, model_table = [], []

    def run(name, check, *arguments):
        if wanted is not None and name not in wanted:
            return
        try:
            results.append((name, "PASS", check(options, layout, *arguments)))
        except CheckFailed as failure:
            results.append((name, "FAIL", str(failure)))
        except Exception as failure:
            results.append((name, "FAIL", f"could not run: {failure!r}"))

    try:
        units, die, pins, components = read_def(options.layout + ".def")
    except Exception as failure:
        print(f"FAIL  cannot read the layout's DEF: {failure}")
        return 1
    layout = {"units": units, "die": die, "pins": pins, "components": components,
              "def_hash": sha256(options.layout + ".def"),
              "signal_pins": {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}}
    options.outputs = {name for name, direction in layout["signal_pins"].items() if direction == "OUTPUT"}
    write_probe(os.path.join(options.work, "views_probe.v"), layout["signal_pins"])

    run("gds", check_gds)
    run("lef", check_lef)
    run("lef_gds", check_lef_gds)
    run("netlist", check_netlist)
    run("spef", check_spef)
    parasitics_report = []
    for corner in CORNERS:
        run(f"parasitics_{corner}", check_parasitics, corner, parasitics_report)
    if options.reference_pins or options.plant == "release":
        run("lef_release", check_lef_release)
    if options.spare_list:
        run("spares", check_spares)
    run("sdc_text", check_sdc_text)

    # Stand-alone constraints against sign-off, and the flat block for the models
    # Each grade's constraints against its sign-off run, and the models
    # against the flat block under each grade's constraints
    sessions = sdc_sessions(options, layout, wanted)
    model_keys = [(corner, grade) for corner in CORNERS for grade in options.grades
                  if wanted is None or f"model_{corner}_{grade}" in wanted]
    model_sdcs = {}
    for grade in sorted({grade for _, grade in model_keys}):
        try:
            model_sdcs[grade] = model_constraints(options, grade)
        except (CheckFailed, OSError) as failure:
            results.append((f"model_{grade}", "FAIL", f"could not write the model's constraints: {failure}"))
    model_keys = [(corner, grade) for corner, grade in model_keys if grade in model_sdcs]
    for corner, grade in model_keys:
        label = f"{corner}_{grade}"
        sessions[f"model_flat_{label}"] = ("views_ports.tcl", {
            "VIEWS_LIBS": " ".join(options.libs[corner]),
            "VIEWS_NETLIST": os.path.join(options.views, "chn_top.v"), "VIEWS_TOP": "chn_top",
            "VIEWS_SDC": model_sdcs[grade], "VIEWS_SPEF": options.spefs[corner],
            "VIEWS_PORTS": os.path.join(options.work, f"model_flat_{label}.ports")},
            os.path.join(options.work, f"model_flat_{label}.log"))
    outcomes = run_all(options, sessions)

    for mode, grade in options.sdc_keys:
        for corner in CORNERS:
            key = f"sdc_{mode}_{grade}_{corner}"
            if key in outcomes:
                run(key, check_sdc_timing, mode, grade, corner, outcomes[key], sdc_table)

    probes = {}
    for corner, grade in model_keys:
        label = f"{corner}_{grade}"
        flat = outcomes[f"model_flat_{label}"]
        if isinstance(flat, Exception):
            continue
        try:
            sdc = probe_constraints(options, corner, grade,
                                    port_rows(os.path.join(options.work, f"model_flat_{label}.ports")))
        except CheckFailed as failure:
            outcomes[f"model_flat_{label}"] = failure
            continue
        probes[f"model_probe_{label}"] = ("views_ports.tcl", {
            "VIEWS_LIBS": f"{options.libs[corner][0]} {options.models[corner]}",
            "VIEWS_NETLIST": os.path.join(options.work, "views_probe.v"), "VIEWS_TOP": "views_probe",
            "VIEWS_SDC": sdc, "VIEWS_PORTS": os.path.join(options.work, f"model_probe_{label}.ports")},
            os.path.join(options.work, f"model_probe_{label}.log"))
    outcomes.update(run_all(options, probes))
    for corner in CORNERS:
        run(f"liberty_{corner}", check_liberty, corner, options.models[corner])
    for corner, grade in model_keys:
        label = f"{corner}_{grade}"
        run(f"model_{label}", check_model, corner, grade, outcomes[f"model_flat_{label}"],
            outcomes.get(f"model_probe_{label}", CheckFailed("the probe was not run")), model_table)

    unknown = sorted(wanted - {name for name, _, _ in results}) if wanted is not None else []
    if not results or unknown:
        print(f"FAIL  no check named {', '.join(unknown) or options.only}")
        return 1
    width = max(len(name) for name, _, _ in results)
    for name, verdict, detail in results:
        print(f"{verdict}  {name:<{width}}  {detail}")
    failed = [name for name, verdict, _ in results if verdict != "PASS"]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    for grade in options.grades:
        path = os.path.join(options.signoff[grade], "report.json")
        try:
            with open(path) as report_file:
                misses = signoff_misses(json.load(report_file), path)
        except (CheckFailed, OSError, ValueError):
            continue
        if misses:
            print(f"note: the chn-{grade} sign-off run misses timing, which these checks do not judge: "
                  + "; ".join(misses))

    for lines, path in parasitics_report:
        print(f"\nParasitics against sign-off, the ten longest nets (all {LONGEST_NETS} in {path})\n")
        print("\n".join(lines))
    if sdc_table:
        print("\nWorst port slack by group, sign-off against the stand-alone constraints (ns)\n")
        print(f"{'Mode':<6} {'Grade':<9} {'Corner':<16} {'Ports':<17} {'Check':<6} {'Sign-off':>9} {'Stand-alone':>11} "
              f"{'Diff (ps)':>9}")
        for row in sdc_table:
            print(f"{row[0]:<6} {row[1]:<9} {row[2]:<16} {row[3]:<17} {row[4]:<6} {row[5]:9.4f} {row[6]:11.4f} "
                  f"{row[7]:9.2f}")
    if model_table:
        print("\nWorst port slack by group, flat block against the timing model (ns)\n")
        print(f"{'Corner':<16} {'Grade':<9} {'Ports':<17} {'Check':<6} {'Block':>8} {'Model':>8} {'Largest diff (ps)':>18}")
        grouped = collections.OrderedDict()
        for corner, grade, group, port, check, block, model, difference in model_table:
            entry = grouped.setdefault((corner, grade, group, check), [None, None, 0.0])
            entry[0] = block if entry[0] is None else min(entry[0], block)
            entry[1] = model if entry[1] is None else min(entry[1], model)
            entry[2] = difference if abs(difference) > abs(entry[2]) else entry[2]
        order = [group for group, _ in PORT_GROUPS]
        corners = list(CORNERS.values())
        for (corner, grade, group, check), (block, model, difference) in sorted(
                grouped.items(), key=lambda item: (corners.index(item[0][0]), options.grades.index(item[0][1]),
                                                   order.index(item[0][2]), item[0][3] != "setup")):
            print(f"{corner:<16} {grade:<9} {group:<17} {check:<6} {block:8.4f} {model:8.4f} {difference:18.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
