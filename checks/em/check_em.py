#!/usr/bin/env python3
# ============================================================================
# check_em.py  Power grid DC current density against the LEF
# ============================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RUN = "build/signoff/full2"
NETS = ("VDD", "VSS")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The technology LEF's DCCURRENTDENSITY figures are those of the SG13G2
# Process Specification (section 2.15), which holds them for 11 years at
# 105 C. The block's slow corner is 125 C, and no derating is applied here.
TECH_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
TEMPERATURE_NOTE = "limits from the technology LEF hold for 105 C (11 years), not derated to 125 C"

BUCKET_UM = 10.0
MATCH_UM = 0.002
VIA_REACH_UM = 2.0


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())

    # A layer or via definition opens on a line of its own. Layer names
    # inside VIA and MACRO bodies always end with a semicolon.
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        layer = {"type": None, "width": None, "table": None}
        pending = None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and pending is None:
                layer["width"] = float(words[1])
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                if len(words) == 3:
                    layer["table"] = [(0.0, float(words[2]))]
                elif len(words) > 3 and words[2] in ("WIDTH", "CUTAREA"):
                    pending = [float(value) for value in words[3:]]
                else:
                    raise InputError(f"{path}: unparsed DCCURRENTDENSITY of {name}")
            elif words[0] == "TABLEENTRIES" and pending is not None:
                values = [float(value) for value in words[1:]]
                if len(values) != len(pending):
                    raise InputError(f"{path}: DCCURRENTDENSITY table of {name} is ragged")
                layer["table"] = list(zip(pending, values))
                pending = None
        if pending is not None:
            raise InputError(f"{path}: DCCURRENTDENSITY of {name} has no TABLEENTRIES")
        if layer["type"] in ("ROUTING", "CUT"):
            layers[name] = layer
    if not layers:
        raise InputError(f"{path}: no routing or cut layer")

    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        current = None
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current is not None:
                shapes.append((current, *[float(value) for value in words[1:5]]))
        vias[name] = lef_via(shapes, layers)
    return layers, vias


def lef_via(shapes, layers):
    cuts = [shape for shape in shapes if layers.get(shape[0], {}).get("type") == "CUT"]
    if not cuts or len({shape[0] for shape in cuts}) != 1:
        return None
    first = cuts[0]
    return {"cut": first[0], "cuts": len(cuts),
            "cut_area": (first[3] - first[1]) * (first[4] - first[2]),
            "cut_box": (min(shape[1] for shape in cuts), min(shape[2] for shape in cuts),
                        max(shape[3] for shape in cuts), max(shape[4] for shape in cuts)),
            "shapes": [shape for shape in shapes if shape[0] != first[0]]}


# Limit at a width (um) or a cut area (um2). Between two table points the
# lower entry is taken, which errs on the safe side.
def density_limit(table, size):
    below = [value for point, value in table if point <= size]
    above = [value for point, value in table if point >= size]
    candidates = below[-1:] + above[:1]
    return min(candidates) if candidates else table[0][1]


# ----------------------------------------------------------------------------
# Layout: supply wiring and vias from the DEF
# ----------------------------------------------------------------------------
def def_sections(handle, wanted):
    section = None
    tokens = []
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in wanted:
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        for word in words:
            if word == ";":
                yield section, tokens
                tokens = []
            else:
                tokens.append(word)


def def_via(tokens, dbu, layers):
    name = tokens[1]
    fields = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"unparsed via {name}")
        keyword = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        values = tokens[index + 2:end]
        if keyword == "RECT":
            numbers = [int(value) / dbu for value in values[1:] if value not in ("(", ")")]
            rects.append((values[0], *numbers))
        elif keyword in ("POLYGON", "PATTERN"):
            raise InputError(f"via {name}: {keyword} is not handled")
        else:
            fields[keyword] = values
        index = end

    if rects:
        via = lef_via([(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                             for layer, x0, y0, x1, y1 in rects], layers)
        if via is None:
            raise InputError(f"via {name}: no single cut layer")
        return via

    try:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) / dbu for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) / dbu for value in fields["CUTSPACING"])
        enclosure = [int(value) / dbu for value in fields["ENCLOSURE"]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) / dbu for value in fields.get("ORIGIN", ["0", "0"]))
        offset = [int(value) / dbu for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise InputError(f"via {name}: unparsed rule fields ({error})")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y))
    return {"cut": cut, "cuts": rows * columns, "cut_area": cut_x * cut_y,
            "cut_box": (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y),
            "shapes": shapes}


def read_layout(path, nets, layers, lef_vias):
    with open(path) as handle:
        dbu = None
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
                break
        if dbu is None:
            raise InputError(f"{path}: no UNITS")

        # The DEF defines its vias ahead of the wiring that places them
        vias = dict(lef_vias)
        grid = {}
        for section, tokens in def_sections(handle, ("VIAS", "SPECIALNETS")):
            if section == "VIAS":
                vias[tokens[1]] = def_via(tokens, dbu, layers)
            elif tokens[1] in nets:
                grid[tokens[1]] = special_wiring(tokens, dbu, vias)
    missing = [net for net in nets if net not in grid]
    if missing:
        raise InputError(f"{path}: no special wiring for {', '.join(missing)}")
    return grid


