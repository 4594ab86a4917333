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
SHARED_SDC = "constraints/chn_func.sdc"
PERIOD_VARIABLE = "clk_period"

SET_PERIOD = re.compile(r"^\s*set\s+clk_period\s+([0-9.]+)\s*$")
SOURCE_SHARED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] chn_func\.sdc\]\s*$")


def statements(path):
    """Lines of an SDC file that are neither blank nor comments."""
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.lstrip().startswith("#")]


def shared_default(root):
    """clk period that the shared functional file sets when none is given."""
    for line in statements(os.path.join(root, SHARED_SDC)):
        match = SET_PERIOD.match(line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{SHARED_SDC}: no default clk period")


def flow_period(path, root, failures, grade):
    """clk period that the flow's file of a grade gives the shared file.

    A grade's own file may only set the period and source the shared file,
    because sign-off reads the shared file alone with the period as a
    variable."""
    if os.path.relpath(path, root) == SHARED_SDC:
        return shared_default(root)
    period = None
    sourced = False
    for line in statements(path):
        match = SET_PERIOD.match(line)
        if match and not sourced:
            period = float(match.group(1))
        elif SOURCE_SHARED.match(line) and not sourced:
            sourced = True
        else:
            failures.append(f"{grade}: {os.path.relpath(path, root)} holds more than the period "
                            f"and the shared file: {line.strip()}")
    if not sourced or period is None:
        failures.append(f"{grade}: {os.path.relpath(path, root)} does not set the period and then source {SHARED_SDC}")
    return period


def main():
    parser = argparse.ArgumentParser(description="Check that the speed grades agree.")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    root = args.root
    failures = []

    # Sign-off's functional mode
    with open(os.path.join(root, "signoff", "chn.toml"), "rb") as handle:
        configuration = tomllib.load(handle)
    modes = {mode["name"]: mode for mode in configuration.get("mode", [])}
    func = modes.get("func", {})
    if func.get("sdc") != [SHARED_SDC]:
        failures.append(f"sign-off's func mode reads {func.get('sdc')}, not [{SHARED_SDC}]")
    if func.get("vars") != {PERIOD_VARIABLE: f"${PERIOD_VARIABLE}"}:
        failures.append(f"sign-off's func mode sets {func.get('vars')}, not the grade's {PERIOD_VARIABLE}")

    # Each grade
    designs = {}
    for grade in GRADES:
        with open(os.path.join(root, "designs", f"chn-{grade}.json")) as handle:
            designs[grade] = json.load(handle)
        with open(os.path.join(root, "signoff", f"chn-{grade}.toml"), "rb") as handle:
            settings = tomllib.load(handle)
        design = designs[grade]
        clock = design["clocks"][0]
        period = clock["period_ns"]
        if clock["port"] != "clk" or period != clock["target_ns"]:
            failures.append(f"{grade}: clk's period and target differ")

        signoff_period = float(settings.get("vars", {}).get(PERIOD_VARIABLE, "nan"))
        if not abs(signoff_period - period) < 1e-9:
            failures.append(f"{grade}: sign-off's {PERIOD_VARIABLE} {signoff_period} ns, "
                            f"design description {period} ns")

        if len(design["flow"]["sdc"]) != 1:
            failures.append(f"{grade}: design description names {design['flow']['sdc']}, not one file")
        flow_sdc = os.path.join(root, design["flow"]["sdc"][0])
        sdc_period = flow_period(flow_sdc, root, failures, grade)
        if sdc_period is not None and abs(sdc_period - period) > 1e-9:
            failures.append(f"{grade}: {design['flow']['sdc'][0]} period {sdc_period} ns, "
                            f"design description {period} ns")

        for goal in settings.get("goal", []):
            if goal.get("figure") == "period_ns" and abs(goal["max"] - period) > 1e-9:
                failures.append(f"{grade}: period goal {goal['max']} ns, design description {period} ns")
        print(f"{grade:<9} clk {period} ns, flow {design['flow']['sdc'][0]}, sign-off {SHARED_SDC} "
              f"with {PERIOD_VARIABLE} {signoff_period}")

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
