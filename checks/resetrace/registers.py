#!/usr/bin/env python3
# ============================================================================
# registers.py  Registers of a module and its submodules, from the RTL
# ============================================================================

import argparse
import os
import re
import sys

STATEMENT = re.compile(r"(?:^|;|\bbegin\b|\belse\b|\))\s*(\w+)\s*(?:\[[^\]]*\]\s*)?<=", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.MULTILINE)


def source(folder, module):
    path = os.path.join(folder, module + ".sv")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


# Every left side of a nonblocking assignment is a register, since the RTL
# assigns with <= only in always_ff blocks. Submodules found in the same
# folder add theirs under the instance name.
def registers(folder, module):
    text = source(folder, module)
    if text is None:
        raise ValueError(f"no {module}.sv in {folder}")
    names = []
    for match in STATEMENT.finditer(text):
        if match.group(1) not in names:
            names.append(match.group(1))
    for match in INSTANCE.finditer(text):
        child, instance = match.groups()
        if source(folder, child) is not None:
            names += [f"{instance}.{name}" for name in registers(folder, child)]
    return names


def main():
    parser = argparse.ArgumentParser(description="list the registers of a module")
    parser.add_argument("folder", help="RTL folder")
    parser.add_argument("module")
    parser.add_argument("--include", help="write one RESETRACE_REGISTER line a register to this file")
    arguments = parser.parse_args()

    names = registers(arguments.folder, arguments.module)
    if not names:
        print(f"no register found in {arguments.module}", file=sys.stderr)
        return 1
    if arguments.include:
        with open(arguments.include, "w") as handle:
            for name in names:
                handle.write(f"`RESETRACE_REGISTER({name})\n")
    print(" ".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
