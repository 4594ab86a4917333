#!/usr/bin/env python3
# =============================================================================
# floorplan_image.py  Floorplan picture of a placed or routed DEF
# =============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# -----------------------------------------------------------------------------
# Units, colours and labels
# -----------------------------------------------------------------------------
# A unit owns the cells under its top-level instances. Synthesis names only
# the registers after their instance, so every other gate takes the unit
# that most of its nets belong to.
UNITS = [
    ("input",      "#1f4e9c", ("u_input", "u_queue")),
    ("polyphase",  "#4c9be8", ("u_polyphase", "u_channel_gate")),
    ("FFT",        "#9b6bd6", ("u_fft",)),
    ("echo",       "#e8a33c", ("u_echo",)),
    ("compressor", "#3fae8f", ("u_compressor", "u_comp_gate")),
    ("replica",    "#d96fa8", ("u_replica",)),
    ("quantizer",  "#8cc63f", ("u_quantizer", "u_quant_gate")),
    ("packer",     "#f0d040", ("u_packer",)),
    ("output",     "#e5622e", ("u_output",)),
    ("registers",  "#8b5a2b", ("u_regs", "u_cfg_port", "u_cfg_reset_sync",
                               "u_core_reset_sync", "u_core_reset_cfg_sync")),
]
UNIT_OF_PREFIX = {prefix: name for name, _, prefixes in UNITS for prefix in prefixes}

OTHER_COLOUR  = "#d4d4d4"
SLICE_COLOUR  = "#101010"
SPARE_COLOUR  = "#e00000"
OUTLINE_COLOUR = "#404040"
TEXT_COLOUR   = "#000000"
MACRO_COLOURS = {"echo buffer": "#c9d6e8", "output FIFO": "#f3dfae", "replica store": "#f2c9dd"}

# Buffer trees of the clocks, the resets and the scan enable serve every
# unit, so they are drawn apart.
TREE_PREFIXES = ("clkbuf_", "clock_", "sram_clock_", "core_reset_buffer_", "scan_en_buffer_")

# A net that reaches more gates than this is a clock, reset, enable or
# select, and says nothing about the unit of a gate on it.
VOTING_FANOUT = 24

# Spare clusters are drawn at least this large so that they show at a
# README's width.
SPARE_MARK_UM = 16.0

LEGEND_HEIGHT_UM = 260.0
LABEL_HEIGHT_UM = 42.0


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------
def read_sizes(paths):
    """Width and height of every MACRO of the given LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die box, components and each net's instances of a DEF."""
    die = None
    units = 1000.0
    components = {}
    nets = []
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)"
                           r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    net = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                if not line.lstrip().startswith("- "):
                    continue
                match = component.match(line)
                if not match:
                    sys.exit(f"FAIL {path}: unplaced or unread component: {line.strip()}")
                name, master, x, y, orient = match.groups()
                components[unescape(name)] = (master, float(x) / units, float(y) / units, orient)
            elif section == "nets":
                if line.startswith("END NETS"):
                    section = None
                    continue
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = {"name": unescape(stripped.split()[1]), "instances": []}
                    nets.append(net)
                if net is not None and not stripped.startswith("+") and "(" in stripped:
                    net["instances"].extend(unescape(name) for name in connection.findall(stripped)
                                            if name != "PIN")
                if net is not None and (stripped.startswith("+") or stripped.rstrip().endswith(";")):
                    # Routing follows the connections, so the rest of the
                    # net is skipped.
                    net = None
    if die is None or not components:
        sys.exit(f"FAIL {path}: no die area or no placed components")
    return die, components, nets


def cell_box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# -----------------------------------------------------------------------------
# Units of the gates
# -----------------------------------------------------------------------------
def prefix_unit(name):
    return UNIT_OF_PREFIX.get(name.split(".", 1)[0])


