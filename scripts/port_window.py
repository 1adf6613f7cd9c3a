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
        pin = None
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
            elif state == "data":
                match = re.match(rf"\s*{NUMBER}\s+{NUMBER} [v^] (\S+) \(", line)
                if match:
                    pin = match.group(3)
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
        if None in (reference, arrival, capture, slack, pin):
            fail(f"{path}: could not read the path to {endpoint.group(1)}")
        paths.append({"endpoint": endpoint.group(1), "pin": pin, "reference": reference, "arrival": arrival,
                      "clock": capture, "lateness": capture - reference, "slack": slack})
    return paths


def register_class(name):
    match = re.search(r"u_unit\.([a-z_]+)", name)
    return match.group(1) if match else name


def signoff_slacks(folder):
    """The sign-off's slack of each ready path end, from its facts at SS and FF."""
    slacks = {}
    for corner, kind, check in (("SS", "max", "setup"), ("SS", "min", "hold"), ("FF", "min", "hold")):
        facts = folder / corner / "sta.tsv"
        if not facts.is_file():
            fail(f"{facts} is missing")
        found = 0
        for line in facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1:3] != [kind, check] or len(fields) < 7:
                continue
            if re.fullmatch(r"ch[0-3]_ready", fields[6]):
                slacks[(corner, check, fields[5])] = float(fields[4]) * 1000.0
                found += 1
        if not found:
            fail(f"{facts} holds no {check} slack from a ready input")
        print(f"port-window: {facts} gives {check} slack of {found} ready path ends")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--budget", type=float, default=612.0, help="input delay outside the block (ps)")
    parser.add_argument("--signoff", type=Path, help="the sign-off's timing folder of the mode, to compare slack with")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference from the sign-off's slack (ps)")
    parser.add_argument("--ratio", type=float, default=8.0 / 17.5,
                        help="hold gained at FF per setup spent at SS by the fastest delay cell")
    parser.add_argument("--hold-target", type=float, default=5.0, help="hold slack wanted at FF (ps)")
    parser.add_argument("--command", help="the command that made this report, for its first line")
    args = parser.parse_args()

    if args.command:
        print(f"# Port window of the grade's ready inputs, written by {args.command}")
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
                "slice": slice_index, "endpoint": endpoint, "pin": setup["pin"], "class": register_class(endpoint),
                "longest": setup["arrival"] - setup["reference"] - args.budget,
                "clock_slow": setup["clock"], "late_slow": setup["lateness"], "setup": setup["slack"],
                "shortest_slow": kinds["min_slow"]["arrival"] - kinds["min_slow"]["reference"],
                "late_slow_min": kinds["min_slow"]["lateness"], "hold_slow": kinds["min_slow"]["slack"],
                "shortest_fast": kinds["min_fast"]["arrival"] - kinds["min_fast"]["reference"],
                "clock_fast": kinds["min_fast"]["clock"],
                "late_fast": kinds["min_fast"]["lateness"], "hold_fast": kinds["min_fast"]["slack"],
            })
            rows[-1]["sum"] = args.ratio * setup["slack"] + kinds["min_fast"]["slack"]
        print(f"port-window: ch{slice_index}_ready reaches {len(ends)} registers")

    if args.signoff:
        slacks = signoff_slacks(args.signoff)
        compared = 0
        widest = 0.0
        for row in rows:
            for corner, check, key in (("SS", "setup", "setup"), ("SS", "hold", "hold_slow"), ("FF", "hold", "hold_fast")):
                other = slacks.get((corner, check, row["pin"]))
                if other is None:
                    continue
                compared += 1
                widest = max(widest, abs(other - row[key]))
                if abs(other - row[key]) > args.tolerance:
                    fail(f"{check} slack at {corner} of {row['pin']} is {row[key]:.2f} ps, the sign-off's {other:.2f} ps")
        if not compared:
            fail(f"no port register's slack found in the sign-off's facts in {args.signoff}")
        print(f"port-window: {compared} of {3 * len(rows)} slacks equal to the sign-off's in {args.signoff} "
              f"within {widest:.2f} ps")
        if compared < 3 * len(rows):
            print(f"port-window: {3 * len(rows) - compared} slacks not compared, the sign-off's worst path "
                  f"to those ends starting elsewhere")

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

    # Sums under the target
    short = sorted((row for row in rows if row["sum"] < args.hold_target), key=lambda row: row["sum"])
    print()
    print(f"Window sum {args.ratio:.3f} x setup at SS + hold at FF: {len(short)} of {len(rows)} port registers "
          f"under {args.hold_target:g} ps")
    counts = {}
    for row in rows:
        counts.setdefault((row["slice"], row["class"]), [0, 0, None])
        entry = counts[(row["slice"], row["class"])]
        entry[0] += 1
        entry[1] += row["sum"] < args.hold_target
        entry[2] = row["sum"] if entry[2] is None else min(entry[2], row["sum"])
    print(f"{'Port':<10}{'Group':<24}{'Count':>6}{'Under':>7}{'Least sum':>11}")
    for (slice_index, name), (count, under, least) in sorted(counts.items()):
        print(f"ch{slice_index}_ready  {name:<24}{count:>6}{under:>7}{least:>11.1f}")
    for slice_index in range(4):
        under = sum(entry[1] for (index, _), entry in counts.items() if index == slice_index)
        print(f"ch{slice_index}_ready  {'all':<24}{sum(entry[0] for (index, _), entry in counts.items() if index == slice_index):>6}"
              f"{under:>7}")

    columns = f"{'Endpoint':<46}{'Clock SS':>9}{'Clock FF':>9}{'Short FF':>9}{'Long SS':>9}{'Setup SS':>9}" \
              f"{'Hold FF':>9}{'Hold SS':>9}{'Sum':>8}"

    def line(row):
        return f"{row['endpoint']:<46}{row['clock_slow']:>9.1f}{row['clock_fast']:>9.1f}{row['shortest_fast']:>9.1f}" \
               f"{row['longest']:>9.1f}{row['setup']:>9.1f}{row['hold_fast']:>9.1f}{row['hold_slow']:>9.1f}{row['sum']:>8.1f}"

    print()
    print(f"Ends under {args.hold_target:g} ps, least sum first (ps)")
    print(columns)
    for row in short:
        print(line(row))

    print()
    print("Every port register (ps): capture clock arrival at SS (setup) and FF (hold), shortest ready path at FF")
    print("and longest at SS inside the block, setup slack at SS, hold slack at FF and SS, and the window sum")
    print(columns)
    for row in sorted(rows, key=lambda row: (row["slice"], row["class"], row["endpoint"])):
        print(line(row))


if __name__ == "__main__":
    main()
