#!/usr/bin/env python3
# Matching cycle check

import re
import sys

FULL_SIZE = 65536


def check(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  {path}: {error.strerror}")
        return 1

    header = re.search(r"^match array testbench, (\d+) lanes", text, re.MULTILINE)
    if not header:
        print(f"FAIL  {path}: no testbench header")
        return 1
    lanes = int(header.group(1))

    # Allow 65,536/L cycles plus the pipeline, 2L + 20
    bound = FULL_SIZE // lanes + 2 * lanes + 20
    failures = 0
    figures = 0
    for line in text.splitlines():
        if not line.startswith("FIGURE "):
            continue
        found = re.fullmatch(r"FIGURE last_correspondence_cycle (\d+) lanes (\d+) case (\d+)", line)
        if not found or int(found.group(2)) != lanes:
            print(f"FAIL  {lanes} lanes: unparsed line '{line}'")
            failures += 1
            continue
        cycle, case = int(found.group(1)), int(found.group(3))
        figures += 1
        passed = FULL_SIZE // lanes <= cycle <= bound
        print(f"{'PASS' if passed else 'FAIL'}  {lanes} lanes case {case}: last correspondence in cycle {cycle}, "
              f"bound {bound} (65,536/{lanes} + {2 * lanes + 20})")
        failures += not passed
    if figures == 0:
        print(f"FAIL  {lanes} lanes: no figure in {path}")
        failures += 1
    return failures


def main():
    paths = sys.argv[1:]
    if not paths:
        print("usage: check_cycles.py LOG ...")
        return 2
    failures = 0
    for path in paths:
        print(f"check_cycles: reading {path}")
        failures += check(path)
    print(f"check_cycles: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
