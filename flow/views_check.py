#!/usr/bin/env python3
# =============================================================================
# views_check.py  Checks of the hand-off views against the layout
# =============================================================================

import argparse
import collections
import filecmp
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_PIN_LAYER = "TopMetal1"

# Every functional output is launched by one clock, and every registered
# input is checked against it. rst_n also feeds the cfg_clk synchronizer.
CLK_PORTS = re.compile(r"^(adc_\w+|dl_\w+|rst_n|scan_in|scan_out\[[0-8]\])")
CFG_CLK_PORTS = re.compile(r"^(cfg_(?!clk$)\w+|scan_out\[9\])")
CONSTANT_PORTS = {"test_mode", "scan_en"}
CLOCK_PORTS = {"clk", "cfg_clk"}


class CheckFailed(Exception):
    pass


def bit_name(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_def_pins(path):
    """Die box and pins of a DEF: name -> direction, use, shapes in DBU."""
    text = []
    die = None
    units = None
    with open(path) as layout:
        in_pins = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line)
    if units is None or die is None or not text:
        raise CheckFailed(f"{path}: no units, die area or pins section")

    pins = {}
    for statement in " ".join(text).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckFailed(f"{path}: unparsed pin statement {statement.strip()[:60]!r}")
        name = bit_name(tokens[1])
        pin = {"direction": None, "use": "SIGNAL", "shapes": collections.Counter()}
        ports = []
        position = 2
        while position < len(tokens):
            word = tokens[position]
            if word == "DIRECTION":
                pin["direction"] = tokens[position + 1]
            elif word == "USE":
                pin["use"] = tokens[position + 1]
            elif word == "PORT":
                ports.append({"shapes": [], "origin": None})
            elif word == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "origin": None})
                layer = tokens[position + 1]
                start = tokens.index("(", position)
                x1, y1, x2, y2 = (int(tokens[index]) for index in (start + 1, start + 2, start + 5, start + 6))
                ports[-1]["shapes"].append((layer, x1, y1, x2, y2))
                position = start + 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                start = tokens.index("(", position)
                orientation = tokens[start + 4]
                if orientation != "N":
                    raise CheckFailed(f"{path}: pin {name} has orientation {orientation}, which this check does not handle")
                ports[-1]["origin"] = (int(tokens[start + 1]), int(tokens[start + 2]))
                position = start + 5
                continue
            elif word in ("POLYGON", "VIA"):
                raise CheckFailed(f"{path}: pin {name} has a {word}, which this check does not handle")
            position += 1
        for port in ports:
            if port["origin"] is None:
                raise CheckFailed(f"{path}: pin {name} has an unplaced port")
            x0, y0 = port["origin"]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                pin["shapes"][(layer, x0 + x1, y0 + y1, x0 + x2, y0 + y2)] += 1
        pins[name] = pin
    return units, die, pins


def read_lef_macro(path, units):
    """Size, pins and obstructions of the one macro in a LEF, in DBU."""
    macro = {"name": None, "size": None, "pins": {}, "obs": collections.defaultdict(list)}
    scope = []
    layer = None
    pin = None

    def dbu(value):
        return int(round(float(value) * units))

    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro["name"] is not None:
                    raise CheckFailed(f"{path}: more than one macro")
                macro["name"] = words[1]
                scope.append("MACRO")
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
            elif keyword in ("POLYGON", "VIA") and scope[-1:] in (["PORT"], ["OBS"]):
                raise CheckFailed(f"{path}:{number}: {keyword} is not handled by this check")
            elif keyword == "END" and scope:
                if scope[-1] in ("PORT", "OBS") and len(words) == 1:
                    scope.pop()
                elif scope[-1] == "PIN" and len(words) == 2:
                    scope.pop()
                elif scope[-1] == "MACRO" and len(words) == 2:
                    scope.pop()
    if macro["name"] is None or macro["size"] is None or scope:
        raise CheckFailed(f"{path}: no complete macro found")
    return macro


def read_netlist_ports(path):
    """Bit-level ports of the module chn_top: name -> INPUT or OUTPUT."""
    ports = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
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
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    if module != "chn_top" or not ports:
        raise CheckFailed(f"{path}: module chn_top with ports not found")
    return ports


def read_spef(path):
    """Design name, ports and net capacitances of a SPEF file."""
    design = None
    names = {}
    ports = {}
    capacitance = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                capacitance[names.get(net, net)] = float(total)
                continue
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                if line.split()[1:3] != ["1", "PF"]:
                    raise CheckFailed(f"{path}: capacitance unit {line.strip()!r} is not handled")
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*") and section and not line[1:2].isdigit():
                section = None
            elif section == "names" and line.strip():
                key, value = line.split()[:2]
                names[key] = bit_name(value)
            elif section == "ports" and line.strip():
                name, direction = line.split()[:2]
                ports[bit_name(names.get(name, name))] = direction
    if design is None or not ports or not capacitance:
        raise CheckFailed(f"{path}: design name, ports or nets missing")
    return design, ports, capacitance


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


