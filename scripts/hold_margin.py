#!/usr/bin/env python3
"""Hold margin of every timing end of a sign-off run"""

import argparse
import sys
from pathlib import Path


def fail(message):
    print(f"hold-margin: FAILED, {message}")
    sys.exit(1)


# Each sta.tsv lists one 'slack min' line for every timed end, found with no
# limit on the path count, and closes the section with a 'worst min' line,
# so a report without that line or whose ends miss its figure was cut.
def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[:2] == ["slack", "min"]:
                if len(fields) != 7:
                    raise ValueError
                endpoint = fields[5]
                slack = float(fields[4]) * 1000.0
                if endpoint not in slacks or slack < slacks[endpoint][0]:
                    slacks[endpoint] = (slack, fields[6], fields[2])
            elif fields[:2] == ["worst", "min"]:
                if len(fields) != 3 or worst is not None:
                    raise ValueError
                worst = float(fields[2]) * 1000.0
        except ValueError:
            fail(f"{path}:{number} is not a hold slack line of the sign-off's timing report")
    if not slacks:
        fail(f"{path} has no hold slack section ('slack min' lines)")
    if worst is None:
        fail(f"{path} has no 'worst min' line, so the report was cut")
    lowest = min(slack for slack, _start, _role in slacks.values())
    if abs(lowest - worst) > 0.001:
        fail(f"{path}: the worst of its ends is {lowest:+.3f} ps but the report gives {worst:+.3f} ps")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="the sign-off's run folder")
    parser.add_argument("--min-ps", type=float, default=5.0)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--list", type=int, default=20, help="ends to list under the margin, for each mode and corner")
    args = parser.parse_args()

    short = []
    for mode in args.modes:
        folder = args.run / "timing" / mode
        if not folder.is_dir():
            fail(f"{folder} is missing")
        timed = sorted(path.name for path in folder.iterdir() if path.is_dir())
        corners = args.corners + [corner for corner in timed if corner not in args.corners]
        for corner in corners:
            path = folder / corner / "sta.tsv"
            print(f"hold-margin: reading {path}")
            slacks = read_report(path)

            # Ends under the margin
            under = sorted((slack, endpoint, start, role) for endpoint, (slack, start, role) in slacks.items()
                           if slack < args.min_ps)
            worst_slack, worst_end = min((slack, endpoint) for endpoint, (slack, _start, _role) in slacks.items())
            print(f"hold-margin: {mode} {corner}: {len(slacks)} ends, worst {worst_slack:+.1f} ps at {worst_end}, "
                  f"{len(under)} under {args.min_ps:g} ps")
            for slack, endpoint, start, role in under[:args.list]:
                print(f"hold-margin:   {slack:+6.1f} ps  {role:<12} {endpoint}  from {start}")
            if len(under) > args.list:
                print(f"hold-margin:   and {len(under) - args.list} more")
            short.extend((mode, corner) for _end in under)

    if short:
        counts = {}
        for key in short:
            counts[key] = counts.get(key, 0) + 1
        where = ", ".join(f"{count} at {mode} {corner}" for (mode, corner), count in counts.items())
        fail(f"{len(short)} ends with hold slack under {args.min_ps:g} ps ({where})")
    print(f"hold-margin: PASS, every end has {args.min_ps:g} ps of hold or more in "
          f"{', '.join(args.modes)} at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
