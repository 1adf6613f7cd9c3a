#!/usr/bin/env python3
# Supply pins of an abstract against the reference

import argparse
import collections
import decimal
import math
import sys

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


class Abstract:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.macros = []
        self.size = None
        self.origin = (0, 0)
        self.uses = {}
        self.shapes = collections.Counter()

    def scaled(self, units):
        factor = units // self.units
        size = tuple(value * factor for value in self.size)
        origin = tuple(value * factor for value in self.origin)
        shapes = collections.Counter()
        for (net, layer, rectangle), count in self.shapes.items():
            shapes[net, layer, tuple(value * factor for value in rectangle)] += count
        return size, origin, shapes


def to_units(text, units, where):
    try:
        value = decimal.Decimal(text) * units
    except decimal.InvalidOperation:
        raise LefError(f"{where}: {text!r} is not a number")
    if not value.is_finite() or value != value.to_integral_value():
        raise LefError(f"{where}: {text} is not on the grid of {units} units a micron")
    return int(value)


def microns(value, units):
    text = format(decimal.Decimal(value) / decimal.Decimal(units), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def read_abstract(path):
    abstract = Abstract(path)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")

    block = "library"
    macro = pin = layer = None
    use = None
    pin_shapes = []
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]

        # Library level
        if block == "library":
            if keyword == "UNITS":
                block = "units"
            elif keyword == "MACRO":
                if len(words) != 2:
                    raise LefError(f"{where}: cannot parse MACRO line: {line.strip()}")
                if abstract.units is None:
                    raise LefError(f"{where}: MACRO before UNITS DATABASE MICRONS")
                macro = words[1]
                abstract.macros.append(macro)
                block = "macro"
            continue

        if block == "units":
            if keyword == "DATABASE":
                if len(words) != 4 or words[1] != "MICRONS" or words[3] != ";" or not words[2].isdigit() \
                        or int(words[2]) == 0:
                    raise LefError(f"{where}: cannot parse DATABASE line: {line.strip()}")
                abstract.units = int(words[2])
            elif words == ["END", "UNITS"]:
                block = "library"
            continue

        # Macro level
        if block == "macro":
            if keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise LefError(f"{where}: cannot parse SIZE line: {line.strip()}")
                abstract.size = (to_units(words[1], abstract.units, where), to_units(words[3], abstract.units, where))
            elif keyword == "ORIGIN":
                if len(words) != 4 or words[3] != ";":
                    raise LefError(f"{where}: cannot parse ORIGIN line: {line.strip()}")
                abstract.origin = (to_units(words[1], abstract.units, where), to_units(words[2], abstract.units, where))
            elif keyword == "PIN":
                if len(words) != 2:
                    raise LefError(f"{where}: cannot parse PIN line: {line.strip()}")
                pin, use, pin_shapes = words[1], None, []
                block = "pin"
            elif keyword == "OBS":
                block = "obs"
            elif keyword == "END":
                if words != ["END", macro]:
                    raise LefError(f"{where}: {line.strip()} inside MACRO {macro}")
                block = "library"
            continue

        if block == "obs":
            if words == ["END"]:
                block = "macro"
            continue

        # Pin level
        if block == "pin":
            if keyword == "USE":
                if len(words) != 3 or words[2] != ";":
                    raise LefError(f"{where}: cannot parse USE line: {line.strip()}")
                use = words[1]
            elif keyword == "PORT":
                if words != ["PORT"]:
                    raise LefError(f"{where}: cannot parse PORT line: {line.strip()}")
                layer = None
                block = "port"
            elif keyword == "END":
                if words != ["END", pin]:
                    raise LefError(f"{where}: {line.strip()} inside PIN {pin}")
                if use in SUPPLY_USES:
                    if pin in abstract.uses:
                        raise LefError(f"{where}: PIN {pin} given twice")
                    if not pin_shapes:
                        raise LefError(f"{where}: supply PIN {pin} has no rectangle")
                    abstract.uses[pin] = use
                    for shape in pin_shapes:
                        abstract.shapes[(pin,) + shape] += 1
                block = "macro"
            continue

        # Port geometry; only layers and rectangles can be compared, so any
        # other shape (POLYGON, VIA, RECT MASK) stops the check
        if block == "port":
            if keyword == "LAYER":
                if len(words) != 3 or words[2] != ";":
                    raise LefError(f"{where}: cannot parse LAYER line in PIN {pin}: {line.strip()}")
                layer = words[1]
            elif keyword == "RECT":
                if len(words) != 6 or words[5] != ";":
                    raise LefError(f"{where}: cannot parse RECT line in PIN {pin}: {line.strip()}")
                if layer is None:
                    raise LefError(f"{where}: RECT before LAYER in PIN {pin}")
                x1, y1, x2, y2 = (to_units(word, abstract.units, where) for word in words[1:5])
                pin_shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "CLASS":
                pass
            elif words == ["END"]:
                block = "pin"
            else:
                raise LefError(f"{where}: cannot parse line in PORT of PIN {pin}: {line.strip()}")
            continue

    # Whole file
    if block != "library":
        raise LefError(f"{path}: ends inside a {block.upper()} block")
    if abstract.units is None:
        raise LefError(f"{path}: no UNITS DATABASE MICRONS")
    if len(abstract.macros) != 1:
        raise LefError(f"{path}: {len(abstract.macros)} macros, one expected")
    if abstract.size is None:
        raise LefError(f"{path}: MACRO {abstract.macros[0]} has no SIZE")
    if not abstract.uses:
        raise LefError(f"{path}: no PIN with USE POWER or USE GROUND")
    return abstract