def assign_units(components, nets):
    unit = {}
    trees = {name for name in components if name.startswith(TREE_PREFIXES)}
    for name in components:
        owner = prefix_unit(name)
        if owner:
            unit[name] = owner

    votes = collections.defaultdict(collections.Counter)
    for net in nets:
        members = net["instances"]
        if len(members) > VOTING_FANOUT:
            continue
        owners = collections.Counter(unit[member] for member in members if member in unit)
        named = prefix_unit(net["name"])
        if named:
            owners[named] += 1
        if not owners:
            continue
        for member in members:
            if member not in unit and member not in trees:
                votes[member].update(owners)

    # Gates with no named neighbour take their neighbours' vote in later
    # rounds, which reach the middle of the adder trees.
    while votes:
        for member, counter in votes.items():
            unit[member] = counter.most_common(1)[0][0]
        votes = collections.defaultdict(collections.Counter)
        for net in nets:
            members = net["instances"]
            if len(members) > VOTING_FANOUT:
                continue
            owners = collections.Counter(unit[member] for member in members if member in unit)
            if not owners:
                continue
            for member in members:
                if member not in unit and member not in trees:
                    votes[member].update(owners)
    return unit


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
def label(region, layout, text, x, y, height, centred=True):
    generator = db.TextGenerator.default_generator()
    shape = generator.text(text, layout.dbu, height)
    box = shape.bbox()
    dx = int(round(x / layout.dbu)) - (box.center().x if centred else box.left)
    dy = int(round(y / layout.dbu)) - box.center().y
    region.insert(shape.moved(dx, dy))


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a LEF file with cell sizes")
    parser.add_argument("--slice-sites", required=True, help="the slice placement's table of sites")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, nets = read_def(args.def_path)
    unit = assign_units(components, nets)

    with open(args.slice_sites) as table:
        rows = [line.split() for line in table]
    slice_names = {unescape(row[0]) for row in rows[1:] if row}
    if rows[0][:1] != ["instance"] or not slice_names:
        sys.exit(f"FAIL {args.slice_sites}: no slice sites")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chn_top")
    regions = collections.defaultdict(db.Region)

    def add(layer, box):
        regions[layer].insert(db.Box(int(box.left / layout.dbu), int(box.bottom / layout.dbu),
                                     int(box.right / layout.dbu), int(box.top / layout.dbu)))

    # Cells by unit, slice registers, spares and macros
    macros = []
    spare_boxes = collections.defaultdict(db.DBox)
    missing = set()
    drawn = drawn_by_unit = 0
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            missing.add(master)
            continue
        box = cell_box(sizes, master, x, y, orient)
        if master.startswith("RM_IHPSG13"):
            macros.append((name, box))
        elif name.startswith("spare_c"):
            cluster = name.split("_")[1]
            spare_boxes[cluster] += box
        elif master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        elif name in slice_names:
            add("slice", box)
        elif name in unit:
            add(unit[name], box)
        else:
            add("other", box)
        drawn += 1
        drawn_by_unit += name in unit
    if missing:
        sys.exit(f"FAIL no LEF size for {', '.join(sorted(missing))}")
    if len(macros) != 10:
        sys.exit(f"FAIL {len(macros)} SRAMs in {args.def_path}, not 10")
    found = slice_names & components.keys()
    if len(found) != len(slice_names):
        sys.exit(f"FAIL {len(slice_names) - len(found)} slice registers are not in {args.def_path}")

    for cluster, box in spare_boxes.items():
        grow_x = max(0.0, (SPARE_MARK_UM - box.width()) / 2)
        grow_y = max(0.0, (SPARE_MARK_UM - box.height()) / 2)
        add("spare", box.enlarged(grow_x, grow_y))

    for name, box in macros:
        if name.startswith("u_echo"):
            kind = "echo buffer"
            text = "echo " + re.search(r"\[(\d+)\]", name).group(1)
        elif name.startswith("u_output"):
            kind, text = "output FIFO", "FIFO"
        else:
            kind, text = "replica store", "replica"
        add(kind, box)
        label(regions["text"], layout, text, box.center().x, box.center().y, LABEL_HEIGHT_UM)

    add("outline", die)

    # Legend below the die
    entries = [(name, name, colour) for name, colour, _ in UNITS]
    entries += [("other", "clock, reset, scan trees", OTHER_COLOUR), ("slice", "slice-placed registers", SLICE_COLOUR),
                ("spare", f"spare clusters ({len(spare_boxes)})", SPARE_COLOUR)]
    entries += [(kind, kind, colour) for kind, colour in MACRO_COLOURS.items()]
    columns = 5
    step_x = die.width() / columns
    for index, (layer, text, _) in enumerate(entries):
        column, row = index % columns, index // columns
        x = die.left + column * step_x + 20.0
        y = die.bottom - 70.0 - row * 75.0
        add(layer, db.DBox(x, y - 22.0, x + 60.0, y + 22.0))
        label(regions["text"], layout, text, x + 85.0, y, LABEL_HEIGHT_UM, centred=False)

    # Drawing order, bottom first
    order = (["other"] + [name for name, _, _ in UNITS] + ["slice", "spare"]
             + list(MACRO_COLOURS) + ["outline", "text"])
    colours = {name: colour for name, colour, _ in UNITS}
    colours.update(MACRO_COLOURS)
    colours.update(other=OTHER_COLOUR, slice=SLICE_COLOUR, spare=SPARE_COLOUR,
                   outline=OUTLINE_COLOUR, text=TEXT_COLOUR)
    layer_numbers = {}
    for number, name in enumerate(order, 1):
        layer_numbers[name] = layout.layer(number, 0)
        top.shapes(layer_numbers[name]).insert(regions[name].merged())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    # Layers later in the list are drawn over earlier ones.
    for number, name in enumerate(order, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        colour = int(colours[name].lstrip("#"), 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "outline" else 0
        if name in MACRO_COLOURS:
            properties.frame_color = 0x505050
            properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    legend_rows = (len(entries) + columns - 1) // columns
    picture = db.DBox(die.left - 20.0, die.bottom - 40.0 - legend_rows * 75.0 - 20.0, die.right + 20.0, die.top + 20.0)
    height = int(round(args.width * picture.height() / picture.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, picture, False)
    print(f"wrote {args.out}: {args.width} x {height} px, {len(macros)} SRAMs, {len(found)} slice registers, "
          f"{len(spare_boxes)} spare clusters, {drawn_by_unit} of {drawn} standard cells by unit")


if __name__ == "__main__":
    main()
