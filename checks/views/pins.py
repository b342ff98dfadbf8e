#!/usr/bin/env python3
# ============================================================================
# pins.py : block pins of the abstract against the DEF
# ============================================================================

import argparse
import collections
import re
import statistics
import sys

SUPPLY_USES = ("POWER", "GROUND")
SIDES = ("west", "north", "east", "south")


class Unreadable(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def lef_pins(path, top):
    """Die size and pins of one macro, in um, with shapes as (layer, x0, y0, x1, y1)."""
    size = None
    pins = {}
    pin = layer = None
    block = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            words = text.replace(";", " ").split()
            keyword = words[0]

            if keyword == "MACRO":
                block.append(("MACRO", words[1]))
            elif not any(kind == "MACRO" and name == top for kind, name in block):
                if keyword == "END" and block and block[-1] == ("MACRO", words[-1]):
                    block.pop()
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
                block.append(("PIN", pin))
            elif keyword in ("PORT", "OBS"):
                block.append((keyword, None))
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if block[-1][0] == "PORT":
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pins[pin]["shapes"].append((layer, x0, y0, x1, y1))
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "DIRECTION", "SHAPE"):
                pass
            elif keyword == "END":
                if not block:
                    raise Unreadable(f"{path}:{number}: END outside a block")
                block.pop()
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {text}")
    if size is None:
        raise Unreadable(f"{path}: no macro {top} with a SIZE")
    return size, pins


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """Die and pins of a DEF, in um, with shapes placed as in the LEF reader."""
    units = die = None
    pins = {}
    in_pins = False
    pin = None
    port = []
    with open(path) as design:
        for number, line in enumerate(design, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise Unreadable(f"{path}:{number}: the die is not a rectangle")
                    die = values
                elif text.startswith("PINS"):
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                break

            for field in (part.strip() for part in text.split("+")):
                if not field:
                    continue
                words = field.rstrip(";").split()
                if words[0] == "-":
                    pin = words[1]
                    pins.setdefault(pin, {"use": "SIGNAL", "shapes": []})
                elif words[0] in ("NET", "SPECIAL", "DIRECTION"):
                    pass
                elif words[0] == "USE":
                    pins[pin]["use"] = words[1]
                elif words[0] == "PORT":
                    port = []
                elif words[0] == "LAYER":
                    values = [int(value) for value in re.findall(r"-?\d+", " ".join(words[2:]))]
                    if len(values) != 4 or words[2] != "(":
                        raise Unreadable(f"{path}:{number}: unparsed pin shape: {field}")
                    port.append((words[1], values))
                elif words[0] in ("PLACED", "FIXED"):
                    x, y = (int(value) for value in words[2:4])
                    turn = ORIENTATIONS[words[5]]
                    for layer, (x0, y0, x1, y1) in port:
                        (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                        pins[pin]["shapes"].append((layer, (x + min(ax, bx)) / units, (y + min(ay, by)) / units,
                                                    (x + max(ax, bx)) / units, (y + max(ay, by)) / units))
                    port = []
                else:
                    raise Unreadable(f"{path}:{number}: unparsed pin field: {field}")
    if units is None or die is None or not in_pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    if die[0] or die[1]:
        raise Unreadable(f"{path}: the die does not start at the origin")
    return (die[2] / units, die[3] / units), pins


# ============================================================================
# Geometry
# ============================================================================

def sides(shapes, size):
    """Edges of the die that the shapes touch."""
    width, height = size
    touched = set()
    for layer, x0, y0, x1, y1 in shapes:
        if x0 <= 0.0005:
            touched.add("west")
        if x1 >= width - 0.0005:
            touched.add("east")
        if y0 <= 0.0005:
            touched.add("south")
        if y1 >= height - 0.0005:
            touched.add("north")
    return touched


def rounded(shapes):
    return sorted((layer, *(round(value, 3) for value in box)) for layer, *box in shapes)


# ============================================================================
# Abstract against DEF
# ============================================================================

def compare(arguments):
    lef_size, lef = lef_pins(arguments.lef, arguments.top)
    def_size, design = def_pins(arguments.def_file)
    faults = []

    if any(abs(a - b) > 0.0005 for a, b in zip(lef_size, def_size)):
        faults.append(f"size {lef_size[0]} x {lef_size[1]} um in the abstract, "
                      f"{def_size[0]} x {def_size[1]} um in the DEF")
    for name in sorted(set(design) - set(lef)):
        faults.append(f"{name}: in the DEF, not in the abstract")
    for name in sorted(set(lef) - set(design)):
        faults.append(f"{name}: in the abstract, not in the DEF")

    for name in sorted(set(lef) & set(design)):
        ours, theirs = lef[name], design[name]
        if not ours["shapes"] or not theirs["shapes"]:
            faults.append(f"{name}: no shapes")
            continue
        ours_layers = sorted({shape[0] for shape in ours["shapes"]})
        theirs_layers = sorted({shape[0] for shape in theirs["shapes"]})
        if ours_layers != theirs_layers:
            faults.append(f"{name}: layers {' '.join(ours_layers)} in the abstract, {' '.join(theirs_layers)} in the DEF")
        ours_sides = sides(ours["shapes"], lef_size)
        theirs_sides = sides(theirs["shapes"], def_size)
        if ours_sides != theirs_sides:
            faults.append(f"{name}: sides {' '.join(sorted(ours_sides)) or 'none'} in the abstract, "
                          f"{' '.join(sorted(theirs_sides)) or 'none'} in the DEF")
        if ours["use"] != theirs["use"]:
            faults.append(f"{name}: use {ours['use']} in the abstract, {theirs['use']} in the DEF")
        # Supply shapes are merged by the abstract writer, so only their
        # layers and edges are held to the DEF.
        if ours["use"] not in SUPPLY_USES and rounded(ours["shapes"]) != rounded(theirs["shapes"]):
            faults.append(f"{name}: shapes {rounded(ours['shapes'])} in the abstract, {rounded(theirs['shapes'])} in the DEF")

    by_side = collections.Counter()
    for name, pin in lef.items():
        if pin["use"] not in SUPPLY_USES:
            by_side[" ".join(sorted(sides(pin["shapes"], lef_size)))] += 1
    print(f"abstract {arguments.lef}: {lef_size[0]} x {lef_size[1]} um, {len(lef)} pins")
    print(f"DEF      {arguments.def_file}: {def_size[0]} x {def_size[1]} um, {len(design)} pins")
    print("signal pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(by_side.items())))
    for fault in faults[:20]:
        print(f"MISMATCH {fault}")
    if len(faults) > 20:
        print(f"MISMATCH and {len(faults) - 20} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"views-check lef: {verdict}, {len(faults)} mismatches")
    return 1 if faults else 0


# ============================================================================
# Pin table
# ============================================================================

def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def table(arguments):
    size, design = def_pins(arguments.def_file)
    width, height = size
    ports = collections.defaultdict(list)
    for name, pin in design.items():
        if pin["use"] not in SUPPLY_USES:
            ports[port_name(name)].append((name, pin))

    rows = []
    for port, pins in ports.items():
        port_sides = set()
        layers = set()
        places = []
        for name, pin in pins:
            pin_sides = sides(pin["shapes"], size)
            if len(pin_sides) != 1:
                raise Unreadable(f"{name} touches the edges {sorted(pin_sides)}")
            port_sides |= pin_sides
            layers |= {shape[0] for shape in pin["shapes"]}
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            along = (x0 + x1) / 2 if pin_sides & {"north", "south"} else (y0 + y1) / 2
            bit = re.search(r"\[(\d+)\]$", name)
            places.append((along, int(bit.group(1)) if bit else 0))
        if len(port_sides) != 1:
            raise Unreadable(f"{port} spreads over the edges {sorted(port_sides)}")
        places.sort()
        gaps = [b[0] - a[0] for a, b in zip(places, places[1:])]
        bits = [bit for along, bit in places]
        if len(bits) == 1:
            order = "-"
        elif bits == sorted(bits):
            order = "ascending"
        elif bits == sorted(bits, reverse=True):
            order = "descending"
        else:
            order = "mixed"
        rows.append((SIDES.index(port_sides.pop()), places[0][0], port, len(pins), " ".join(sorted(layers)),
                     places[0][0], places[-1][0], min(gaps) if gaps else None,
                     statistics.median(gaps) if gaps else None, order))

    print(f"Signal pins of {arguments.def_file}, die {width} x {height} um")
    print("positions are pin centres along the edge, from the south (west and east edges) "
          "or from the west (north and south edges), in um")
    print()
    print(f"{'port':<12} {'bits':>4}  {'side':<6} {'layer':<6} {'from':>8} {'to':>8} "
          f"{'pitch min':>9} {'median':>7}  order")
    for side_index, start, port, bits, layers, first, last, smallest, median, order in sorted(rows):
        pitch = f"{smallest:9.3f} {median:7.3f}" if smallest is not None else f"{'-':>9} {'-':>7}"
        print(f"{port:<12} {bits:>4}  {SIDES[side_index]:<6} {layers:<6} {first:8.3f} {last:8.3f} {pitch}  {order}")

    print()
    print("Supply pins")
    for name, pin in sorted(design.items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}, reverse=True):
            straps = collections.defaultdict(list)
            others = 0
            for _, x0, y0, x1, y1 in (shape for shape in pin["shapes"] if shape[0] == layer):
                if y1 - y0 >= 0.9 * height:
                    straps["vertical"].append((x0, x1))
                elif x1 - x0 >= 0.9 * width:
                    straps["horizontal"].append((y0, y1))
                else:
                    others += 1
            for kind, spans in sorted(straps.items()):
                centres = sorted((low + high) / 2 for low, high in spans)
                widths = sorted({round(high - low, 3) for low, high in spans})
                pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
                print(f"{name:<4} {layer:<3} {len(spans):>3} {kind} straps, "
                      f"{'/'.join(f'{value:g}' for value in widths)} um wide, "
                      f"pitch {'/'.join(f'{value:g}' for value in pitches) or '-'} um, "
                      f"centres {centres[0]:.3f} to {centres[-1]:.3f} um")
            if others:
                print(f"{name:<4} {layer:<3} {others:>3} shorter shapes at the edges")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--top", required=True)
    listing = commands.add_parser("table")
    listing.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    try:
        return compare(arguments) if arguments.command == "compare" else table(arguments)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"views-check lef: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
