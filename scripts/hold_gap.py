#!/usr/bin/env python3
"""Hold gap: the sign-off's hold slack against the flow's, endpoint by endpoint."""

import argparse
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"hold-gap: FAILED, {message}")
    sys.exit(1)


def read_flow(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 3 or fields[0] not in CORNERS:
                raise ValueError
            slacks[(CORNERS[fields[0]], fields[2])] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number} is not 'corner slack endpoint'")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def read_signoff(folder, corner):
    path = folder / "timing" / "func" / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
            slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def kind(endpoint, startpoint):
    if startpoint.startswith("ch") and startpoint.endswith("_ready"):
        return "ready ports"
    if "u_ram" in endpoint or "u_mem" in endpoint:
        return "memories"
    if ".SI" in endpoint or endpoint.endswith("/SI"):
        return "scan"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=Path, help="the flow's hold slacks")
    parser.add_argument("signoff", type=Path, help="the sign-off's run folder")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    rows = []
    for corner in CORNERS.values():
        signoff = read_signoff(args.signoff, corner)
        for (flow_corner, endpoint), slack in flow.items():
            if flow_corner != corner or endpoint not in signoff:
                continue
            signoff_slack, startpoint = signoff[endpoint]
            rows.append((corner, kind(endpoint, startpoint), endpoint, slack, signoff_slack))
    if not rows:
        fail("no endpoint is in both reports")

    print(f"hold-gap: {len(rows)} endpoints and corners with flow hold slack under 30 ps, found in the sign-off's report")
    print(f"{'Corner':<7}{'Paths':<13}{'Count':>6}{'Gap min':>9}{'Median':>9}{'Max':>9}{'Flow worst':>12}{'Sign-off worst':>16}")
    groups = {}
    for row in rows:
        groups.setdefault((row[0], row[1]), []).append(row)
    for (corner, name), items in sorted(groups.items()):
        gaps = [item[4] - item[3] for item in items]
        print(f"{corner:<7}{name:<13}{len(items):>6}{min(gaps):>9.1f}{statistics.median(gaps):>9.1f}{max(gaps):>9.1f}"
              f"{min(item[3] for item in items):>12.1f}{min(item[4] for item in items):>16.1f}")
    print()
    print(f"The {args.worst} endpoints where the sign-off is most pessimistic against the flow (gap = sign-off - flow, ps)")
    for corner, name, endpoint, slack, signoff_slack in sorted(rows, key=lambda row: row[4] - row[3])[:args.worst]:
        print(f"{corner:<4}{signoff_slack - slack:>7.1f}  flow {slack:>6.1f}  sign-off {signoff_slack:>6.1f}  {endpoint}")


if __name__ == "__main__":
    main()
