#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Chains in port order, with their clock domains
DOMAINS = [f"rx_clk_{lane}" for lane in range(8)] + ["hclk"] + ["core_clk"] * 8
PLAIN_FLOPS = ("reset_stage1", "reset_stage2")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def cell_kind(cell):
    if cell.startswith("SDF"):
        return "flop"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith("DFF"):
        return "plain"
    return None


class Netlist:
    def __init__(self, text):
        self.text = text
        self.parent = {}
        self.instances = {}
        self.spans = {}
        for left, right in ASSIGN.findall(text):
            self.join(net_name(left), net_name(right))
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), net_name(match.group(2))
            if cell in KEYWORDS or cell_kind(cell) is None:
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = (cell, pins)
            self.spans[name] = (match.start(3), match.end(3))
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin in ("SI", "A"):
                if pin in pins:
                    self.loads[self.find(pins[pin])].append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flops(self, kind="flop"):
        return [name for name, (cell, _) in self.instances.items() if cell_kind(cell) == kind]

    def next_stops(self, net, outputs):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        stops = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", outputs[net], parity))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                kind = cell_kind(cell)
                if kind == "flop" and pin == "SI":
                    stops.append(("flop", name, parity))
                elif kind in ("buffer", "inverter") and "Y" in pins:
                    queue.append((self.find(pins["Y"]), parity ^ (kind == "inverter")))
        return stops

    def trace(self, chain, outputs):
        """Flops of one chain in shift order, its inversion parity, and the fault if it is broken."""
        members = []
        parity = 0
        net = f"scan_in[{chain}]"
        while True:
            stops = self.next_stops(net, outputs)
            if len(stops) != 1:
                where = f"flop {members[-1]}" if members else f"scan_in[{chain}]"
                reached = ", ".join(f"{kind} {target}" for kind, target, _ in stops) or "nothing"
                return members, parity, f"{where} reaches {reached}"
            kind, target, inversions = stops[0]
            parity ^= inversions
            if kind == "port":
                if target != chain:
                    return members, parity, f"chain ends at scan_out[{target}]"
                return members, parity, None
            if target in members:
                return members, parity, f"chain loops back to {target}"
            members.append(target)
            cell, pins = self.instances[target]
            if "QN" in pins:
                parity ^= 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                return members, parity, f"flop {target} drives nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write for the bench")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())
    scan_flops = netlist.flops()
    if not scan_flops:
        sys.exit(f"trace_chains: {args.netlist} has no scan flops")
    print(f"trace_chains: {len(scan_flops)} scan flops in {args.netlist}")
    outputs = {netlist.find(f"scan_out[{chain}]"): chain for chain in range(len(DOMAINS))}

    # Follow every chain
    lengths, inverts, bad_ends = [], [], []
    chained = set()
    for chain, domain in enumerate(DOMAINS):
        members, parity, fault = netlist.trace(chain, outputs)
        chained.update(members)
        if fault:
            print(f"trace_chains: chain {chain} ({domain}) broken after {len(members)} flops: {fault}")
            lengths.append(0)
            inverts.append(0)
            bad_ends.append(0)
            continue
        last = members[-1] if members else ""
        ends_on_synchronizer = "sync_stage1" in last
        lengths.append(len(members))
        inverts.append(parity)
        bad_ends.append(int(ends_on_synchronizer))
        state = "inverting" if parity else "not inverting"
        print(f"trace_chains: chain {chain} ({domain}): {len(members)} flops, {state}, last {last}")
        if ends_on_synchronizer:
            print(f"trace_chains: chain {chain} ends on a synchronizer first stage")

    # Flops outside the chains
    unchained = [name for name in scan_flops if name not in chained]
    for name in unchained[:10]:
        print(f"trace_chains: scan flop on no chain: {name}")
    plain = netlist.flops("plain")
    unexpected = [name for name in plain if not any(stage in name for stage in PLAIN_FLOPS)]
    print(f"trace_chains: {len(chained)} flops on chains, {len(unchained)} scan flops on none, "
          f"{len(plain)} plain flops ({len(unexpected)} outside the reset synchronizers)")
    for name in unexpected[:10]:
        print(f"trace_chains: plain flop outside a reset synchronizer: {name}")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    Path(args.include).write_text(
        f"localparam int TRACED_LENGTH [{len(DOMAINS)}] = {array(lengths)};\n"
        f"localparam bit TRACED_INVERT [{len(DOMAINS)}] = {array(inverts)};\n"
        f"localparam bit TRACED_BAD_END [{len(DOMAINS)}] = {array(bad_ends)};\n"
        f"localparam int TRACED_UNCHAINED = {len(unchained) + len(unexpected)};\n")
    print(f"trace_chains: wrote {args.include}")


if __name__ == "__main__":
    main()
