#!/usr/bin/env python3
"""The [frozen] table of the ECO's sign-off configuration, from the ECO's list of changes."""

import re
import sys

HEADER = """# Written by scripts/frozen_table.py from the list of changes that the
# release 1.1 ECO stage writes (build/eco/layout/changes.txt); make
# frozen-check compares it with a fresh one.
"""


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: frozen_table.py CHANGES START_DEF OUT_TOML")
    changes_path, start, out_path = sys.argv[1:]
    removed = []
    leaves = []
    pins = []
    sinks = []
    flops = 0
    fill_removed = 0
    for line in open(changes_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "removed":
            removed.append(words[1])
        elif kind == "leaf":
            leaves.append(words[1])
        elif kind == "fill_removed":
            fill_removed += 1
        elif kind in ("port", "pin_order"):
            pins.append(words[1])
        elif kind == "added" and re.match(r"(SDF|DFF)", words[2]):
            # A new flop is a new sink of the clock tree
            if words[1].startswith("spare_"):
                pattern = "spare_*_dff*"
            else:
                pattern = re.split(r"\\\[|\$", words[1])[0] + "*"
            if pattern not in sinks:
                sinks.append(pattern)
            flops += 1
        elif kind not in ("added", "resized"):
            sys.exit(f"frozen_table: unknown line in {changes_path}: {line.strip()}")
    if not leaves:
        sys.exit(f"frozen_table: {changes_path} lists no loaded clock leaf")

    # The clock tree check names the new sinks, not the leaves that they load
    names = removed + sinks + pins
    quoted = ", ".join(f'"{name}"' for name in names)
    reason = (f"the ECO removes {len(removed)} cells of the replaced logic and adds {flops} flops, its own on "
              f"{len(leaves)} leaves of the core and hclk trees ({', '.join(leaves)}) and the spares' with "
              f"their clocks tied off; it adds the port irq on the north edge, which becomes the neighbour "
              f"of the next pin there, and {fill_removed} filler cells give way to its cells")
    with open(out_path, "w") as handle:
        handle.write(HEADER)
        handle.write("[frozen]\n")
        handle.write(f'start = "{start}"\n')
        handle.write('keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]\n')
        handle.write(f"except = [{quoted}]\n")
        handle.write(f'reason = "{reason}"\n')
    print(f"frozen_table: {len(removed)} removed cells, {len(leaves)} leaves, {fill_removed} fillers, written to {out_path}")


if __name__ == "__main__":
    main()
