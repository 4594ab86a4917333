#!/usr/bin/env python3
# ============================================================================
# check_slice.py  Routed slice registers against their scripted sites
# ============================================================================

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SITES = "build/flow/reports/ihp-sg13g2/chn_top/base/slice_sites.txt"
LAYOUT = "build/flow/results/ihp-sg13g2/chn_top/eco/6_final.def"
LIMIT_UM = 10.0

# DEF orientations in the names that the database writes into the site list
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Site list
# ----------------------------------------------------------------------------
def read_sites(path):
    sites = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["instance", "x_um", "y_um"]:
            raise InputError(f"{path}: unexpected header {' '.join(header)!r}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise InputError(f"{path}:{number}: expected 5 fields, got {len(fields)}")
            name, x, y, orient, group = fields
            try:
                x, y = float(x), float(y)
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable coordinates")
            if name in sites:
                raise InputError(f"{path}:{number}: {name} has two sites")
            sites[name] = (x, y, orient, group)
    if not sites:
        raise InputError(f"{path}: no sites")
    return sites


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def def_statements(handle):
    tokens = []
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        # Section ends carry no semicolon
        if words[0] == "END" and not tokens:
            yield words
            continue

        for token in words:
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def read_placements(path, wanted):
    dbu = None
    declared = None
    found = 0
    placements = {}
    with open(path) as handle:
        statements = def_statements(handle)
        for tokens in statements:
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(tokens[3])
            elif tokens and tokens[0] == "COMPONENTS":
                declared = int(tokens[1])
                break
        if dbu is None or declared is None:
            raise InputError(f"{path}: no UNITS or COMPONENTS section")

        for tokens in statements:
            if tokens[:2] == ["END", "COMPONENTS"]:
                break
            if tokens[0] != "-" or len(tokens) < 3:
                raise InputError(f"{path}: unparsed component statement {' '.join(tokens[:4])}")
            found += 1
            name = tokens[1]
            if name not in wanted:
                continue
            placements[name] = ("UNPLACED", None, None, None)
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise InputError(f"{path}: unparsed placement of {name}")
                    placements[name] = (token, int(tokens[index + 2]) / dbu,
                                        int(tokens[index + 3]) / dbu, tokens[index + 5])
                    break
        else:
            raise InputError(f"{path}: COMPONENTS section not closed")

    if found != declared:
        raise InputError(f"{path}: {found} components read, {declared} declared")
    return placements


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold each slice register within a distance of its scripted site.")
    parser.add_argument("--sites", default=os.path.join(ROOT, SITES), help="site list of the slice placement")
    parser.add_argument("--def", dest="layout", default=os.path.join(ROOT, LAYOUT), help="routed DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest distance in um")
    args = parser.parse_args()

    try:
        sites = read_sites(args.sites)
        placements = read_placements(args.layout, sites)
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    turned = 0
    statuses = {}
    worst = (-1.0, None)
    groups = {}
    for name, (site_x, site_y, site_orient, group) in sites.items():
        status, x, y, orient = placements.get(name, (None, None, None, None))
        if status is None:
            print(f"FAIL {name}: missing from the layout")
            failed += 1
            continue
        if status == "UNPLACED":
            print(f"FAIL {name}: unplaced")
            failed += 1
            continue

        statuses[status] = statuses.get(status, 0) + 1
        distance = math.hypot(x - site_x, y - site_y)
        if distance > worst[0]:
            worst = (distance, name)
        count, group_worst = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, max(group_worst, distance))
        if ORIENTATIONS.get(orient, orient) != site_orient:
            turned += 1
        if distance > args.limit:
            print(f"FAIL {name}: {distance:.3f} um from its site "
                  f"({site_x:.3f}, {site_y:.3f}), placed at ({x:.3f}, {y:.3f})")
            failed += 1
        else:
            passed += 1

    print(f"{'group':<18} {'registers':>9} {'worst_um':>9}")
    for group in sorted(groups):
        count, group_worst = groups[group]
        print(f"{group:<18} {count:>9} {group_worst:>9.3f}")
    print(f"checked {len(sites)} registers in {os.path.relpath(args.layout, ROOT)} "
          f"against {os.path.relpath(args.sites, ROOT)}")
    if worst[1] is not None:
        print(f"worst {worst[0]:.3f} um ({worst[1]}), limit {args.limit:g} um")
    print("placement status " + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())))
    print(f"orientation changed on {turned} registers (not judged)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
