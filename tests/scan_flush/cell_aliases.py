#!/usr/bin/env python3
"""Cell models for the LVT and SLVT names of the ASAP7 cells."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            base = match.group(1)
            ports = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            body = text[match.end():text.find("endmodule", match.end())]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                sys.exit(f"cell_aliases: {base}_ASAP7_75t_R in {path} has ports without direction: {missing}")
            cells[base] = [(port, directions[port]) for port in ports]
    return cells


def wrapper(base, suffix, ports):
    names = ", ".join(port for port, _ in ports)
    lines = [f"module {base}_ASAP7_75t_{suffix} ({names});" if ports else f"module {base}_ASAP7_75t_{suffix};"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="Verilog file to write")
    parser.add_argument("--netlist", help="also check that every cell of this netlist has a model")
    parser.add_argument("models", nargs="+", help="RVT cell models of the kit")
    args = parser.parse_args()

    cells = read_cells(args.models)
    if not cells:
        sys.exit("cell_aliases: no RVT cell models found")

    # Write one wrapper per cell and threshold voltage
    text = ["`timescale 1ns/1ps", "`celldefine"]
    for base in sorted(cells):
        for suffix in ("L", "SL"):
            text.append(wrapper(base, suffix, cells[base]))
    text.append("`endcelldefine")
    Path(args.output).write_text("\n".join(text) + "\n")
    print(f"cell_aliases: {len(cells)} RVT cells, {2 * len(cells)} wrappers in {args.output}")

    # Check the netlist's cells against the models
    if args.netlist:
        used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s", Path(args.netlist).read_text(), re.M))
        missing = sorted(used - set(cells))
        if missing:
            sys.exit(f"cell_aliases: no model for {', '.join(missing)}")
        print(f"cell_aliases: all {len(used)} cell types of {args.netlist} have a model")


if __name__ == "__main__":
    main()