def read_liberty(root, library, probe, log):
    """Cell names, pins and arcs of a Liberty view, as read back by OpenSTA."""
    environment = dict(os.environ, VIEWS_LIBERTY=library, VIEWS_PROBE=probe)
    script = os.path.join(root, "flow", "views_liberty.tcl")
    result = subprocess.run(["sta", "-no_init", "-exit", script], env=environment,
                            capture_output=True, text=True, timeout=600)
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^(Error|Warning)", result.stdout + result.stderr, re.M):
        raise CheckFailed(f"OpenSTA reading {os.path.basename(library)} ended with {result.returncode} or reported errors (see {log})")
    cells, pins, arcs = [], {}, collections.defaultdict(list)
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["cell"]:
            cells.append(words[1])
        elif words[:1] == ["pin"]:
            pins[bit_name(words[1])] = words[2].upper()
        elif words[:1] == ["arc"]:
            source, target, role = words[1], bit_name(words[2]), words[3]
            arcs[(source, target, role)].append([float(value) for value in words[4:8]])
    return cells, pins, arcs


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def compare_names(expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing or extra:
        raise CheckFailed(f"{what}: missing {missing[:5]}, extra {extra[:5]}")


def check_copies(options):
    pairs = [("chn_top.gds", options.layout + ".gds"), ("chn_top.v", options.layout + ".v"),
             ("chn_top_func.sdc", os.path.join(options.constraints, "chn_func.sdc")),
             ("chn_top_shift.sdc", os.path.join(options.constraints, "chn_shift.sdc"))]
    for view, source in pairs:
        if not filecmp.cmp(os.path.join(options.views, view), source, shallow=False):
            raise CheckFailed(f"{view} differs from {source}")
    return f"{len(pairs)} files equal their sources"


def check_gds(options, die):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(os.path.join(options.views, "chn_top.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["chn_top"]:
        raise CheckFailed(f"top cells {tops}")
    box = layout.top_cell().dbbox()
    width, height = (die[2] - die[0]) / options.units, (die[3] - die[1]) / options.units
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        raise CheckFailed(f"layout box {box} exceeds the die {width} x {height} um")
    return f"top cell chn_top, box {box.width():.2f} x {box.height():.2f} um within the die"


def check_lef(options, die, def_pins):
    macro = read_lef_macro(os.path.join(options.views, "chn_top.lef"), options.units)
    if macro["name"] != "chn_top":
        raise CheckFailed(f"macro {macro['name']}")
    if die[:2] != [0, 0] or macro["size"] != (die[2], die[3]):
        raise CheckFailed(f"size {macro['size']} against die {die}")
    compare_names(def_pins, macro["pins"], "LEF pins against DEF pins")

    shapes = 0
    for name, pin in def_pins.items():
        other = macro["pins"][name]
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                raise CheckFailed(f"{name}: {key} {other[key]} in the LEF, {pin[key]} in the DEF")
        if pin["shapes"] != other["shapes"]:
            raise CheckFailed(f"{name}: LEF shapes {sorted(other['shapes'])[:2]} differ from DEF shapes {sorted(pin['shapes'])[:2]}")
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {SUPPLY_PIN_LAYER}:
                raise CheckFailed(f"supply pin {name} on {sorted(layers)}")
        elif not layers or not layers <= SIGNAL_PIN_LAYERS:
            raise CheckFailed(f"signal pin {name} on {sorted(layers)}")
        shapes += sum(pin["shapes"].values())

    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if supplies != ["VDD", "VSS"]:
        raise CheckFailed(f"supply pins {supplies}")

    full_die = (0, 0, die[2], die[3])
    if sorted(macro["obs"]) != sorted(BLOCKED_LAYERS):
        raise CheckFailed(f"obstructions on {sorted(macro['obs'])}, not {BLOCKED_LAYERS}")
    for layer, boxes in macro["obs"].items():
        if full_die not in boxes:
            raise CheckFailed(f"obstruction on {layer} does not cover the die")
    return f"{len(def_pins)} pins and {shapes} shapes equal the DEF's, obstructions on Metal1 to Metal5"


def check_netlist(options, signal_pins):
    ports = read_netlist_ports(os.path.join(options.views, "chn_top.v"))
    compare_names(signal_pins, ports, "netlist ports against DEF pins")
    wrong = [name for name, direction in ports.items() if direction != signal_pins[name]]
    if wrong:
        raise CheckFailed(f"directions differ on {wrong[:5]}")
    return f"{len(ports)} ports equal the DEF's signal pins"


def check_spef(options, signal_pins):
    totals = {}
    counts = {}
    for corner in CORNERS:
        design, ports, capacitance = read_spef(os.path.join(options.views, f"chn_top_{corner}.spef"))
        if design != "chn_top":
            raise CheckFailed(f"{corner}: design {design}")
        compare_names(signal_pins, ports, f"{corner} SPEF ports against DEF pins")
        letters = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
        wrong = [name for name, direction in ports.items() if direction != letters[signal_pins[name]]]
        if wrong:
            raise CheckFailed(f"{corner}: port directions differ on {wrong[:5]}")
        totals[corner] = sum(capacitance.values())
        counts[corner] = len(capacitance)
    if counts["slow"] != counts["fast"]:
        raise CheckFailed(f"net counts differ: {counts}")
    if not totals["slow"] > totals["fast"]:
        raise CheckFailed(f"slow total capacitance {totals['slow']:.1f} pF is not above fast {totals['fast']:.1f} pF")
    return (f"{counts['slow']} nets at each corner, total capacitance {totals['slow']:.1f} pF slow, "
            f"{totals['fast']:.1f} pF fast")


def expected_clock(name):
    if name in CLOCK_PORTS or name in CONSTANT_PORTS:
        return None
    if CFG_CLK_PORTS.match(name):
        return "cfg_clk"
    if CLK_PORTS.match(name):
        return "clk"
    raise CheckFailed(f"no clock is expected for port {name}")


def check_liberty(options, signal_pins, corner, readings):
    library = os.path.join(options.views, f"chn_top_{CORNERS[corner]}.lib")
    probe = os.path.join(options.work, "views_probe.v")
    log = os.path.join(options.work, f"liberty_{corner}.log")
    cells, pins, arcs = read_liberty(options.root, library, probe, log)
    if cells != ["chn_top"]:
        raise CheckFailed(f"cells {cells}")
    compare_names(signal_pins, pins, "Liberty pins against DEF pins")
    wrong = [name for name, direction in pins.items() if direction != signal_pins[name]]
    if wrong:
        raise CheckFailed(f"directions differ on {wrong[:5]}")

    for name, direction in signal_pins.items():
        clock = expected_clock(name)
        roles = ["Reg_Clk_to_Q"] if direction == "OUTPUT" else ["setup", "hold"]
        if clock is None:
            stray = [key for key in arcs if name in key[:2] and key[0] != key[1]]
            if name in CONSTANT_PORTS and stray:
                raise CheckFailed(f"{name} is held constant but has arcs {stray[:2]}")
            continue
        for role in roles:
            values = arcs.get((clock, name, role))
            if not values or any(abs(value) > 100 for group in values for value in group):
                raise CheckFailed(f"no usable {role} arc from {clock} to {name}")

    readings[corner] = arcs
    count = sum(len(groups) for groups in arcs.values())
    clock_to_output = max(max(group[:2]) for group in arcs[("clk", "dl_valid", "Reg_Clk_to_Q")])
    period = max(group[0] for group in arcs.get(("clk", "clk", "period"), [[float("nan")]]))
    return (f"cell chn_top, {len(pins)} pins, {count} arcs, clk to dl_valid {clock_to_output:.3f} ns, "
            f"clk period {period:.3f} ns")


def check_corner_order(signal_pins, readings):
    if set(readings) != set(CORNERS):
        raise CheckFailed("a Liberty view could not be read")
    compared = 0
    worst = None
    for name, direction in signal_pins.items():
        clock = expected_clock(name)
        if direction != "OUTPUT" or clock is None:
            continue
        key = (clock, name, "Reg_Clk_to_Q")
        slow = [value for group in readings["slow"][key] for value in group]
        fast = [value for group in readings["fast"][key] for value in group]
        for side in (max, min):
            if not side(fast) < side(slow):
                raise CheckFailed(f"{name}: fast {side.__name__} clock-to-output {side(fast):.3f} ns "
                                  f"is not below slow {side(slow):.3f} ns")
        ratio = max(fast) / max(slow)
        if worst is None or ratio > worst[0]:
            worst = (ratio, name, max(fast), max(slow))
        compared += 1
    ratio, name, fast, slow = worst
    return f"{compared} outputs, largest fast to slow ratio {ratio:.2f} ({name}: {fast:.3f} against {slow:.3f} ns)"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--layout", required=True, help="the final layout's path without its extension")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    options.root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(options.work, exist_ok=True)

    results = []

    def run(name, check, *arguments):
        try:
            results.append((name, "PASS", check(*arguments)))
        except CheckFailed as failure:
            results.append((name, "FAIL", str(failure)))
        except Exception as failure:
            results.append((name, "FAIL", f"could not run: {failure!r}"))

    try:
        options.units, die, def_pins = read_def_pins(options.layout + ".def")
    except Exception as failure:
        print(f"FAIL  cannot read the layout's DEF pins: {failure}")
        return 1
    signal_pins = {name: pin["direction"] for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    write_probe(os.path.join(options.work, "views_probe.v"), signal_pins)

    readings = {}
    run("copies", check_copies, options)
    run("gds", check_gds, options, die)
    run("lef", check_lef, options, die, def_pins)
    run("netlist", check_netlist, options, signal_pins)
    run("spef", check_spef, options, signal_pins)
    for corner in CORNERS:
        run(f"liberty_{corner}", check_liberty, options, signal_pins, corner, readings)
    run("clock_to_output", check_corner_order, signal_pins, readings)

    width = max(len(name) for name, _, _ in results)
    for name, verdict, detail in results:
        print(f"{verdict}  {name:<{width}}  {detail}")
    failed = [name for name, verdict, _ in results if verdict != "PASS"]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
