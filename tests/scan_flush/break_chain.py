#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken, as a bad input for the scan flush check."""

import argparse
import re
import sys
from pathlib import Path

from trace_chains import DOMAINS, Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=9)
    parser.add_argument("--position", type=int, default=100, help="flop of the chain, counted from scan_in")
    parser.add_argument("--pin", choices=["SI", "SE"], default="SI",
                        help="SI cuts the chain at the flop, SE makes the flop capture its functional input")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    netlist = Netlist(text)
    outputs = {netlist.find(f"scan_out[{chain}]"): chain for chain in range(len(DOMAINS))}
    members, _, fault = netlist.trace(args.chain, outputs)
    if fault or args.position >= len(members):
        sys.exit(f"break_chain: chain {args.chain} has {len(members)} traceable flops, no flop {args.position}")

    # Tie the chosen pin of the chosen flop low
    name = members[args.position]
    start, end = netlist.spans[name]
    connections, count = re.subn(rf"\.{args.pin}\s*\([^()]*\)", f".{args.pin}(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: flop {name} has {count} {args.pin} pins")
    Path(args.output).write_text(text[:start] + connections + text[end:])
    print(f"break_chain: {args.pin} of flop {args.position} of chain {args.chain} ({name}) tied low in {args.output}")


if __name__ == "__main__":
    main()
