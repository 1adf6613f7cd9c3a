#!/usr/bin/env python3
# Gray-bus report writer

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import textwrap

ROOT = pathlib.Path(__file__).resolve().parents[1]


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def read_figures(path):
    figures = {"ideal": [], "buses": {}, "synchronizers": {}}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "bus":
            name, launch, capture, bits, delay, spread, slack, faults = fields[1:9]
            figures["buses"][name] = dict(launch=launch, capture=capture, bits=int(bits),
                                          delay=delay, spread=spread, slack=slack, faults=faults)
        elif kind == "sync":
            group, clock, count, slack, faults = fields[1:6]
            figures["synchronizers"][group] = dict(clock=clock, count=int(count), slack=slack, faults=faults)
        elif kind == "ideal":
            figures["ideal"] = fields[1:]
        elif kind == "limits":
            figures["limits"] = [float(value) for value in fields[1:4]]
        else:
            figures[kind] = fields[1] if len(fields) > 1 else ""
    return figures


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False, break_long_words=False) + [""]


def worst(rows, key, lowest):
    measured = [(float(row[key]), name) for name, row in rows.items() if row[key] != "-"]
    if not measured:
        return "-", "none measured"
    value, name = min(measured) if lowest else max(measured)
    return f"{value:.1f}", name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("LABEL", "SCENE", "FIGURES"),
                        help="corner label, timer scene and the figures file of its session")
    parser.add_argument("--run", default="", help="name of the run that wrote the database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read each corner and check that it is complete
    corners = []
    problems = []
    for label, scene, path in args.corner:
        print(f"gray-report: reading {label} from {path}")
        if not pathlib.Path(path).is_file():
            problems.append(f"no figures for {label}: {path} is missing, so its session did not finish")
            continue
        figures = read_figures(path)
        if figures.get("corner") != scene:
            problems.append(f"{path} holds scene {figures.get('corner')}, not {scene}")
        lanes = int(figures.get("lanes", 0))
        if lanes < 1 or len(figures["buses"]) != 3 * lanes:
            problems.append(f"{label} has {len(figures['buses'])} buses, not 3 for each of {lanes} lanes")
        if not figures["synchronizers"]:
            problems.append(f"{label} has no synchronizer first stages")
        corners.append((label, figures))
    if len(corners) == len(args.corner) and corners:
        first_label, first = corners[0]
        for label, figures in corners[1:]:
            for part in ["buses", "synchronizers"]:
                if list(figures[part]) != list(first[part]):
                    problems.append(f"{label} and {first_label} list different {part}")
            for item in ["database", "constraints", "limits"]:
                if figures.get(item) != first.get(item):
                    problems.append(f"{label} and {first_label} differ in {item}")
    if problems:
        for problem in problems:
            print(f"gray-report: FAIL {problem}")
        print(f"gray-report: {args.output} not written")
        return 1

    labels = [label for label, _ in corners]
    first = corners[0][1]
    delay_limit, spread_limit, slack_limit = first["limits"]

    # Identify the run
    database = pathlib.Path(first["database"])
    digest = hashlib.sha256()
    with database.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    checkout = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT,
                              capture_output=True, text=True).stdout.strip() or "unknown"
    run_rows = []
    if args.run:
        run_rows.append(["Run", args.run])
    run_rows += [["Database", f"``{shown(database)}``, SHA-256 {digest.hexdigest()[:16]}"],
                 ["Constraints", f"``{shown(first['constraints'])}``"]]
    for label, figures in corners:
        wires = f"``{shown(figures['parasitics'])}``" if figures["parasitics"] else "estimated from the placement"
        run_rows.append([f"Parasitics at {label}", wires])
    run_rows.append(["Checkout", checkout])

    # Judge every row at every corner
    faults = []
    for label, figures in corners:
        for part, kind in [("buses", "bus"), ("synchronizers", "synchronizer")]:
            for name, row in figures[part].items():
                if row["faults"]:
                    faults.append(f"{label}, {kind} {name}: {row['faults']}")
        for clock in figures["ideal"]:
            faults.append(f"{label}: {clock} has no clock tree and was timed as an ideal clock")

    def verdict(part, name):
        return "FAIL" if any(figures[part][name]["faults"] for _, figures in corners) else "pass"

    bus_header = ["Bus", "Launch", "Capture", "Bits"]
    for quantity in ["Delay", "Spread", "Slack"]:
        bus_header += [f"{quantity} {label}" for label in labels]
    bus_header.append("Result")
    bus_rows = []
    for name, row in first["buses"].items():
        cells = [name, row["launch"], row["capture"], row["bits"]]
        for quantity in ["delay", "spread", "slack"]:
            cells += [figures["buses"][name][quantity] for _, figures in corners]
        cells.append(verdict("buses", name))
        bus_rows.append(cells)

    sync_header = ["Synchronizer first stage", "Clock", "Flops"]
    sync_header += [f"Slack {label}" for label in labels]
    sync_header.append("Result")
    sync_rows = []
    for name, row in first["synchronizers"].items():
        cells = [f"``{name}``", row["clock"], row["count"]]
        cells += [figures["synchronizers"][name]["slack"] for _, figures in corners]
        cells.append(verdict("synchronizers", name))
        sync_rows.append(cells)

    worst_rows = []
    for label, figures in corners:
        delay, delay_bus = worst(figures["buses"], "delay", lowest=False)
        spread, spread_bus = worst(figures["buses"], "spread", lowest=False)
        slack, slack_stage = worst(figures["synchronizers"], "slack", lowest=True)
        worst_rows += [[label, "Delay", f"{delay_limit:.0f} ps or less", delay, delay_bus],
                       [label, "Spread", f"{spread_limit:.0f} ps or less", spread, spread_bus],
                       [label, "First-stage slack", f"{slack_limit:.0f} ps or more", slack, f"``{slack_stage}``"]]

    # Write the report
    title = "Gray buses and synchronizers of pbuf"
    lines = [title, "=" * len(title), ""]
    lines += paragraph("This report is generated by ``scripts/gray_report.py`` through "
                       "``make gray-report``, from one timer session at each corner on the "
                       "database below. Do not edit it by hand, but run the target again.")
    lines += table(["Item", "Source"], run_rows)
    lines.append("")
    spefs = {figures["parasitics"] for _, figures in corners}
    if len(spefs) == 1 and "" not in spefs:
        lines += paragraph("The flow extracts one parasitics file, with the single model of the "
                           "kit's extraction rules, which has no process corner of its own. The "
                           f"same file is therefore read at {' and '.join(labels)}, and only the "
                           "cell libraries change between the corners.")
    lines += paragraph("Delay is the late data delay from the launching flip-flop's clock pin to "
                       "the D pin of the first synchronizer flip-flop, or of the core register that "
                       f"takes the flag, and must be {delay_limit:.0f} ps or less. Spread is the "
                       "latest arrival minus the earliest over the bits of a bus, with the launching "
                       f"clock's latency at each flip-flop, and must be {spread_limit:.0f} ps or "
                       "less. Slack is the worst setup slack from a synchronizer's first stage to "
                       f"its next stage, in its own clock, and must be {slack_limit:.0f} ps (half a "
                       "core period) or more. A flag read has no synchronizer, so it has no slack "
                       "here. Figures are in ps.")

    heading = "Buses"
    lines += [heading, "-" * len(heading), ""]
    lines += table(bus_header, bus_rows)
    lines.append("")
    heading = "Synchronizer first stages"
    lines += [heading, "-" * len(heading), ""]
    lines += paragraph("Each row covers the first-stage flip-flops of one synchronizer. The second "
                       "stage of a reset synchronizer counts as a first stage.")
    if any(name.endswith(".reset_stage3") for name in first["synchronizers"]):
        lines += paragraph("The third stage of a reset synchronizer counts as one too, because it "
                           "samples the reset status, which falls with the reset pin at any time.")
    lines += table(sync_header, sync_rows)
    lines.append("")
    heading = "Worst figures"
    lines += [heading, "-" * len(heading), ""]
    lines += table(["Corner", "Figure", "Limit", "Worst", "Where"], worst_rows)
    lines.append("")
    heading = "Faults"
    lines += [heading, "-" * len(heading), ""]
    if faults:
        lines += [f"- {fault}" for fault in faults]
    else:
        lines.append("Every bus and synchronizer meets its limits at every corner.")
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")

    for row in worst_rows:
        print(f"gray-report: {row[0]} worst {row[1].lower()} {row[3]} ps at {row[4].strip('`')}")
    for fault in faults:
        print(f"gray-report: FAIL {fault}")
    failed = sum(1 for row in bus_rows + sync_rows if row[-1] == "FAIL")
    print(f"gray-report: {len(bus_rows)} buses and {len(sync_rows)} synchronizers, {failed} failed, "
          f"written to {args.output}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
