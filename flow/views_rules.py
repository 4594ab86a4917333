#!/usr/bin/env python3
# =============================================================================
# views_rules.py  Corner extraction rules from the nominal ones
# =============================================================================

import re
import statistics
import sys

NUMERIC_ROW = re.compile(r"^\s*-?[0-9][-0-9.eE+ ]*$")
SECTION = re.compile(r"^Metal\s+\d+\s+(\w+)")


def rows(path):
    """Yield (section kind, line, fields) for every line of a rules file."""
    kind = None
    with open(path) as rules:
        for line in rules:
            line = line.rstrip("\n")
            header = SECTION.match(line)
            if header:
                kind = header.group(1)
            if NUMERIC_ROW.match(line):
                fields = [float(value) for value in line.split()]
                if len(fields) != 4:
                    sys.exit(f"{path}: table row without four columns: {line!r}")
                yield kind, line, fields
            else:
                yield kind, line, None


def spread(kit_nominal, kit_corner):
    """Mean corner-to-nominal ratio of wire capacitance and of resistance."""
    nominal_rows = list(rows(kit_nominal))
    corner_rows = list(rows(kit_corner))
    if len(nominal_rows) != len(corner_rows):
        sys.exit(f"{kit_nominal} and {kit_corner} differ in length")

    capacitance, resistance = [], []
    for (kind, line, nominal), (_, other_line, corner) in zip(nominal_rows, corner_rows):
        if (nominal is None) != (corner is None) or (nominal is None and line != other_line):
            sys.exit(f"{kit_nominal} and {kit_corner} differ in form near {line!r}")
        if nominal is None:
            continue
        if kind != "RESOVER" and nominal[1] + nominal[2] > 0:
            capacitance.append((corner[1] + corner[2]) / (nominal[1] + nominal[2]))
        if nominal[3] > 0:
            resistance.append(corner[3] / nominal[3])
    if not capacitance or not resistance:
        sys.exit(f"{kit_nominal}: no capacitance or resistance entries found")
    return statistics.mean(capacitance), statistics.mean(resistance)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: views_rules.py FLOW_RULES KIT_NOMINAL KIT_CORNER OUTPUT")
    flow_rules, kit_nominal, kit_corner, output = sys.argv[1:]
    capacitance, resistance = spread(kit_nominal, kit_corner)

    # In RESOVER tables the first two columns are spacings, so only the
    # resistance column is scaled there.
    scaled_rows = 0
    with open(output, "w") as out:
        for kind, line, fields in rows(flow_rules):
            if fields is None:
                out.write(line + "\n")
                continue
            if kind != "RESOVER":
                fields[1] *= capacitance
                fields[2] *= capacitance
            fields[3] *= resistance
            out.write(" ".join(f"{value:.6g}" for value in fields) + "\n")
            scaled_rows += 1
    if scaled_rows == 0:
        sys.exit(f"{flow_rules}: no table rows found")
    print(f"{output}: capacitance x {capacitance:.4f}, resistance x {resistance:.4f}, {scaled_rows} rows")


if __name__ == "__main__":
    main()
