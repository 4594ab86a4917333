#!/usr/bin/env python3
# =============================================================================
# unit_area.py  Scan-counted cell area of a netlist by unit
# =============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "power"))
import power_table  # noqa: E402

FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq)_\d+$")


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    if not areas:
        raise SystemExit(f"{path}: no cell areas read")
    return areas


def main():
    parser = argparse.ArgumentParser(description="Scan-counted cell area by unit.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the cells and macros")
    args = parser.parse_args()

    areas = {}
    for path in args.liberty:
        areas.update(liberty_areas(path))
    instances = power_table.read_netlist(args.netlist)
    units, _ = power_table.classify(instances)

    table = collections.defaultdict(lambda: [0, 0, 0.0])
    missing = set()
    for name, (cell, _) in instances.items():
        # Each flip-flop is counted at the area of the scan twin that
        # replaces it after the floorplan.
        counted = cell
        if FLOP.match(cell) and not cell.startswith("sg13g2_s"):
            counted = "sg13g2_s" + cell[len("sg13g2_"):]
        if counted not in areas:
            missing.add(counted)
            continue
        row = table["macros" if cell.startswith("RM_IHPSG13") else units.get(name, "other")]
        row[0] += 1
        row[1] += 1 if FLOP.match(cell) else 0
        row[2] += areas[counted]
    if missing:
        raise SystemExit(f"no Liberty area for {', '.join(sorted(missing))}")

    print(f"{'Unit':<12} {'cells':>8} {'flops':>7} {'area um2':>11}")
    total = [0, 0, 0.0]
    for key, _, _ in power_table.UNITS:
        if key not in table:
            continue
        cells, flops, area = table[key]
        print(f"{key:<12} {cells:>8} {flops:>7} {area:>11.0f}")
        total = [total[0] + cells, total[1] + flops, total[2] + area]
    print(f"{'cells':<12} {total[0]:>8} {total[1]:>7} {total[2]:>11.0f}")
    if "macros" in table:
        print(f"{'macros':<12} {table['macros'][0]:>8} {'':>7} {table['macros'][2]:>11.0f}")


if __name__ == "__main__":
    main()
