#!/usr/bin/env python3
# ============================================================================
# spare_faults.py  Bad copies of a layout for the spare items
# ============================================================================

import argparse
import re
import sys


def pin_pattern(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + pin + r"\s*\)\s*")


def edit(source, target, args):
    removed_prefix = args.remove_cluster + "_" if args.remove_cluster else None
    moved = args.move[0] if args.move else None
    unplugged = args.open_input or (args.reconnect[0] if args.reconnect else None)
    new_net = args.reconnect[1] if args.reconnect else None
    if unplugged:
        instance, pin = unplugged.split("/")
        unplug = pin_pattern(instance, re.escape(pin))
    if removed_prefix:
        remove = re.compile(r"\(\s*" + re.escape(removed_prefix) + r"\S*\s+\S+\s*\)\s*")

    counts = {"removed": 0, "unplugged": 0, "moved": 0, "plugged": 0}
    section = None
    components = []
    statement = []
    units = 1000
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["COMPONENTS"]:
                section = "components"
                continue
            if section == "components":
                if words[:2] == ["END", "COMPONENTS"]:
                    out.write(f"COMPONENTS {len(components)} ;\n")
                    out.write("".join("".join(item) for item in components))
                    out.write(line)
                    section = None
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                name = statement[0].split()[1]
                if removed_prefix and name.startswith(removed_prefix):
                    counts["removed"] += 1
                else:
                    if name == moved:
                        x, y = (round(float(value) * units) for value in args.move[1:])
                        text = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {x} {y} )", "".join(statement), count=1)
                        statement = [text]
                        counts["moved"] += 1
                    components.append(statement)
                statement = []
                continue

            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = "nets"
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = None
            elif section == "nets":
                if removed_prefix:
                    line = remove.sub("", line)
                if unplugged:
                    line, count = unplug.subn("", line)
                    counts["unplugged"] += count
                if new_net and words[:2] == ["-", new_net]:
                    line = line.replace(f"- {new_net} ", f"- {new_net} ( {instance} {pin} ) ", 1)
                    counts["plugged"] += 1
            out.write(line)

    if removed_prefix and not counts["removed"]:
        sys.exit(f"spare_faults: no component starts with {removed_prefix}")
    if unplugged and counts["unplugged"] != 1:
        sys.exit(f"spare_faults: {unplugged} was connected {counts['unplugged']} times, not once")
    if moved and counts["moved"] != 1:
        sys.exit(f"spare_faults: no component {moved}")
    if new_net and counts["plugged"] != 1:
        sys.exit(f"spare_faults: no net {new_net}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one spare fault.")
    parser.add_argument("source")
    parser.add_argument("target")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--remove-cluster", metavar="NAME", help="remove every cell of cluster NAME")
    fault.add_argument("--open-input", metavar="INSTANCE/PIN", help="disconnect one input pin")
    fault.add_argument("--move", nargs=3, metavar=("INSTANCE", "X", "Y"), help="move a cell to X Y in um")
    fault.add_argument("--reconnect", nargs=2, metavar=("INSTANCE/PIN", "NET"), help="move a pin to another net")
    args = parser.parse_args()
    counts = edit(args.source, args.target, args)
    if args.remove_cluster:
        print(f"{args.target}: {counts['removed']} cells of {args.remove_cluster} removed")
    elif args.open_input:
        print(f"{args.target}: {args.open_input} left open")
    elif args.move:
        print(f"{args.target}: {args.move[0]} moved to {args.move[1]} {args.move[2]}")
    else:
        print(f"{args.target}: {args.reconnect[0]} moved to {args.reconnect[1]}")


if __name__ == "__main__":
    main()
