#!/usr/bin/env python3
# =============================================================================
# views_derate.py  Sign-off derates on a timing model's delay arcs
# =============================================================================

import argparse
import collections
import re
import sys

# The model holds each delay arc twice, the early one with an sdf_cond, and
# both are measured without the session's derates. Its checks and clock
# tree paths already carry them.
EARLY_MARK = "Early times stand in the groups with an sdf_cond."
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
              "three_state_enable", "three_state_disable", "preset", "clear"}
CHECK_ARCS = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold)_(rising|falling)$|"
                        r"^(min_pulse_width|minimum_period|min_clock_tree_path|max_clock_tree_path)$")
DELAY_TABLES = {"cell_rise", "cell_fall"}


class DerateError(Exception):
    pass


def read_derates(path):
    """Global early and late derates of an SDC, which must be equal for cells and nets."""
    factors = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            words = line.split()
            if words[:1] != ["set_timing_derate"]:
                continue
            sides = [word[1:] for word in words if word in ("-early", "-late")]
            kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay")]
            values = [word for word in words[1:] if not word.startswith("-")]
            if len(sides) != 1 or len(kinds) != 1 or len(values) != 1 or len(words) != 4:
                raise DerateError(f"{path}:{number}: derate form not handled: {line.strip()!r}")
            factors[(sides[0], kinds[0])] = float(values[0])
    for side in ("early", "late"):
        for kind in ("cell_delay", "net_delay"):
            if (side, kind) not in factors:
                raise DerateError(f"{path}: no {side} {kind} derate")
        # One factor scales a whole arc only where cells and wires share it
        if factors[(side, "cell_delay")] != factors[(side, "net_delay")]:
            raise DerateError(f"{path}: {side} cell and net derates differ")
    return factors[("early", "cell_delay")], factors[("late", "cell_delay")]


def scale_values(lines, factor):
    text = "".join(lines)
    return re.sub(r'"([-0-9.,eE+ ]+)"', lambda match: '"' + ",".join(
        f"{float(value) * factor:.6g}" for value in match.group(1).split(",")) + '"', text)


def derate(text, early, late):
    if EARLY_MARK not in text:
        raise DerateError("the model does not mark its early arcs as expected")
    lines = text.splitlines(keepends=True)
    out = []
    pin = None
    counts = collections.Counter()
    position = 0
    while position < len(lines):
        line = lines[position]
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if not re.match(r"\s*timing\(\)\s*\{", line):
            out.append(line)
            position += 1
            continue

        # One timing group, to its closing brace
        depth, end = 0, position
        while True:
            depth += lines[end].count("{") - lines[end].count("}")
            end += 1
            if depth == 0:
                break
            if end == len(lines):
                raise DerateError(f"timing group of pin {pin} is not closed")
        group = lines[position:end]
        position = end
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", "".join(group))
        if kind is None:
            raise DerateError(f"a timing group of pin {pin} has no timing_type")
        kind = kind.group(1)
        if CHECK_ARCS.match(kind):
            out.extend(group)
            continue
        if kind not in DELAY_ARCS:
            raise DerateError(f"pin {pin}: timing_type {kind} is not handled")

        side = "early" if any("sdf_cond" in item for item in group) else "late"
        factor = early if side == "early" else late
        counts[(pin, side)] += 1
        table = []
        for item in group:
            opening = re.match(r"\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", item)
            if table:
                table.append(item)
                if item.strip() == "}":
                    out.append(scale_values(table, factor))
                    table = []
            elif opening and opening.group(1) in DELAY_TABLES:
                table = [item]
            else:
                out.append(item)
        if table:
            raise DerateError(f"pin {pin}: a delay table is not closed")

    arcs = {pin for pin, _ in counts}
    uneven = sorted(pin for pin in arcs if counts[(pin, "early")] != counts[(pin, "late")])
    if not arcs or uneven:
        raise DerateError(f"early and late delay arcs do not pair up: {uneven[:5] or 'no delay arcs'}")
    result = "".join(out)
    result, notes = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"\s*;', lambda match: (
        f'{match.group(1)}"delay arcs derated {early:g} early and {late:g} late";'), result, count=1, flags=re.M)
    if notes != 1:
        raise DerateError("the library has no comment attribute")
    return result, len(arcs), sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("model")
    parser.add_argument("output")
    options = parser.parse_args()
    try:
        early, late = read_derates(options.sdc)
        with open(options.model) as model:
            text, pins, groups = derate(model.read(), early, late)
    except (DerateError, OSError) as failure:
        print(f"views_derate: {failure}")
        return 1
    with open(options.output, "w") as model:
        model.write(text)
    print(f"{options.output}: {groups} delay groups of {pins} pins derated {early:g} early, {late:g} late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
