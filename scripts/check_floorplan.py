#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.53
ASPECT = 1.5
LANE_STRIP = 20.0
# Row pieces narrower than this beside a macro get no taps
MIN_ROW = 14.0
TOP_SIGNAL_LAYER = 7
CHAIN_DOMAINS = [f"rx_clk_{lane}" for lane in range(8)] + ["hclk"] + ["core_clk"] * 8
CLOCK_PORTS = {"core_clk": "core_clk", "hclk": "hclk"}
CLOCK_PORTS.update({f"rx_clk[{lane}]": f"rx_clk_{lane}" for lane in range(8)})
PLAIN_FLOPS = ("reset_stage1", "reset_stage2")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


class Lef:
    def __init__(self, files):
        self.size = {}
        self.cls = {}
        self.pins = defaultdict(dict)
        for path in files:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro, pin = words[1], None
                elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "CLASS" and pin is None:
                    self.cls[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = {"dir": "INPUT", "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin]["dir"] = words[1]
                elif macro and pin and words[0] == "USE":
                    self.pins[macro][pin]["use"] = words[1]
                elif macro and pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routes = defaultdict(set)
        self.special_wires = defaultdict(set)
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    self.statement(section, statement)
                    statement = []

    def statement(self, section, words):
        if words[0] != "-":
            return
        name = words[1]
        if section == "COMPONENTS":
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = word
                    entry["x"] = float(words[index + 2]) / self.units
                    entry["y"] = float(words[index + 3]) / self.units
                    entry["orient"] = words[index + 5]
            self.components[name] = entry
        elif section == "PINS":
            if "SPECIAL" in words:
                return
            entry = {"net": None, "dir": None, "layer": None, "rect": None, "at": None}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["dir"] = words[index + 1]
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    coords = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
                    entry["rect"] = [value / self.units for value in coords]
                elif word in ("PLACED", "FIXED"):
                    entry["at"] = (float(words[index + 2]) / self.units,
                                   float(words[index + 3]) / self.units)
            self.pins[name] = entry
        elif section == "NETS":
            text = " ".join(words[2:])
            head = text.split(" + ", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", text):
                self.routes[match.group(1)].add(name)
        elif section == "SPECIALNETS":
            text = " ".join(words)
            for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                layer = part.split()[0]
                points = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+\s*\)", part)
                if len(points) >= 2:
                    self.special_wires[layer].add(name)


class Check:
    def __init__(self):
        self.failed = []

    def result(self, name, faults, summary):
        if faults:
            self.failed.append(name)
            print(f"FAIL {name}: {summary}")
            for fault in faults[:12]:
                print(f"     {fault}")
            if len(faults) > 12:
                print(f"     ... and {len(faults) - 12} more")
        else:
            print(f"PASS {name}: {summary}")
        sys.stdout.flush()


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


class Design:
    def __init__(self, layout, lef, config):
        self.layout = layout
        self.lef = lef
        self.config = config
        die = layout.die
        self.die = die
        rows = [self.row_box(row) for row in layout.rows]
        margin = float(config.get("CORE_MARGIN", "nan"))
        if die and not math.isnan(margin):
            self.core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
        else:
            self.core = None
        self.row_boxes = rows
        self.macros = {name: entry for name, entry in layout.components.items()
                       if lef.cls.get(entry["master"], "").startswith("BLOCK")}

    def row_box(self, words):
        site = words[2]
        x, y = float(words[3]) / self.layout.units, float(words[4]) / self.layout.units
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / self.layout.units
        height = self.lef.size[site][1]
        return [x, y, x + count_x * step_x, y + count_y * height]

    def box(self, entry):
        width, height = self.lef.size[entry["master"]]
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


def check_outline(design, check):
    faults = []
    if design.core is None or not design.row_boxes:
        check.result("outline", ["The DEF has no die area or no rows, or CORE_MARGIN is unset."], "cannot check")
        return
    cell_area = float(design.config.get("PBUF_CELL_AREA", "nan"))
    macro_area = sum(design.lef.size[entry["master"]][0] * design.lef.size[entry["master"]][1]
                     for entry in design.macros.values())
    x0, y0, x1, y1 = design.core
    width, height = x1 - x0, y1 - y0
    rows = design.row_boxes
    extent = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    if any(abs(a - b) > 0.06 for a, b in zip(extent, design.core)):
        faults.append("rows span x {:.2f} to {:.2f}, y {:.2f} to {:.2f}, not the core".format(
            extent[0], extent[2], extent[1], extent[3]))
    start = (cell_area + macro_area) / (width * height)
    if not abs(start - UTILIZATION) <= 0.005:
        faults.append(f"starting utilization {start:.3f}, not {UTILIZATION} "
                      f"(cells {cell_area} um2 and macros {macro_area:.0f} um2 in {width:.2f} x {height:.2f} um)")
    if not abs(height / width - ASPECT) <= 0.02:
        faults.append(f"core {height / width:.3f} times as tall as wide, not {ASPECT}")
    check.result("outline", faults,
                 f"core {width:.2f} x {height:.2f} um, starting utilization {start:.3f}")


def check_utilization(design, check):
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in design.row_boxes)
    cell_area = sum(design.lef.size[entry["master"]][0] * design.lef.size[entry["master"]][1]
                    for name, entry in design.layout.components.items() if name not in design.macros)
    density = cell_area / row_area if row_area else float("inf")
    limit = float(design.config.get("PLACE_DENSITY", "nan"))
    faults = []
    if not density <= limit:
        faults.append(f"standard cells fill {density:.3f} of the rows, over PLACE_DENSITY {limit}")
    unplaced = [plain(name) for name, entry in design.layout.components.items() if entry["status"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} unplaced instances, such as {unplaced[0]}")
    check.result("utilization", faults,
                 f"cells {cell_area:.0f} um2 fill {density:.3f} of {row_area:.0f} um2 of rows")


def check_keepouts(design, check):
    halo_x = float(design.config.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(design.config.get("MACRO_ROWS_HALO_Y", "nan"))
    faults = []
    if not (halo_x >= 2.0 and halo_y >= 2.0):
        faults.append(f"macro halo {halo_x} x {halo_y} um, under the 2 um keep-out")
    zones = {name: [b[0] - 2.0, b[1] - 2.0, b[2] + 2.0, b[3] + 2.0]
             for name, b in ((name, design.box(entry)) for name, entry in design.macros.items())}
    eps = 1e-3
    for row in design.row_boxes:
        for name, zone in zones.items():
            if row[0] < zone[2] - eps and zone[0] < row[2] - eps and row[1] < zone[3] - eps and zone[1] < row[3] - eps:
                faults.append(f"a row at y {row[1]:.2f} enters the keep-out of {plain(name)}")
    for cell, entry in design.layout.components.items():
        if cell in design.macros or entry["x"] is None:
            continue
        width, height = design.lef.size[entry["master"]]
        cx, cy = entry["x"] + width / 2, entry["y"] + height / 2
        for name, zone in zones.items():
            if zone[0] < cx < zone[2] and zone[1] < cy < zone[3]:
                faults.append(f"{plain(cell)} sits in the keep-out of {plain(name)}")
    check.result("keep-outs", faults, f"2 um round {len(zones)} macros")


def check_rows(design, check):
    pieces = defaultdict(list)
    for row in design.row_boxes:
        pieces[round(row[1], 3)].append((row[0], row[2]))
    faults = []
    narrowest = float("inf")
    for y, spans in sorted(pieces.items()):
        spans.sort()
        merged = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= merged[-1][1] + 1e-3:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            narrowest = min(narrowest, end - start)
            if end - start < MIN_ROW - 1e-3:
                faults.append(f"row at y {y:.3f} from x {start:.2f} to {end:.2f} is {end - start:.2f} um wide")
    if not pieces:
        faults.append("the DEF has no rows")
    check.result("row widths", faults, f"narrowest row region {narrowest:.2f} um, at least {MIN_ROW}")


def pin_side(design, rect):
    x0, y0, x1, y1 = design.die
    eps = 1e-3
    if abs(rect[0] - x0) < eps:
        return "west"
    if abs(rect[2] - x1) < eps:
        return "east"
    if abs(rect[3] - y1) < eps:
        return "north"
    if abs(rect[1] - y0) < eps:
        return "south"
    return "inside"


def check_pins(design, check):
    faults = []
    if design.core is None:
        check.result("pin sides", ["The DEF has no die area, or CORE_MARGIN is unset."], "cannot check")
        return
    cx0, cy0, cx1, cy1 = design.core
    width, height = cx1 - cx0, cy1 - cy0
    ahb = re.compile(r"h(clk|resetn|sel|addr|trans|write|size|burst|prot|wdata|ready|readyout|rdata|resp)(\[\d+\])?$")
    for raw, pin in design.layout.pins.items():
        name = plain(raw)
        if pin["at"] is None or pin["rect"] is None:
            faults.append(f"{name} is not placed")
            continue
        if layer_number(pin["layer"] or "") is None or layer_number(pin["layer"]) > TOP_SIGNAL_LAYER:
            faults.append(f"{name} is on {pin['layer']}")
        x, y = pin["at"]
        rect = [x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3]]
        side = pin_side(design, rect)
        middle_x, middle_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        lane = re.match(r"rx(\d)_(data|ctrl)|rx_(clk|rst_n)\[(\d)\]$", name)
        channel = re.match(r"ch(\d)_(data|valid|tag|ready)", name)
        if lane:
            number = int(lane.group(1) or lane.group(4))
            band = (cy0 + number * height / 8, cy0 + (number + 1) * height / 8)
            if side != "west" or not band[0] - 0.5 <= middle_y <= band[1] + 0.5:
                faults.append(f"{name} at {side} y {middle_y:.2f}, not west in lane band {band[0]:.1f} to {band[1]:.1f}")
        elif channel:
            number = int(channel.group(1))
            band = (cy0 + number * height / 4, cy0 + (number + 1) * height / 4)
            if side != "east" or not band[0] - 0.5 <= middle_y <= band[1] + 0.5:
                faults.append(f"{name} at {side} y {middle_y:.2f}, not east in slice band {band[0]:.1f} to {band[1]:.1f}")
        elif ahb.match(name):
            if side != "north" or middle_x > cx0 + width / 2:
                faults.append(f"{name} at {side} x {middle_x:.2f}, not in the north-west")
        elif re.match(r"fill\d", name):
            if side != "north" or middle_x < cx0 + width / 2:
                faults.append(f"{name} at {side} x {middle_x:.2f}, not in the north-east")
        elif name in ("core_clk", "core_rst_n"):
            if side != "north" or abs(middle_x - (cx0 + width / 2)) > 0.05 * width:
                faults.append(f"{name} at {side} x {middle_x:.2f}, not at the middle of the north edge")
        elif name.startswith("scan_"):
            if side != "north":
                faults.append(f"{name} on the {side} edge, not the north")
        else:
            faults.append(f"{name} has no side in the floorplan")
    check.result("pin sides", faults, f"{len(design.layout.pins)} signal pins")


def check_macros(design, check):
    faults = []
    if design.core is None:
        check.result("macros", ["The DEF has no die area, or CORE_MARGIN is unset."], "cannot check")
        return
    cx0, cy0, cx1, cy1 = design.core
    buffers, slices, tables = {}, {}, []
    for name, entry in design.macros.items():
        if entry["status"] != "FIXED":
            faults.append(f"{plain(name)} is {entry['status']}, not fixed")
        box = design.box(entry)
        if box[0] < cx0 - 1e-3 or box[1] < cy0 - 1e-3 or box[2] > cx1 + 1e-3 or box[3] > cy1 + 1e-3:
            faults.append(f"{plain(name)} lies outside the core")
        master = entry["master"]
        if master == "fakeregfile_64x64":
            match = re.search(r"lane\D*(\d+)", plain(name))
            buffers[int(match.group(1)) if match else name] = (name, entry, box)
        elif master == "fakeram7_256x256":
            match = re.search(r"slice\D*(\d+)", plain(name))
            slices[int(match.group(1)) if match else name] = (name, entry, box)
        elif master == "fakeram7_256x32":
            tables.append((name, entry, box))
        else:
            faults.append(f"{plain(name)} is an unknown macro {master}")
    names = list(design.macros)
    for index, first in enumerate(names):
        a = design.box(design.macros[first])
        for second in names[index + 1:]:
            b = design.box(design.macros[second])
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{plain(first)} overlaps {plain(second)}")

    if sorted(buffers) != list(range(8)):
        faults.append(f"lane buffers found for lanes {sorted(buffers, key=str)}, not 0 to 7")
    else:
        order = sorted(range(8), key=lambda lane: buffers[lane][2][1])
        if order != list(range(8)):
            faults.append(f"lane buffers from south to north are lanes {order}, not 0 to 7")
        for lane, (name, entry, box) in sorted(buffers.items()):
            if ORIENT.get(entry["orient"]) != "R0":
                faults.append(f"{plain(name)} is {ORIENT.get(entry['orient'], entry['orient'])}, not R0 with pins west")
            if abs(box[0] - (cx0 + LANE_STRIP)) > 0.5:
                faults.append(f"{plain(name)} starts at x {box[0] - cx0:.2f} in the core, not {LANE_STRIP}")

    if sorted(slices) != list(range(4)):
        faults.append(f"slice memories found for slices {sorted(slices, key=str)}, not 0 to 3")
    else:
        middle = (cy0 + cy1) / 2
        for west, east in ((0, 1), (2, 3)):
            west_box, east_box = slices[west][2], slices[east][2]
            if ORIENT.get(slices[west][1]["orient"]) != "R0":
                faults.append(f"slice {west} memory is not R0 with pins facing the dispatcher")
            if ORIENT.get(slices[east][1]["orient"]) != "MY":
                faults.append(f"slice {east} memory is not MY with pins facing the output strip")
            if abs(west_box[2] - east_box[0]) > 1e-3 or abs(west_box[1] - east_box[1]) > 1e-3:
                faults.append(f"slices {west} and {east} are not back to back")
            strip = float(design.config.get("PBUF_OUTPUT_STRIP", "nan"))
            if not abs(cx1 - east_box[2] - strip - 2.0) <= 0.5:
                faults.append(f"the output strip beside slice {east} is {cx1 - east_box[2] - 2.0:.2f} um, not {strip}")
            if not strip >= 14.0:
                faults.append(f"the output strip is set to {strip} um, under the 14 um that taps need")
        for slice_number in (0, 1):
            if slices[slice_number][2][3] > middle:
                faults.append(f"slice {slice_number} memory is not in the south pair")
        for slice_number in (2, 3):
            if slices[slice_number][2][1] < middle:
                faults.append(f"slice {slice_number} memory is not in the north pair")

    if len(tables) != 1:
        faults.append(f"{len(tables)} queue tables, not 1")
    elif sorted(buffers) == list(range(8)) and sorted(slices) == list(range(4)):
        name, entry, box = tables[0]
        centre = (box[1] + box[3]) / 2
        if abs(centre - (cy0 + cy1) / 2) > 0.05 * (cy1 - cy0):
            faults.append(f"queue table centre at y {centre - cy0:.2f}, not at mid-height")
        column_east = max(b[2] for _, _, b in buffers.values())
        if not (column_east + 2.0 <= box[0] and box[2] + 2.0 <= slices[0][2][0]):
            faults.append("queue table is not in the middle region")
        if ORIENT.get(entry["orient"]) != "R0":
            faults.append("queue table is not R0 with pins facing the dispatcher")
    check.result("macros", faults,
                 f"{len(buffers)} lane buffers, {len(slices)} slice memories, {len(tables)} queue table")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.pins_of = defaultdict(dict)
        self.net_of_port = {}
        for net, connections in design.layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.net_of_port[plain(pin)] = net
                else:
                    self.pins_of[inst][pin] = net
        self.ports_by_net = defaultdict(list)
        for port, pin in design.layout.pins.items():
            if pin["net"]:
                self.ports_by_net[pin["net"]].append((plain(port), pin["dir"]))

    def master(self, inst):
        return self.design.layout.components[inst]["master"]

    def direction(self, inst, pin):
        return self.design.lef.pins.get(self.master(inst), {}).get(pin, {}).get("dir", "INPUT")

    def clock_ports(self, net):
        found, queue, seen = set(), [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, direction in self.ports_by_net.get(net, []):
                if direction == "INPUT":
                    found.add(port)
            for inst, pin in self.design.layout.nets.get(net, []):
                if inst == "PIN" or self.direction(inst, pin) != "OUTPUT":
                    continue
                master = self.master(inst)
                if master.startswith("ICG"):
                    queue.append(self.pins_of[inst].get("CLK"))
                elif "DFF" in master or master.startswith("SDF") or inst in self.design.macros:
                    continue
                else:
                    queue.extend(net for pin, net in self.pins_of[inst].items()
                                 if self.direction(inst, pin) == "INPUT")
        return found

    def targets(self, net):
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port, direction in self.ports_by_net.get(net, []):
                if port.startswith("scan_out"):
                    found.append(("PORT", port))
            for inst, pin in self.design.layout.nets.get(net, []):
                if inst == "PIN":
                    continue
                master = self.master(inst)
                if pin == "SI" and master.startswith("SDF"):
                    found.append((inst, "SI"))
                elif re.match(r"(BUF|INV|HB)", master) and self.direction(inst, pin) == "INPUT":
                    queue.extend(net for out, net in self.pins_of[inst].items()
                                 if self.direction(inst, out) == "OUTPUT")
        return found

    def source_port(self, net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            for port, direction in self.ports_by_net.get(net, []):
                if direction == "INPUT":
                    return port
            driver = None
            for inst, pin in self.design.layout.nets.get(net, []):
                if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                    driver = inst
            if driver is None or not re.match(r"(BUF|INV|HB)", self.master(driver)):
                return None
            net = next((n for p, n in self.pins_of[driver].items() if self.direction(driver, p) == "INPUT"), None)
        return None


# First stages of synchronizers that are scan flops: each sync_stage1, and
# reset_stage3, the first stage of the reset status. No chain may end on one.
# The layout's scan procedures keep the same list.
FIRST_STAGES = ("sync_stage1", "reset_stage3")


def check_chains(design, check):
    netlist = Netlist(design)
    faults = []
    flops = set()
    for name, entry in design.layout.components.items():
        master = entry["master"]
        if master.startswith("SDF"):
            flops.add(name)
        elif "DFF" in master or master.startswith("DHL") or master.startswith("DLL"):
            if not any(part in plain(name) for part in PLAIN_FLOPS):
                faults.append(f"{plain(name)} ({master}) is no scan flop")
    domain_of_net = {}

    def domain(flop):
        net = netlist.pins_of[flop].get("CLK")
        if net not in domain_of_net:
            ports = netlist.clock_ports(net) if net else set()
            domains = sorted({CLOCK_PORTS[port] for port in ports if port in CLOCK_PORTS})
            domain_of_net[net] = domains[0] if len(domains) == 1 else f"unclear {domains}"
        return domain_of_net[net]

    on_chain = {}
    lengths = []
    for chain, expected in enumerate(CHAIN_DOMAINS):
        start = netlist.net_of_port.get(f"scan_in[{chain}]")
        members = []
        net = start
        end = None
        while True:
            found = netlist.targets(net) if net else []
            if len(found) != 1:
                faults.append(f"chain {chain} after {len(members)} flops reaches {len(found)} scan inputs or outputs, not 1")
                break
            inst, pin = found[0]
            if inst == "PORT":
                end = pin
                break
            if inst in on_chain or inst in members:
                faults.append(f"chain {chain} meets {plain(inst)} a second time")
                break
            members.append(inst)
            net = netlist.pins_of[inst].get("QN")
        for inst in members:
            on_chain[inst] = chain
        lengths.append(len(members))
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end}, not scan_out[{chain}]")
        domains = sorted({domain(inst) for inst in members})
        if members and domains != [expected]:
            faults.append(f"chain {chain} holds flops of {domains}, not only {expected}")
        if members and any(stage in plain(members[-1]) for stage in FIRST_STAGES):
            faults.append(f"chain {chain} ends on the synchronizer first stage {plain(members[-1])}")
    missing = sorted(plain(flop) for flop in flops if flop not in on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    off_enable = sorted(plain(flop) for flop in flops
                        if netlist.source_port(netlist.pins_of[flop].get("SE")) != "scan_en")
    if off_enable:
        faults.append(f"{len(off_enable)} scan flops not enabled by scan_en, such as {off_enable[0]}")
    check.result("scan chains", faults,
                 f"{len(flops)} scan flops on {len(CHAIN_DOMAINS)} chains of {min(lengths, default=0)} to {max(lengths, default=0)}")


def check_layers(design, check):
    faults = []
    top = design.config.get("MAX_ROUTING_LAYER", "")
    if top != f"M{TOP_SIGNAL_LAYER}":
        faults.append(f"MAX_ROUTING_LAYER is {top or 'unset'}, not M{TOP_SIGNAL_LAYER}")
    for layer, nets in design.layout.routes.items():
        number = layer_number(layer)
        if number is None or number > TOP_SIGNAL_LAYER:
            faults.append(f"{len(nets)} signal nets routed on {layer}, such as {plain(sorted(nets)[0])}")
    for layer, nets in design.layout.special_wires.items():
        if layer_number(layer) == TOP_SIGNAL_LAYER:
            faults.append(f"supply wires of {sorted(nets)} on {layer}, which is kept for signals")
    check.result("routing layers", faults, f"signals on M1 to M{TOP_SIGNAL_LAYER}, supplies off M{TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="*", help="LEF files, by default the ASAP7 platform's")
    args = parser.parse_args()

    lef_files = args.lef
    if not lef_files:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("FAIL setup: FLOW_HOME is not set, so the LEF files cannot be found")
            return 1
        lef_files = glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef"))
    print(f"Reading {len(lef_files)} LEF files, {args.config} and {args.layout}")
    lef = Lef(lef_files)
    config = read_config(args.config)
    layout = Def(args.layout)
    design = Design(layout, lef, config)
    print(f"Read {len(layout.components)} instances, {len(layout.pins)} pins, {len(layout.nets)} nets")

    check = Check()
    for step in (check_outline, check_utilization, check_keepouts, check_rows,
                 check_pins, check_macros, check_chains, check_layers):
        try:
            step(design, check)
        except (KeyError, ValueError, TypeError, IndexError) as error:
            check.result(step.__name__.replace("check_", ""), [f"cannot check: {error!r}"], "stopped")

    if check.failed:
        print(f"Floorplan check failed: {', '.join(check.failed)}")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
