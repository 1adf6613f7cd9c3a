#!/usr/bin/env python3
"""Check that a build copy's bench and runs are the locked bench and its patches."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile


def fail(problems, text):
    problems.append(text)
    print(f"bench_copy_check: {text}")


def expected_bench(bench, patches, work):
    # Apply the patches, in order, to the locked bench and the files they touch
    os.makedirs(os.path.join(work, os.path.dirname(bench)), exist_ok=True)
    shutil.copy(bench, os.path.join(work, bench))
    for patch in patches:
        for touched in re.findall(r"^\+\+\+ b/(\S+)", open(patch).read(), re.M):
            target = os.path.join(work, touched)
            if os.path.exists(touched) and not os.path.exists(target):
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy(touched, target)
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", work],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"bench_copy_check: {patch} does not apply: {result.stdout}{result.stderr}")
    return open(os.path.join(work, bench), "rb").read()


def first_difference(left, right):
    left_lines = left.decode(errors="replace").splitlines()
    right_lines = right.decode(errors="replace").splitlines()
    for number, (a, b) in enumerate(zip(left_lines, right_lines), 1):
        if a != b:
            return f"line {number}"
    return f"length ({len(left_lines)} and {len(right_lines)} lines)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the build copy")
    parser.add_argument("--bench", required=True, help="the locked bench")
    parser.add_argument("--patch", action="append", default=[], help="a bench patch, in order")
    parser.add_argument("--data", action="append", default=[], help="a locked data file of the bench")
    parser.add_argument("--runs-of", required=True, help="design description whose runs the copy must have")
    parser.add_argument("--period", action="append", default=[], help="PORT=NS, a clock period of the copy")
    args = parser.parse_args()

    problems = []
    design = json.load(open(args.design))
    reference = json.load(open(args.runs_of))
    bench = design["bench"]

    with tempfile.TemporaryDirectory() as work:
        expected = expected_bench(args.bench, args.patch, work)
    files = bench["files"]
    if len(files) != 1 or os.path.basename(files[0]) != os.path.basename(args.bench):
        fail(problems, f"the copy's bench files are {files}, not one {os.path.basename(args.bench)}")
    else:
        built = open(files[0], "rb").read()
        if built != expected:
            fail(problems, f"{files[0]} differs from {args.bench} with {', '.join(args.patch)} "
                           f"at {first_difference(expected, built)}")

    for data in args.data:
        found = [os.path.join(folder, os.path.basename(data)) for folder in bench["data"]
                 if os.path.exists(os.path.join(folder, os.path.basename(data)))]
        if len(found) != 1:
            fail(problems, f"{os.path.basename(data)} is in {len(found)} of the copy's data folders {bench['data']}")
        elif open(found[0], "rb").read() != open(data, "rb").read():
            fail(problems, f"{found[0]} differs from {data}")

    runs = bench["plusargs"]
    wanted = reference["bench"]["plusargs"]
    for run in wanted:
        if run not in runs:
            fail(problems, f"run {run} of {args.runs_of} is missing")
    for run in runs:
        if run not in wanted:
            fail(problems, f"run {run} is not in {args.runs_of}")
    if runs != wanted and sorted(runs) == sorted(wanted):
        fail(problems, f"the runs stand in another order than in {args.runs_of}")
    for key in ("top", "seconds", "timescale", "defines"):
        if bench.get(key) != reference["bench"].get(key):
            fail(problems, f"bench {key} is {bench.get(key)!r}, {reference['bench'].get(key)!r} in {args.runs_of}")

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.period:
        port, period = setting.split("=")
        clock = clocks.get(port)
        if clock is None:
            fail(problems, f"the copy has no clock {port}")
        elif clock["period_ns"] != float(period) or clock["target_ns"] != float(period):
            fail(problems, f"{port} runs at {clock['period_ns']} ns (target {clock['target_ns']}), not {period}")

    if problems:
        print(f"bench_copy_check: FAILED, {len(problems)} problems in {args.design}")
        sys.exit(1)
    print(f"bench_copy_check: {args.design}: bench equal to {args.bench} with {len(args.patch)} patches, "
          f"{len(args.data)} data files equal, the {len(runs)} runs of {args.runs_of}, "
          f"{', '.join(args.period)}")


if __name__ == "__main__":
    main()
