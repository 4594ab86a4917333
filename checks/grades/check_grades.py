#!/usr/bin/env python3
# =============================================================================
# check_grades.py  Speed grades' descriptions, constraints and goals agree
# =============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

GRADES = ("standard", "fast")


def sdc_period(path, root):
    """clk period that an SDC file sets, following the files it sources."""
    text = open(path).read()
    match = re.search(r"^\s*set\s+clk_period\s+([0-9.]+)", text, re.M)
    if match:
        return float(match.group(1))
    match = re.search(r"^\s*source\s+.*\b(chn_\w+\.sdc)\]", text, re.M)
    if match:
        return sdc_period(os.path.join(os.path.dirname(path), match.group(1)), root)
    raise ValueError(f"{path}: no clk period set or sourced")


def main():
    parser = argparse.ArgumentParser(description="Check that the speed grades agree.")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    root = args.root
    failures = []

    designs = {}
    for grade in GRADES:
        with open(os.path.join(root, "designs", f"chn-{grade}.json")) as handle:
            designs[grade] = json.load(handle)
        with open(os.path.join(root, "signoff", f"chn-{grade}.toml"), "rb") as handle:
            settings = tomllib.load(handle)
        design = designs[grade]
        clock = design["clocks"][0]
        if clock["port"] != "clk" or clock["period_ns"] != clock["target_ns"]:
            failures.append(f"{grade}: clk's period and target differ")
        sdc = os.path.join(root, "constraints", settings["vars"]["func_sdc"])
        if design["flow"]["sdc"] != [os.path.relpath(sdc, root)]:
            failures.append(f"{grade}: design description names {design['flow']['sdc']}, sign-off {sdc}")
        period = sdc_period(sdc, root)
        if abs(period - clock["period_ns"]) > 1e-9:
            failures.append(f"{grade}: SDC period {period} ns, design description {clock['period_ns']} ns")
        for goal in settings.get("goal", []):
            if goal.get("figure") == "period_ns" and abs(goal["max"] - clock["period_ns"]) > 1e-9:
                failures.append(f"{grade}: period goal {goal['max']} ns, design description {clock['period_ns']} ns")
        print(f"{grade:<9} clk {clock['period_ns']} ns, {os.path.relpath(sdc, root)}")

    # Everything but clk's period and the functional SDC is shared.
    shared = {}
    for grade, design in designs.items():
        copy = json.loads(json.dumps(design))
        copy["clocks"][0].pop("period_ns")
        copy["clocks"][0].pop("target_ns")
        copy["flow"].pop("sdc")
        shared[grade] = copy
    if shared["standard"] != shared["fast"]:
        keys = sorted(key for key in shared["standard"] if shared["standard"].get(key) != shared["fast"].get(key))
        failures.append(f"the design descriptions differ beyond clk's period: {', '.join(keys)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS grades agree" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
