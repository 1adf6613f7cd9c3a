#!/usr/bin/env python3
"""Drop output ports from the top module of a flat Verilog netlist."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")

    # Take the ports out of the header
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Turn their declarations into wires
    body_start = text.index(";", header.start()) + 1
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body)
        if count != 1:
            raise ValueError(f"port {port} is not declared once as an output")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = drop_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"drop_ports: {error}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"drop_ports: {', '.join(args.port)} taken off {args.top} in {args.output}")


if __name__ == "__main__":
    main()