def special_wiring(tokens, dbu, vias):
    rects = []
    placed = []
    index = 2
    count = len(tokens)

    def point(index, last):
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        x = last[0] if values[0] == "*" else int(values[0]) / dbu
        y = last[1] if values[1] == "*" else int(values[1]) / dbu
        return index + 1, (x, y)

    while index < count:
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "RECT":
            layer = tokens[index + 2]
            index, first = point(index + 3, None)
            index, second = point(index, first)
            rects.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])))
            continue
        if keyword == "POLYGON":
            raise InputError(f"special net {tokens[1]}: POLYGON is not handled")
        if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 1
            continue

        # Wiring: layer, width, options, then points with vias after them
        index += 3 if keyword == "SHIELD" else 2
        while True:
            layer = tokens[index]
            width = int(tokens[index + 1]) / dbu
            index += 2
            while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            points = []
            last = None
            while index < count and tokens[index] not in ("NEW", "+"):
                if tokens[index] == "(":
                    index, last = point(index, last)
                    points.append(last)
                elif tokens[index] == "MASK":
                    index += 2
                elif tokens[index] == "DO":
                    raise InputError(f"special net {tokens[1]}: via arrays (DO) are not handled")
                else:
                    if tokens[index] not in vias or vias[tokens[index]] is None:
                        raise InputError(f"special net {tokens[1]}: unknown via {tokens[index]}")
                    placed.append((tokens[index], last))
                    index += 1
            for start, end in zip(points, points[1:]):
                if start[0] != end[0] and start[1] != end[1]:
                    raise InputError(f"special net {tokens[1]}: diagonal wire on {layer}")
                half = width / 2
                rects.append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                              max(start[0], end[0]) + half, max(start[1], end[1]) + half))
            if index < count and tokens[index] == "NEW":
                index += 1
                continue
            break

    # Via landing pads count as metal of the grid
    for name, (x, y) in placed:
        for layer, x0, y0, x1, y1 in vias[name]["shapes"]:
            rects.append((layer, x + x0, y + y0, x + x1, y + y1))
    return {"rects": rects, "vias": [(name, x, y, vias[name]) for name, (x, y) in placed]}


