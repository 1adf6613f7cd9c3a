#!/usr/bin/env python3
"""Power by group of a sign-off run"""

import argparse
import json
import re
import shlex
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MEMORY_CELL = re.compile(r"^fake(ram|regfile)")
SEQUENTIAL_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
CLOCK_INSTANCE = re.compile(r"^(clkbuf_|clkload|\w*clk\w*_port\d+$)")
HOLD_INSTANCE = re.compile(r"^(hold|window_)")
GROUPS = ["memories, Liberty (estimate)", "memories, configured (estimate)", "clock network",
          "sequential cells", "hold and delay buffers", "other logic", "fill, taps and ties"]
TOLERANCE_MW = 0.0005


def fail(message):
    print(f"power-groups: FAILED, {message}")
    sys.exit(1)


def progress(message):
    print(f"power-groups: {message}", file=sys.stderr)


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            watts = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            fail(f"{path}:{number} is not a line of {len(header)} tab-separated fields with numbers in the power columns")
        rows.append((fields[index["instance"]], fields[index["cell"]], *watts))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_config(path, root):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open("rb") as handle:
        config = tomllib.load(handle)
    merged = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = root / include
        if not included.is_file():
            fail(f"{included}, included by {path}, is missing")
        with included.open("rb") as handle:
            merged.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    return merged


# Energy a clock edge costs at each memory's clock pins, from the run's own
# memory models
def clock_edge_energy(folder):
    energy = {}
    for library in sorted(folder.glob("*.lib")):
        text = library.read_text()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        if not cell or not MEMORY_CELL.match(cell.group(1)):
            continue
        values = set()
        for block in re.split(r"\n\s*(?:pin|bus)\s*\(", text)[1:]:
            if re.search(r"clock\s*:\s*true", block):
                for numbers in re.findall(r'values\s*\(\s*"([^"]+)"', block):
                    values.update(float(number) for number in numbers.split(","))
        pins = len(re.findall(r"clock\s*:\s*true", text))
        energy[cell.group(1)] = (sorted(values), pins)
    return energy


def group_of(instance, cell):
    if MEMORY_CELL.match(cell):
        return GROUPS[0]
    if PHYSICAL_CELL.match(cell):
        return GROUPS[6]
    if CLOCK_INSTANCE.match(instance) or cell.startswith("ICG"):
        return GROUPS[2]
    if SEQUENTIAL_CELL.match(cell):
        return GROUPS[3]
    if HOLD_INSTANCE.match(instance):
        return GROUPS[4]
    return GROUPS[5]


def unit_of(instance):
    if "." in instance and instance.startswith("u_"):
        return instance.split(".")[0]
    return "(no unit in the name)"


def unit_key(unit):
    name, _, index = unit.partition("[")
    return (unit.startswith("("), name, int(index.rstrip("]")) if index.rstrip("]").isdigit() else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="the sign-off's run folder")
    parser.add_argument("--config", type=Path, default=Path("signoff/pbuf_1200.toml"),
                        help="the sign-off configuration of the run, for power.macro_mw")
    args = parser.parse_args()

    # Read the run
    instances_path = args.run / "power" / "instances.tsv"
    progress(f"reading {instances_path}")
    rows = read_instances(instances_path)
    report_path = args.run / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
        signoff_mw = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path} has no figure power_mw")
    macro_mw = read_config(args.config, args.config.resolve().parent.parent)
    energy = clock_edge_energy(args.run / "power")

    # Sum by group and by unit
    power = defaultdict(float)
    count = defaultdict(int)
    unit_memory = defaultdict(float)
    unit_other = defaultdict(float)
    unit_count = defaultdict(int)
    memory_cells = defaultdict(int)
    for instance, cell, _internal, _switching, _leakage, total in rows:
        group = group_of(instance, cell)
        unit = unit_of(instance)
        power[group] += total * 1e3
        count[group] += 1
        unit_count[unit] += 1
        if group == GROUPS[0]:
            memory_cells[cell] += 1
            if cell not in macro_mw:
                fail(f"memory {instance} ({cell}) has no power.macro_mw in {args.config}")
            if cell not in energy:
                fail(f"memory {instance} ({cell}) has no Liberty model in {args.run / 'power'}")
            power[GROUPS[1]] += macro_mw[cell]
            count[GROUPS[1]] += 1
            unit_memory[unit] += total * 1e3 + macro_mw[cell]
        else:
            unit_other[unit] += total * 1e3
    total_mw = sum(power.values())
    progress(f"{len(rows)} instances, {total_mw:.3f} mW")

    # Print the groups
    print(f"# Made by: python3 {shlex.join(sys.argv)}")
    print(f"# Run {args.run}: {report.get('name', '?')}, {report.get('verdict', '?')}, "
          f"power_mw {signoff_mw:.3f} mW at the workload")
    print()
    print(f"{'Group':<34}{'Cells':>9}{'Power (mW)':>12}{'Share':>8}")
    for group in GROUPS:
        print(f"{group:<34}{count[group]:>9}{power[group]:>12.3f}{100 * power[group] / total_mw:>7.1f}%")
    print(f"{'Total':<34}{len(rows):>9}{total_mw:>12.3f}{100.0:>7.1f}%")
    print(f"{'Sign-off (power_mw)':<34}{'':>9}{signoff_mw:>12.3f}")
    own = [(name, report["figures"].get(f"{name}_power_mw")) for name in ("clock", "sequential", "combinational", "macro")]
    if all(value is not None for _name, value in own):
        print("Sign-off's own split (mW): " + ", ".join(f"{name} {value:.3f}" for name, value in own))
    print()

    # Print the units
    print(f"{'Unit':<24}{'Cells':>9}{'Memories (mW)':>15}{'Other (mW)':>12}{'Total (mW)':>12}")
    for unit in sorted(unit_count, key=unit_key):
        print(f"{unit:<24}{unit_count[unit]:>9}{unit_memory[unit]:>15.3f}{unit_other[unit]:>12.3f}"
              f"{unit_memory[unit] + unit_other[unit]:>12.3f}")
    print()

    # Say what the memory figures rest on
    print("The memory figures are estimates. Their models charge a fixed energy at every clock pin")
    print("for each edge, whatever the memory's size, and the configuration adds a fixed power per memory:")
    for cell in sorted(memory_cells):
        values, pins = energy[cell]
        edge = ", ".join(f"{value:g}" for value in values)
        print(f"  {cell:<20} {memory_cells[cell]:>3} of them, {pins} clock pin{'s' if pins > 1 else ''} at {edge} pJ an edge, "
              f"power.macro_mw {macro_mw[cell]:g} mW")
    print("Cells whose names lost their unit in synthesis or layout (trees, buffers, most of the logic)")
    print("are listed without one.")

    # Hold the total to the sign-off's figure
    if abs(total_mw - signoff_mw) > TOLERANCE_MW:
        fail(f"the groups add up to {total_mw:.4f} mW, the sign-off's power_mw is {signoff_mw:.4f} mW")
    progress("the groups add up to the sign-off's power_mw")


if __name__ == "__main__":
    main()
