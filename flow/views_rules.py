#!/usr/bin/env python3
# =============================================================================
# views_rules.py  Corner extraction rules and via resistances
# =============================================================================

import re
import statistics
import sys

NUMERIC_ROW = re.compile(r"^\s*-?[0-9][-0-9.eE+ ]*$")
SECTION = re.compile(r"^Metal\s+(\d+)\s+(\w+)")
TABLE = re.compile(r"^DIST count \d+ width ([0-9.]+)")

# -----------------------------------------------------------------------------
# Kit resistances
# -----------------------------------------------------------------------------
# SG13G2 Process Specification, Rev. 1.2: sheet resistance of each metal in
# ohm per square (section 2.13) and resistance of one via cut in ohm
# (section 2.14), as minimum, target and maximum. The figures are at the
# specification's measurement temperature, as in the kit's extraction decks.
SHEET = {
    "Metal1":    (0.085, 0.110, 0.135),
    "Metal2":    (0.073, 0.088, 0.103),
    "Metal3":    (0.073, 0.088, 0.103),
    "Metal4":    (0.073, 0.088, 0.103),
    "Metal5":    (0.073, 0.088, 0.103),
    "TopMetal1": (0.015, 0.018, 0.021),
    "TopMetal2": (0.0075, 0.011, 0.0145),
}
CUTS = {
    "Via1":    (5.0, 9.0, 20.0),
    "Via2":    (5.0, 9.0, 20.0),
    "Via3":    (5.0, 9.0, 20.0),
    "Via4":    (5.0, 9.0, 20.0),
    "TopVia1": (1.0, 2.2, 4.0),
    "TopVia2": (0.5, 1.1, 2.2),
}
COLUMN = {"min": 0, "nom": 1, "max": 2}

# Metal numbers of the extraction rules, bottom up
RULES_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The flow's rules must hold the target sheet resistance, which the corner
# factors below start from.
NOMINAL_TOLERANCE = 0.02


def rows(path):
    """Yield (metal number, section kind, table width, line, fields) for every line of a rules file."""
    metal = kind = width = None
    with open(path) as rules:
        for line in rules:
            line = line.rstrip("\n")
            header = SECTION.match(line)
            if header:
                metal, kind = int(header.group(1)), header.group(2)
            table = TABLE.match(line)
            if table:
                width = float(table.group(1))
            if NUMERIC_ROW.match(line):
                fields = [float(value) for value in line.split()]
                if len(fields) != 4:
                    sys.exit(f"{path}: table row without four columns: {line!r}")
                yield metal, kind, width, line, fields
            else:
                yield metal, kind, width, line, None


def capacitance_spread(kit_nominal, kit_corner):
    """Mean corner-to-nominal ratio of wire capacitance in the kit's decks."""
    nominal_rows = list(rows(kit_nominal))
    corner_rows = list(rows(kit_corner))
    if len(nominal_rows) != len(corner_rows):
        sys.exit(f"{kit_nominal} and {kit_corner} differ in length")

    ratios = []
    for (_, kind, _, line, nominal), (_, _, _, other_line, corner) in zip(nominal_rows, corner_rows):
        if (nominal is None) != (corner is None) or (nominal is None and line != other_line):
            sys.exit(f"{kit_nominal} and {kit_corner} differ in form near {line!r}")
        if nominal is not None and kind != "RESOVER" and nominal[1] + nominal[2] > 0:
            ratios.append((corner[1] + corner[2]) / (nominal[1] + nominal[2]))
    if not ratios:
        sys.exit(f"{kit_nominal}: no capacitance entries found")
    return statistics.mean(ratios)


def resistance_factors(corner):
    """Corner over target sheet resistance of each metal of the rules."""
    return {metal: SHEET[metal][COLUMN[corner]] / SHEET[metal][COLUMN["nom"]] for metal in RULES_METALS}


def check_nominal(flow_rules):
    """Each metal's wire resistance in the flow's rules is the target sheet resistance."""
    seen = {}
    for metal, kind, width, line, fields in rows(flow_rules):
        if fields is None or kind != "RESOVER" or fields[3] <= 0:
            continue
        if metal is None or metal > len(RULES_METALS) or width is None:
            sys.exit(f"{flow_rules}: resistance row outside a known metal table: {line!r}")
        name = RULES_METALS[metal - 1]
        # Rows give ohm per nm of a wire of the table's width in um
        sheet = fields[3] * width * 1e3
        target = SHEET[name][COLUMN["nom"]]
        if abs(sheet / target - 1) > NOMINAL_TOLERANCE:
            sys.exit(f"{flow_rules}: {name} reads {sheet:.4f} ohm/sq, not the target {target} ohm/sq")
        seen[name] = sheet
    missing = [name for name in RULES_METALS if name not in seen]
    if missing:
        sys.exit(f"{flow_rules}: no wire resistance for {missing}")


def main():
    if len(sys.argv) != 7 or sys.argv[4] not in ("min", "max"):
        sys.exit("usage: views_rules.py FLOW_RULES KIT_NOMINAL KIT_CORNER min|max RULES_OUT VIAS_OUT")
    flow_rules, kit_nominal, kit_corner, corner, rules_out, vias_out = sys.argv[1:]
    check_nominal(flow_rules)
    capacitance = capacitance_spread(kit_nominal, kit_corner)
    resistance = resistance_factors(corner)

    # In RESOVER tables the first two columns are spacings, so only the
    # resistance column is scaled there.
    scaled_rows = 0
    with open(rules_out, "w") as out:
        for metal, kind, _, line, fields in rows(flow_rules):
            if fields is None:
                out.write(line + "\n")
                continue
            if kind != "RESOVER":
                fields[1] *= capacitance
                fields[2] *= capacitance
            fields[3] *= resistance[RULES_METALS[metal - 1]]
            out.write(" ".join(f"{value:.6g}" for value in fields) + "\n")
            scaled_rows += 1
    if scaled_rows == 0:
        sys.exit(f"{flow_rules}: no table rows found")

    with open(vias_out, "w") as out:
        out.write(" ".join(f"{cut} {values[COLUMN[corner]]:g}" for cut, values in CUTS.items()) + "\n")
    print(f"{rules_out}: capacitance x {capacitance:.4f}, resistance x "
          + ", ".join(f"{metal} {factor:.3f}" for metal, factor in resistance.items()) + f", {scaled_rows} rows")
    print(f"{vias_out}: " + ", ".join(f"{cut} {values[COLUMN[corner]]:g} ohm" for cut, values in CUTS.items()))


if __name__ == "__main__":
    main()
