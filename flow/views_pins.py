#!/usr/bin/env python3
# =============================================================================
# views_pins.py  Pin table of the routed block for the integration notes
# =============================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYOUT = "build/flow/results/ihp-sg13g2/chn_top/eco/6_final.def"
OUTPUT = "doc/pins.rst"
EDGE_UM = 1.0
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and section):
        raise InputError(f"{path}: no UNITS, DIEAREA, DESIGN or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    pins = []
    for statement in section.group(2).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise InputError(f"{path}: unparsed pin statement {' '.join(words[:4])}")
        pins.append(read_pin(words, scale))
    if len(pins) != int(section.group(1)):
        raise InputError(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")
    return design.group(1), box, pins


def read_pin(words, scale):
    pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"pin {pin['name']}: unexpected {words[index]}")
        keyword = words[index + 1]
        if keyword == "NET":
            index += 3
        elif keyword == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif keyword == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            shapes = []
            index += 2
        elif keyword == "LAYER":
            values = [int(value) / scale for value in words[index + 3:index + 7]]
            shapes.append((words[index + 2], *values))
            index += 7
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = (int(value) / scale for value in words[index + 2:index + 4])
            orient = words[index + 4]
            pin["ports"].append([place(shape, x, y, orient) for shape in shapes])
            index += 5
        else:
            raise InputError(f"pin {pin['name']}: unhandled field {keyword}")
    if pin["direction"] not in DIRECTIONS or not pin["ports"] or not all(pin["ports"]):
        raise InputError(f"pin {pin['name']}: no direction, or a port without placed shapes")
    return pin


def place(shape, x, y, orient):
    layer, x0, y0, x1, y1 = shape
    turns = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
             "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u),
             "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
             "FE": lambda u, v: (v, u), "FW": lambda u, v: (-v, -u)}
    if orient not in turns:
        raise InputError(f"unknown orientation {orient}")
    corners = [turns[orient](u, v) for u, v in ((x0, y0), (x1, y1))]
    return (layer, x + min(u for u, _ in corners), y + min(v for _, v in corners),
            x + max(u for u, _ in corners), y + max(v for _, v in corners))


# -----------------------------------------------------------------------------
# Pins by side
# -----------------------------------------------------------------------------
def side(box, x, y):
    left, bottom, right, top = box
    sides = [name for name, near in (("west", x - left), ("east", right - x),
                                     ("south", y - bottom), ("north", top - y)) if near <= EDGE_UM]
    if len(sides) != 1:
        raise InputError(f"pin at ({x:.2f}, {y:.2f}) lies on no single edge of the die")
    return sides[0]


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(box, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]) != 1:
            raise InputError(f"pin {pin['name']}: a signal pin with more than one shape")
        layer, x0, y0, x1, y1 = pin["ports"][0][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        base, bit = split_name(pin["name"])
        rows.append({"name": pin["name"], "base": base, "bit": bit,
                     "direction": DIRECTIONS[pin["direction"]], "side": side(box, x, y),
                     "layer": layer, "x": x, "y": y})
    rows.sort(key=lambda row: (row["base"], -1 if row["bit"] is None else row["bit"]))
    return rows


def span(values):
    low, high = min(values), max(values)
    return f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"


# A bus is one row when its bits share direction, side and layer, and is
# split where they do not.
def group_rows(rows):
    groups = []
    for row in rows:
        key = (row["base"], row["direction"], row["side"], row["layer"])
        if row["bit"] is not None and groups and groups[-1]["key"] == key:
            groups[-1]["rows"].append(row)
        else:
            groups.append({"key": key, "rows": [row]})
    table = []
    for group in groups:
        base, direction, edge, layer = group["key"]
        members = group["rows"]
        bits = [row["bit"] for row in members]
        if bits[0] is None:
            name = base
        elif len(bits) == 1:
            name = f"{base}[{bits[0]}]"
        elif bits == list(range(bits[0], bits[-1] + 1)):
            name = f"{base}[{bits[-1]}:{bits[0]}]"
        else:
            name = f"{base}[{','.join(str(bit) for bit in reversed(bits))}]"
        table.append([name, direction, edge, layer,
                      span([row["x"] for row in members]), span([row["y"] for row in members])])
    return table


def supply_rows(pins):
    table = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        layers = sorted({shape[0] for shape in shapes})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        steps = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
        pitch = ", ".join(f"{step:.2f}" for step in sorted(steps)) or "--"
        table.append([pin["name"], DIRECTIONS[pin["direction"]], ", ".join(layers), str(len(shapes)),
                      ", ".join(f"{width:.2f}" for width in sorted(widths)),
                      f"{centres[0]:.2f} to {centres[-1]:.2f}", pitch,
                      f"{min(shape[2] for shape in shapes):.2f} to {max(shape[4] for shape in shapes):.2f}"])
    return table


# -----------------------------------------------------------------------------
# reStructuredText
# -----------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_rst(path, layout, digest, design, box, pins):
    signals = signal_rows(box, pins)
    supplies = supply_rows(pins)
    if not signals or not supplies:
        raise InputError("the DEF has no signal pins or no supply pins")
    lines = [
        "..",
        "   " + "=" * 76,
        "   pins.rst  Generated by flow/views_pins.py from the routed DEF",
        "   " + "=" * 76,
        "",
        f".. Written from {layout}",
        f"   (sha256 {digest[:16]}), design {design}. Run the generator again after",
        "   a layout change instead of editing this file.",
        "",
    ]
    lines += textwrap.wrap(
        "Positions are the centres of the pin shapes in um from the lower left corner "
        f"of the die, which is {box[2] - box[0]:,.2f} by {box[3] - box[1]:,.2f} um. The signal "
        "pins are listed below by port, with the bits of a bus on one row where they "
        "share an edge and a layer.", 79)
    lines.append("")
    lines += simple_table(["Port", "Dir", "Side", "Layer", "x (um)", "y (um)"], group_rows(signals))
    lines += [
        "",
        "The supply pins are vertical straps over the whole block, summarised below.",
        "",
    ]
    lines += simple_table(["Net", "Dir", "Layer", "Straps", "Width (um)", "x of centres (um)",
                           "Pitch (um)", "y (um)"], supplies)
    lines += [
        "",
        f"Every one of the {len(signals)} signal pins is listed below by bit.",
        "",
    ]
    lines += simple_table(["Pin", "Dir", "Side", "Layer", "x (um)", "y (um)"],
                          [[row["name"], row["direction"], row["side"], row["layer"],
                            f"{row['x']:.2f}", f"{row['y']:.2f}"] for row in signals])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(signals), len(supplies)


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the routed block as reStructuredText.")
    parser.add_argument("--def", dest="layout", default=os.path.join(ROOT, LAYOUT), help="routed DEF")
    parser.add_argument("--output", default=os.path.join(ROOT, OUTPUT), help="table to write")
    args = parser.parse_args()

    try:
        with open(args.layout, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        design, box, pins = read_def(args.layout)
        layout = os.path.relpath(os.path.abspath(args.layout), ROOT)
        signals, supplies = write_rst(args.output, layout, digest, design, box, pins)
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"FAIL pins: {error}")
        return 1
    print(f"PASS pins: {signals} signal pins and {supplies} supply nets written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
