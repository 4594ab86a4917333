#!/usr/bin/env python3
# =============================================================================
# build_docs.py  HTML build of every reStructuredText document
# =============================================================================

import argparse
import io
import os
import re
import sys

import docutils
import docutils.core

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUTPUT = os.path.join(ROOT, "build", "docs")
SKIPPED = {".git", "build"}
MESSAGE = re.compile(r"\((WARNING|ERROR|SEVERE)/\d\)")

# Warnings are reported and never halt, so that every message of a file is
# printed. Any message that reaches the stream fails the file.
SETTINGS = {
    "report_level": 2,
    "halt_level": 5,
    "traceback": True,
    "embed_stylesheet": True,
}


def sources():
    found = []
    for folder, subfolders, files in os.walk(ROOT):
        subfolders[:] = sorted(name for name in subfolders
                               if name not in SKIPPED and not name.startswith("."))
        found += [os.path.join(folder, name) for name in sorted(files) if name.endswith(".rst")]
    return found


def build(source):
    inside = os.path.commonpath([ROOT, source]) == ROOT
    name = os.path.relpath(source, ROOT) if inside else os.path.join("outside", os.path.basename(source))
    target = os.path.join(OUTPUT, os.path.splitext(name)[0] + ".html")
    os.makedirs(os.path.dirname(target), exist_ok=True)

    stream = io.StringIO()
    try:
        docutils.core.publish_file(source_path=source, destination_path=target, writer_name="html5",
                                   settings_overrides=dict(SETTINGS, warning_stream=stream))
    except Exception as error:
        return name, 1, [f"{type(error).__name__}: {error}"]
    text = stream.getvalue()
    count = len(MESSAGE.findall(text))
    if text.strip() and not count:
        count = 1
    return name, count, [line for line in text.splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="Build reStructuredText documents into build/docs.")
    parser.add_argument("files", nargs="*", help="documents to build (default: every .rst of the repository)")
    args = parser.parse_args()

    files = [os.path.abspath(path) for path in args.files] or sources()
    if not files:
        print("FAIL docs: no .rst document found")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for source in files:
        if not os.path.isfile(source):
            print(f"FAIL {source}: no such file")
            failed += 1
            continue
        name, count, lines = build(source)
        if count:
            print(f"FAIL {name}, warnings and errors: {count}")
            for line in lines:
                print(f"     {line}")
            failed += 1
        else:
            print(f"PASS {name}")
            passed += 1

    print(f"docutils {docutils.__version__}, output in {os.path.relpath(OUTPUT, ROOT)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