# ----------------------------------------------------------------------------
# Spatial lookup
# ----------------------------------------------------------------------------
class Buckets:
    def __init__(self):
        self.cells = collections.defaultdict(list)

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.cells[(column, row)].append((box, item))

    def around(self, x, y):
        return self.cells.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ())

    def near(self, x, y):
        column = int(x // BUCKET_UM)
        row = int(y // BUCKET_UM)
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                yield from self.cells.get((column + step_x, row + step_y), ())


def inside(box, x, y):
    return (box[0] - MATCH_UM <= x <= box[2] + MATCH_UM) and (box[1] - MATCH_UM <= y <= box[3] + MATCH_UM)


# ----------------------------------------------------------------------------
# Current files
# ----------------------------------------------------------------------------
def read_currents(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise InputError(f"{path}:{number}: expected {len(COLUMNS)} columns, got {len(row)}")
            try:
                values = [float(row[column]) for column in (1, 2, 4, 5, 6)]
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable number")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: current or location is not finite")
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not rows:
        raise InputError(f"{path}: no segments")
    return rows


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def judge_net(net, rows, layers, wiring):
    order = list(layers)
    shapes = collections.defaultdict(Buckets)
    for layer, *box in wiring["rects"]:
        shapes[layer].add(tuple(box), None)
    placed = collections.defaultdict(Buckets)
    for name, x, y, via in wiring["vias"]:
        x0, y0, x1, y1 = via["cut_box"]
        placed[via["cut"]].add((x + x0, y + y0, x + x1, y + y1), (name, x, y, via))

    items = []
    via_current = collections.defaultdict(float)
    via_found = {}
    unmatched_vias = []
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                raise InputError(f"{net}: {layer} is not a routing layer of the LEF")
            if layers[layer]["table"] is None:
                raise InputError(f"{net}: {layer} has no DCCURRENTDENSITY in the LEF")
        amps = abs(current)

        if layer0 == layer1:
            width = 0.0
            for box, _ in shapes[layer0].around((x0 + x1) / 2, (y0 + y1) / 2):
                if inside(box, x0, y0) and inside(box, x1, y1):
                    if y0 == y1:
                        across = box[3] - box[1]
                    elif x0 == x1:
                        across = box[2] - box[0]
                    else:
                        across = min(box[2] - box[0], box[3] - box[1])
                    width = max(width, across)
            basis = f"width {width:.2f}"
            if width == 0.0:
                # Links into cell and SRAM pins lie outside the grid's own
                # shapes. They are judged at the layer's minimum width.
                width = layers[layer0]["width"]
                basis = f"min width {width:.2f}"
            limit = density_limit(layers[layer0]["table"], width) * width
            where = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
            items.append((layer0, amps * 1000 / limit, amps * 1000, limit, basis, where))
            continue

        low, high = sorted((order.index(layer0), order.index(layer1)))
        between = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
        if len(between) != 1 or layers[between[0]]["table"] is None:
            raise InputError(f"{net}: no single cut layer with a limit between {layer0} and {layer1}")
        cut = between[0]
        best = None
        for x, y in ((x0, y0), (x1, y1)):
            for box, via in placed[cut].around(x, y):
                if inside(box, x, y):
                    distance = math.hypot(via[1] - x, via[2] - y)
                    if best is None or distance < best[0]:
                        best = (distance, via)

        # The solver also links a via to grid nodes just beyond its cuts
        if best is None:
            for x, y in ((x0, y0), (x1, y1)):
                for box, via in placed[cut].near(x, y):
                    distance = math.hypot(via[1] - x, via[2] - y)
                    if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                        best = (distance, via)
        if best is None:
            unmatched_vias.append((cut, x0, y0, x1, y1, amps))
            continue
        name, x, y, via = best[1]
        via_current[(cut, name, x, y)] += amps
        via_found[(cut, name, x, y)] = via

    # Every link that ends in a via adds to that via's current
    for key, amps in via_current.items():
        cut, name, x, y = key
        via = via_found[key]
        limit = density_limit(layers[cut]["table"], via["cut_area"]) * via["cuts"]
        items.append((cut, amps * 1000 / limit, amps * 1000, limit,
                      f"{via['cuts']} cuts", f"{name} at ({x:.3f}, {y:.3f})"))

    return items, unmatched_vias


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Judge the supply grid's DC current density against the technology LEF.")
    parser.add_argument("currents", nargs="*",
                        default=[os.path.join(ROOT, RUN, "ir", f"{net}.current.csv") for net in NETS],
                        help="NET.current.csv files of a sign-off run")
    parser.add_argument("--def", dest="layout",
                        help="the layout that the run analysed (default: its layout/final.def)")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF")
    args = parser.parse_args()
    layout = args.layout or os.path.join(os.path.dirname(os.path.abspath(args.currents[0])),
                                         os.pardir, "layout", "final.def")

    nets = {}
    for path in args.currents:
        name = os.path.basename(path)
        if not name.endswith(".current.csv"):
            print(f"FAIL input: {path} is not a NET.current.csv file")
            print("0 passed, 1 failed")
            return 1
        nets[name[:-len(".current.csv")]] = path

    try:
        currents = {net: read_currents(path) for net, path in nets.items()}
        layers, lef_vias = read_lef(args.lef)
        wiring = read_layout(layout, set(nets), layers, lef_vias)
        results = {net: judge_net(net, currents[net], layers, wiring[net]) for net in nets}
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    rows = []
    for net, (items, unmatched) in results.items():
        # A via link with no via of the layout nearby means that the layout
        # is not the one that the currents were solved on.
        for cut, x0, y0, x1, y1, amps in unmatched:
            print(f"FAIL {net} {cut} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}): "
                  f"{amps * 1000:.4f} mA through no via of the layout")
            failed += 1

        by_layer = collections.defaultdict(list)
        for item in items:
            by_layer[item[0]].append(item)
            if item[1] > 1.0:
                layer, ratio, current, limit, basis, where = item
                print(f"FAIL {net} {layer} {where}: {current:.4f} mA against {limit:.4f} mA "
                      f"({basis}), ratio {ratio:.3f}")
                failed += 1
            else:
                passed += 1
        for layer in (name for name in layers if name in by_layer):
            for kind in ("grid", "outside"):
                members = [item for item in by_layer[layer]
                           if item[4].startswith("min width") == (kind == "outside")]
                if members:
                    worst = max(members, key=lambda item: item[1])
                    rows.append((net, layer, kind, len(members), *worst[1:]))

    print(f"{'net':<4} {'layer':<10} {'kind':<8} {'items':>7} {'worst':>7} {'current_mA':>11} "
          f"{'limit_mA':>9}  {'basis':<19} segment")
    for net, layer, kind, count, ratio, current, limit, basis, where in rows:
        print(f"{net:<4} {layer:<10} {kind:<8} {count:>7} {ratio:>7.4f} {current:>11.5f} "
              f"{limit:>9.4f}  {basis:<19} {where}")
    print("note: 'outside' links lie in no grid shape of the layout (links into cell and SRAM pins), "
          "and are judged at the layer's minimum width")
    for net, layer, kind, count, ratio, current, limit, basis, where in rows:
        if current < 1e-6:
            print(f"note: {net} {layer} carries under 1 nA in this file (a layer fed as the source "
                  f"carries none), so its limit is not exercised")
    print(f"note: {TEMPERATURE_NOTE}")
    print(f"checked {', '.join(os.path.relpath(os.path.abspath(path), ROOT) for path in nets.values())} "
          f"on {os.path.relpath(os.path.abspath(layout), ROOT)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
