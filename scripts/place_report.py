#!/usr/bin/env python3
"""Summary of flow/grade/place_report.tcl's reports against the grade's budgets."""

import argparse
import os
import re
import sys

BUFFERS = re.compile(r"^(BUF|INV|HB)")


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        sys.exit(f"place_report: {path} is missing")
    return open(path).read()


def ends(text):
    # Endpoint slacks of a -format end report, by path group
    groups = {}
    group = None
    for line in text.splitlines():
        heading = re.match(r"^max_delay/setup group (.+)$", line)
        if heading:
            group = heading.group(1).strip()
            groups.setdefault(group, [])
            continue
        row = re.match(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)", line) \
            or re.match(r"^(\S+) \((?:in|out)put\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)", line)
        if row and group is not None:
            groups[group].append((row.group(1), float(row.group(4))))
    return groups


def paths(text):
    return [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]


def path_steps(block):
    # (delay, time, pin, cell) of each pin line of a full path report
    steps = []
    for line in block.splitlines():
        row = re.match(r"^\s+(?:\d+\s+[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+) \((\S+)\)", line)
        if row:
            steps.append((float(row.group(1)), float(row.group(2)), row.group(3), row.group(4)))
    return steps


def value(block, label, column=1):
    # The first (increment) or second (time) figure of a labelled line
    found = re.search(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+\s+)?(?:[v^] )?" + re.escape(label), block, re.M)
    if not found or (column == 2 and found.group(2) is None):
        sys.exit(f"place_report: no '{label}' in a path")
    return float(found.group(column))


def path_ends(block):
    # Slack, startpoint and endpoint of a full path report
    start = re.search(r"Startpoint: (\S+)", block)
    end = re.search(r"Endpoint: (\S+)", block)
    if not start or not end:
        sys.exit("place_report: a path without its startpoint or endpoint")
    return value(block, "slack ("), start.group(1), end.group(1)


