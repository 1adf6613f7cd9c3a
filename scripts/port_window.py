#!/usr/bin/env python3
"""Port window: ready paths of every channel port register."""

import argparse
import re
import sys
from pathlib import Path

BUDGET_NAME = "inside"
NUMBER = r"(-?[0-9]+\.[0-9]+)"


def fail(message):
    print(f"port-window: FAILED, {message}")
    sys.exit(1)


def parse(path):
    """Each path of a full-clock report: endpoint, inside delay, lateness and slack."""
    text = path.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{path} holds no path")
    paths = []
    for block in blocks:
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not endpoint:
            fail(f"{path}: a path without an endpoint")
        lines = block.splitlines()
        reference = None
        arrival = None
        capture = None
        slack = None
        period = 0.0
        state = "launch"
        for line in lines:
            fields = line.split()
            if state == "launch" and "input external delay" in line:
                state = "data"
                continue
            if state == "launch":
                match = re.match(rf"\s*{NUMBER}\s+{NUMBER} \^ \S+/CLK ", line)
                if match:
                    reference = float(match.group(2))
            elif state == "data" and "data arrival time" in line:
                arrival = float(fields[0])
                state = "capture"
            elif state == "capture":
                match = re.match(rf"\s*{NUMBER}\s+{NUMBER}\s+clock core_clk \(rise edge\)", line)
                if match:
                    period = float(match.group(2))
                match = re.match(rf"\s*{NUMBER}\s+{NUMBER} \^ \S+/CLK ", line)
                if match and capture is None:
                    capture = float(match.group(2)) - period
                match = re.match(rf"\s*{NUMBER}\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    slack = float(match.group(1))
        if None in (reference, arrival, capture, slack):
            fail(f"{path}: could not read the path to {endpoint.group(1)}")
        paths.append({"endpoint": endpoint.group(1), "reference": reference, "arrival": arrival,
                      "lateness": capture - reference, "slack": slack})
    return paths


def register_class(name):
    match = re.search(r"u_unit\.([a-z_]+)", name)
    return match.group(1) if match else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--budget", type=float, default=612.0, help="input delay outside the block (ps)")
    parser.add_argument("--worst", type=int, default=8)
    args = parser.parse_args()

    rows = []
    for slice_index in range(4):
        files = {kind: args.folder / f"{kind}_{slice_index}.txt" for kind in ("max", "min_slow", "min_fast")}
        for kind, name in files.items():
            if not name.is_file():
                fail(f"{name} is missing")
        ends = {}
        for kind, name in files.items():
            for path in parse(name):
                ends.setdefault(path["endpoint"], {})[kind] = path
        for endpoint, kinds in ends.items():
            if len(kinds) != 3:
                fail(f"{endpoint} lacks one of its three paths")
            setup = kinds["max"]
            rows.append({
                "slice": slice_index, "endpoint": endpoint, "class": register_class(endpoint),
                "longest": setup["arrival"] - setup["reference"] - args.budget,
                "late_slow": setup["lateness"], "setup": setup["slack"],
                "shortest_slow": kinds["min_slow"]["arrival"] - kinds["min_slow"]["reference"],
                "late_slow_min": kinds["min_slow"]["lateness"], "hold_slow": kinds["min_slow"]["slack"],
                "shortest_fast": kinds["min_fast"]["arrival"] - kinds["min_fast"]["reference"],
                "late_fast": kinds["min_fast"]["lateness"], "hold_fast": kinds["min_fast"]["slack"],
            })
        print(f"port-window: ch{slice_index}_ready reaches {len(ends)} registers")

    print()
    print("Per channel and register group (ps): longest ready path at SS inside the block, shortest at SS and FF,")
    print("capture clock lateness over the reference at SS (setup) and FF (hold), worst setup and hold slack")
    header = f"{'Port':<10}{'Group':<24}{'Count':>6}{'Longest':>16}{'Late SS':>16}{'Setup':>8}" \
             f"{'Shortest SS':>16}{'Shortest FF':>16}{'Late FF':>16}{'Hold':>8}"
    print(header)
    groups = {}
    for row in rows:
        groups.setdefault((row["slice"], row["class"]), []).append(row)

    def span(items, key):
        values = [item[key] for item in items]
        return f"{min(values):7.1f}..{max(values):<6.1f}"

    for (slice_index, name), items in sorted(groups.items()):
        hold = min(min(item["hold_slow"], item["hold_fast"]) for item in items)
        print(f"ch{slice_index}_ready  {name:<24}{len(items):>6}{span(items, 'longest'):>16}{span(items, 'late_slow'):>16}"
              f"{min(item['setup'] for item in items):>8.1f}{span(items, 'shortest_slow'):>16}"
              f"{span(items, 'shortest_fast'):>16}{span(items, 'late_fast'):>16}{hold:>8.1f}")

    print()
    worst_setup = min(rows, key=lambda row: row["setup"])
    worst_hold = min(rows, key=lambda row: min(row["hold_slow"], row["hold_fast"]))
    print(f"Worst setup {worst_setup['setup']:+.1f} ps at {worst_setup['endpoint']}")
    print(f"Worst hold  {min(worst_hold['hold_slow'], worst_hold['hold_fast']):+.1f} ps at {worst_hold['endpoint']}")
    print()
    print(f"The {args.worst} worst hold ends, with their windows (ps)")
    print(f"{'Endpoint':<52}{'Longest':>9}{'Late SS':>9}{'Setup':>8}{'Short FF':>10}{'Late FF':>9}{'Hold FF':>9}{'Hold SS':>9}")
    for row in sorted(rows, key=lambda row: min(row["hold_slow"], row["hold_fast"]))[:args.worst]:
        print(f"{row['endpoint']:<52}{row['longest']:>9.1f}{row['late_slow']:>9.1f}{row['setup']:>8.1f}"
              f"{row['shortest_fast']:>10.1f}{row['late_fast']:>9.1f}{row['hold_fast']:>9.1f}{row['hold_slow']:>9.1f}")
    print()
    print(f"The {args.worst} worst setup ends")
    for row in sorted(rows, key=lambda row: row["setup"])[:args.worst]:
        print(f"{row['endpoint']:<52}{row['longest']:>9.1f}{row['late_slow']:>9.1f}{row['setup']:>8.1f}"
              f"{row['shortest_fast']:>10.1f}{row['late_fast']:>9.1f}{row['hold_fast']:>9.1f}{row['hold_slow']:>9.1f}")


if __name__ == "__main__":
    main()
