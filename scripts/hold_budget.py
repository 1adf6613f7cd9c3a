#!/usr/bin/env python3
"""Hold buffer budget of a grade database"""

import argparse
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^Hold buffers in (\S+): (\d+)$")
CLASS = re.compile(r"^Hold class (\S+(?: \S+)*?)\s+(\d+)\s+([\d.]+)%(?:\s+e\.g\. \S+)?$")
TARGET = re.compile(r"^Hold target (\S+(?: \S+)*?)\s+(\d+)\s+\S+$")
SCAN = "scan shift"


def fail(message):
    print(f"hold-budget: FAILED, {message}")
    sys.exit(1)


def read_classes(path):
    if not path.is_file():
        fail(f"{path} is missing")
    database = None
    total = None
    classes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or TARGET.match(line):
            continue
        match = TOTAL.match(line)
        if match:
            if total is not None:
                fail(f"{path}:{number} is a second 'Hold buffers' line, for one database at a time")
            database, total = match.group(1), int(match.group(2))
            continue
        match = CLASS.match(line)
        if match:
            if match.group(1) in classes:
                fail(f"{path}:{number} repeats the class {match.group(1)}")
            classes[match.group(1)] = int(match.group(2))
            continue
        fail(f"{path}:{number} is not a 'Hold buffers', 'Hold class' or 'Hold target' line")
    if total is None:
        fail(f"{path} has no 'Hold buffers' line")
    if SCAN not in classes or len(classes) < 2:
        fail(f"{path} has no class '{SCAN}' beside the others")
    if sum(classes.values()) != total:
        fail(f"{path}: the classes add up to {sum(classes.values())}, not to the {total} hold buffers")
    return database, total, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("classes", type=Path, help="hold buffers by class, as make grade-hold-classes writes them")
    parser.add_argument("--max-total", type=int, default=4100)
    args = parser.parse_args()

    print(f"hold-budget: reading {args.classes}")
    database, total, classes = read_classes(args.classes)

    # Print the figures
    print(f"hold-budget: {total} hold buffers in {database} (budget {args.max_total})")
    for name, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"hold-budget:   {name:<12} {count:>6}  {100.0 * count / total if total else 0.0:5.1f}%")

    # Judge them
    errors = []
    if total > args.max_total:
        errors.append(f"{total} hold buffers, over the budget of {args.max_total}")
    largest = max(count for name, count in classes.items() if name != SCAN)
    if classes[SCAN] >= largest:
        errors.append(f"scan shift is the largest class ({classes[SCAN]}, the next is {largest})")
    if errors:
        fail("; ".join(errors))
    print(f"hold-budget: PASS, {total} of at most {args.max_total}, scan shift {classes[SCAN]} under the largest class's {largest}")


if __name__ == "__main__":
    main()
