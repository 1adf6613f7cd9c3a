#!/usr/bin/env python3
"""Cells, ports and nets of a flat gate netlist, as Tcl lists for the ECO stage."""

import re
import sys


def tcl_word(text):
    return "{" + text + "}"


def bits(direction_lines):
    """Bit-blast the port declarations of one direction."""
    names = []
    for width, name in direction_lines:
        if width is None:
            names.append(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            names.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return names


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: eco_netlist.py NETLIST OUT_TCL [NAMES_NETLIST PREFIX]")
    netlist, out_path = sys.argv[1:3]
    text = open(netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # Read the port declarations
    declarations = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        span = tuple(int(value) for value in width[1:-1].split(":")) if width else None
        for name in names.split(","):
            declarations[direction].append((span, name.strip()))
    inputs = bits(declarations["input"])
    outputs = bits(declarations["output"])

    # Read the cells, one statement each
    body = text.split(");", 1)[1]
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
            continue
        if statement.startswith("assign"):
            sys.exit(f"eco_netlist: assignments are not taken: {statement}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_netlist: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net == "":
                continue
            if "'" in net:
                sys.exit(f"eco_netlist: constant {net} on {name}/{pin}; the stage takes no tie cells")
            connections.append((pin, net.lstrip("\\").strip()))
        cells.append((name, master, connections))

    # Name each register as the netlist of the whole design names it
    names = {}
    if len(sys.argv) == 5:
        whole, prefix = sys.argv[3:]
        registers = {}
        for full in re.findall(r"^\s*DFF\S+\s+\\(\S+)", open(whole).read(), flags=re.M):
            registers[full.split("$")[0]] = full
        for name, master, _ in cells:
            if "DFF" not in master:
                continue
            base = prefix + name.split("$")[0]
            if base not in registers:
                sys.exit(f"eco_netlist: register {base} is not in {whole}")
            names[name] = registers[base]

    with open(out_path, "w") as handle:
        handle.write(f"# Written by scripts/eco_netlist.py from {netlist}\n")
        handle.write("set patch_inputs {" + " ".join(tcl_word(name) for name in inputs) + "}\n")
        handle.write("set patch_outputs {" + " ".join(tcl_word(name) for name in outputs) + "}\n")
        handle.write("set patch_cells {\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
            handle.write(f"  {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_register_names {\n")
        for name, full in names.items():
            handle.write(f"  {tcl_word(name)} {tcl_word(full)}\n")
        handle.write("}\n")
    registers = sum(1 for _, master, _ in cells if "DFF" in master)
    print(f"eco_netlist: {len(cells)} cells, {registers} registers, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