def unit(name):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the core period and uncertainty")
    args = parser.parse_args()
    folder = args.folder
    sdc = open(args.sdc).read()
    period = re.search(r"^set core_period ([0-9.]+)$", sdc, re.M)
    uncertainty = re.search(r"^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]$", sdc, re.M)
    if not period or not uncertainty:
        sys.exit(f"place_report: no core period or setup uncertainty in {args.sdc}")
    args.period = float(period.group(1))
    args.uncertainty = float(uncertainty.group(1))
    print(f"Core period {args.period} ps, setup uncertainty {args.uncertainty} ps, from {args.sdc}\n")

    print("Setup at SS by path group (ps)")
    print(f"{'Group':<16} {'WNS':>9} {'TNS':>10} {'Ends':>7} {'Failing':>8}")
    groups = ends(read(folder, "ends_setup.txt"))
    if not groups:
        sys.exit("place_report: no path group in ends_setup.txt")
    for group, rows in groups.items():
        slacks = [slack for _, slack in rows]
        failing = [slack for slack in slacks if slack < 0]
        print(f"{group:<16} {min(slacks):>+9.1f} {sum(failing):>10.1f} {len(slacks):>7} {len(failing):>8}")

    budget = args.period - 612.0 - args.uncertainty
    print(f"\nchS_ready to its registers, inside the block against {budget:.1f} ps (period less 612 ps outside and the uncertainty)")
    print(f"{'Port':<10} {'Endpoint':<44} {'Buffer':>7} {'Tree':>7} {'Logic':>7} {'Setup':>7} {'Inside':>7} {'Slack':>7}")
    for slice_number in range(4):
        block = paths(read(folder, f"ready_{slice_number}.txt"))[0]
        steps = path_steps(block)
        endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
        setup = -value(block, "library setup time")
        arrival = value(block, "data arrival time")
        external = value(block, "input external delay", 2)
        slack = value(block, "slack (")
        # port pin and its buffer, then buffers and inverters, then the logic to D
        outputs = [step for step in steps if step[2].endswith("/Y") or step[2].endswith("/QN")]
        buffer_end = outputs[0][1] if outputs else external
        tree_end = buffer_end
        for step in outputs[1:]:
            if BUFFERS.match(step[3]):
                tree_end = step[1]
            else:
                break
        # time inside the block as the budget counts it, capture clock included
        inside = budget - slack
        print(f"ch{slice_number}_ready  {endpoint:<44} {buffer_end - external:>7.1f} {tree_end - buffer_end:>7.1f} "
              f"{arrival - tree_end:>7.1f} {setup:>7.1f} {inside:>7.1f} {slack:>+7.1f}")

    lead_file = os.path.join(folder, "lead.txt")
    if os.path.exists(lead_file):
        blocks = paths(read(folder, "lead.txt"))
        if not blocks or len(blocks) % 2:
            sys.exit("place_report: lead.txt does not hold pairs of gate and register paths")
        print(f"\nPort clock gates: the ready path to each gate's enable against {budget:.1f} ps less the gate's clock lead")
        print("(lead on the mean arrival, from which the port budget counts, and on the gate's own registers)")
        print(f"{'Gate':<42} {'Lead':>6} {'Own':>6} {'Budget':>7} {'Ready':>7} {'Setup':>7} {'Slack':>7}")
        for gate_block, flop_block in zip(blocks[0::2], blocks[1::2]):
            gate = re.search(r"Endpoint: (\S+)", gate_block).group(1)
            latencies = [float(x) for x in re.findall(r"^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay", flop_block, re.M)]
            gate_latencies = [float(x) for x in re.findall(r"^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay", gate_block, re.M)]
            if len(latencies) < 2 or len(gate_latencies) < 2:
                sys.exit(f"place_report: no capture clock for {gate}")
            setup = -value(gate_block, "library setup time")
            external = value(gate_block, "input external delay", 2)
            lead = external - 612.0 - gate_latencies[-1]
            own = latencies[-1] - gate_latencies[-1]
            ready = value(gate_block, "data arrival time") - external
            slack = value(gate_block, "slack (")
            print(f"{gate:<42} {lead:>6.1f} {own:>6.1f} {budget - lead:>7.1f} {ready:>7.1f} {setup:>7.1f} {slack:>+7.1f}")

    hold_file = os.path.join(folder, "hold.txt")
    if os.path.exists(hold_file):
        rows = []
        for block in paths(read(folder, "hold.txt")):
            slack, start, end = path_ends(block)
            corner = re.search(r"Corner: (\S+)", block)
            rows.append((slack, corner.group(1) if corner else "-", start, end))
        if not rows:
            sys.exit("place_report: no path in hold.txt")
        print("\nWorst hold ends (ps)")
        for slack, corner, start, end in sorted(rows)[:8]:
            print(f"{slack:>+7.1f} {corner:<6} {start} -> {end}")

    print("\nTen worst register-to-register paths (ps)")
    rows = []
    for block in paths(read(folder, "reg_to_reg.txt")):
        slack, start, end = path_ends(block)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        rows.append((slack, group, start, end))
    rows.sort()
    for slack, group, start, end in rows[:10]:
        print(f"{slack:>+7.1f} {group:<9} {unit(start):<22} -> {unit(end):<22} {start} -> {end}")

    fill = [row for rows in ends(read(folder, "fill.txt")).values() for row in rows]
    if not fill:
        sys.exit("place_report: no fill output in fill.txt")
    worst = min(slack for _, slack in fill)
    print(f"\nFill outputs: {len(fill)} ends, worst slack {worst:+.1f} ps "
          f"(budget inside the block {args.period - 425.0 - args.uncertainty:.1f} ps)")

    first = [row for rows in ends(read(folder, "sync_first.txt")).values() for row in rows]
    if not first:
        sys.exit("place_report: no synchronizer first stage in sync_first.txt")
    worst_name, worst_slack = min(first, key=lambda row: row[1])
    print(f"Synchronizer first stages: {len(first)}, worst slack {worst_slack:+.1f} ps at {worst_name} "
          f"(at least {args.period / 2:.1f} ps)")

    flavours = {}
    for line in read(folder, "flavours.txt").splitlines():
        name, count, area = line.split()
        flavours[name] = (int(count), float(area))
    cells = sum(count for count, _ in flavours.values())
    area = sum(area for _, area in flavours.values())
    print(f"SLVT share: {flavours['SL'][0] / cells:.1%} of {cells} cells, {flavours['SL'][1] / area:.1%} of "
          f"{area:.1f} um2; LVT {flavours['L'][0] / cells:.1%} of cells")


if __name__ == "__main__":
    main()