def report(label, abstract):
    width, height = (microns(value, abstract.units) for value in abstract.size)
    print(f"supply-pins: {label} {abstract.path}: macro {abstract.macros[0]}, {width} x {height} um, "
          f"{abstract.units} units a micron")
    for net, use in sorted(abstract.uses.items()):
        layers = collections.Counter()
        for (shape_net, layer, _), count in abstract.shapes.items():
            if shape_net == net:
                layers[layer] += count
        per_layer = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        print(f"supply-pins: {label} {net} ({use}): {sum(layers.values())} shapes ({per_layer})")


def compare(reference, checked):
    differences = []
    units = math.lcm(reference.units, checked.units)
    if reference.units != checked.units:
        print(f"supply-pins: comparing at {units} units a micron")
    reference_size, reference_origin, reference_shapes = reference.scaled(units)
    checked_size, checked_origin, checked_shapes = checked.scaled(units)

    # Macro name, size and origin
    if reference.macros[0] != checked.macros[0]:
        differences.append(f"macro {checked.macros[0]}, {reference.macros[0]} in the reference")
    if reference_size != checked_size:
        differences.append("size {} x {} um, {} x {} um in the reference".format(
            *(microns(value, units) for value in checked_size + reference_size)))
    if reference_origin != checked_origin:
        differences.append("origin {} {} um, {} {} um in the reference".format(
            *(microns(value, units) for value in checked_origin + reference_origin)))

    # Supply nets
    for net in sorted(set(reference.uses) | set(checked.uses)):
        if net not in checked.uses:
            differences.append(f"net {net} ({reference.uses[net]}) missing")
        elif net not in reference.uses:
            differences.append(f"net {net} ({checked.uses[net]}) not in the reference")
        elif reference.uses[net] != checked.uses[net]:
            differences.append(f"net {net} is {checked.uses[net]}, {reference.uses[net]} in the reference")

    # Shapes
    for key in sorted(set(reference_shapes) | set(checked_shapes)):
        net, layer, rectangle = key
        wanted, found = reference_shapes[key], checked_shapes[key]
        if wanted == found:
            continue
        text = f"{net} {layer} RECT {' '.join(microns(value, units) for value in rectangle)}"
        if found < wanted:
            differences.append(f"{text} missing" + (f" ({wanted - found} of {wanted})" if wanted > 1 else ""))
        else:
            differences.append(f"{text} not in the reference" + (f" ({found - wanted} more)" if wanted else ""))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the supply pins, size and name of a LEF abstract "
                                                 "with those of a reference abstract.")
    parser.add_argument("--reference", required=True, help="reference LEF abstract")
    parser.add_argument("--lef", required=True, help="LEF abstract to check")
    args = parser.parse_args()

    # Read both abstracts
    try:
        reference = read_abstract(args.reference)
        report("reference", reference)
        checked = read_abstract(args.lef)
        report("abstract", checked)
    except LefError as error:
        print(f"supply-pins: {error}")
        print("supply-pins: FAILED, the check could not run")
        sys.exit(1)

    # Compare
    differences = compare(reference, checked)
    if differences:
        for difference in differences:
            print(f"supply-pins: {args.lef}: {difference}")
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"supply-pins: FAILED, {len(differences)} {noun} from {args.reference}")
        sys.exit(1)
    print(f"supply-pins: {sum(reference.shapes.values())} shapes equal")


if __name__ == "__main__":
    main()
