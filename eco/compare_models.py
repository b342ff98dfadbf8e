#!/usr/bin/env python3
# ============================================================================
# compare_models.py : port timing of two Liberty views of the block
# ============================================================================

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


# The point at which every table is read: a 20 ps transition at each pin
# and the 5 fF load that sign-off puts on every output.
POINT = {"input_net_transition": 20.0, "related_pin_transition": 20.0,
         "constrained_pin_transition": 20.0, "total_output_net_capacitance": 5.0}


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        text = line.strip()
        match = re.match(r"lu_table_template\((\w+)\)", text)
        if match:
            name = match.group(1)
            templates[name] = {"variables": [], "indices": []}
            continue
        if name is None:
            continue
        match = re.match(r"variable_\d\s*:\s*(\w+)", text)
        if match:
            templates[name]["variables"].append(match.group(1))
        match = re.match(r'index_\d\("([^"]+)"\)', text)
        if match:
            templates[name]["indices"].append([float(x) for x in match.group(1).split(",")])
        if text == "}":
            name = None
    return templates


def along(index, value):
    """The two neighbouring entries of an index and the weight of the second,
    extrapolating past either end."""
    if len(index) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(index) - 1 and index[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def read_point(template, values):
    if len(template["variables"]) == 1:
        low, high, weight = along(template["indices"][0], POINT[template["variables"][0]])
        return values[low] + weight * (values[high] - values[low])
    rows, cols = template["indices"]
    row_low, row_high, row_weight = along(rows, POINT[template["variables"][0]])
    col_low, col_high, col_weight = along(cols, POINT[template["variables"][1]])
    width = len(cols)

    def at(row, col):
        return values[row * width + col]

    low = at(row_low, col_low) + col_weight * (at(row_low, col_high) - at(row_low, col_low))
    high = at(row_high, col_low) + col_weight * (at(row_high, col_high) - at(row_high, col_low))
    return low + row_weight * (high - low)


def read_view(path):
    """Each pin's capacitance and the value of each timing table at POINT,
    keyed by related pin, timing type, the arc's place among its like and
    the table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    templates = read_templates(lines)
    pins = {}
    pin = None
    arc = None
    table = None
    values = []
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match:
            pin = match.group(1)
            pins[pin] = {"capacitance": None, "arcs": {}}
            counts = {}
            continue
        if pin is None:
            continue
        match = re.match(r"capacitance\s*:\s*([-0-9.eE]+)", text)
        if match and arc is None:
            pins[pin]["capacitance"] = float(match.group(1))
            continue
        if text.startswith("timing()"):
            arc = {"related": "", "type": ""}
            continue
        if arc is not None:
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                arc["type"] = match.group(1)
            match = re.match(r"(\w+)\((template_\d+)\)\s*\{", text)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                template = templates[match.group(2)]
                values = []
                continue
            if table is not None:
                values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?",
                                                                     text.split("values", 1)[-1])]
                if text.endswith("}"):
                    key = (arc["related"], arc["type"])
                    index = counts.get((key, table), 0)
                    counts[(key, table)] = index + 1
                    pins[pin]["arcs"][key + (index, table)] = read_point(template, values)
                    table = None
                continue
            if text == "}":
                arc = None
    if not pins:
        sys.exit(f"compare_models: no pin in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("revised")
    args = parser.parse_args()

    old = read_view(args.released)
    new = read_view(args.revised)
    if set(old) != set(new):
        sys.exit(f"compare_models: the pins differ: {sorted(set(old) ^ set(new))}")

    changed = []
    largest = 0.0
    for pin in sorted(old):
        if set(old[pin]["arcs"]) != set(new[pin]["arcs"]):
            sys.exit(f"compare_models: the arcs of {pin} differ")
        worst = 0.0
        where = ""
        for key, before in old[pin]["arcs"].items():
            after = new[pin]["arcs"][key]
            if abs(after - before) > abs(worst):
                worst = after - before
                where = f"{key[3]} from {key[0]} ({key[1]})"
        cap = (new[pin]["capacitance"] or 0.0) - (old[pin]["capacitance"] or 0.0)
        if abs(worst) >= 0.01 or abs(cap) >= 0.0001:
            changed.append((pin, worst, where, cap))
        largest = max(largest, abs(worst))

    print(f"pins {len(old)}, tables {sum(len(pin['arcs']) for pin in old.values())}, read at a 20 ps "
          f"transition and 5 fF; pins that moved by 0.01 ps or 0.0001 fF or more: {len(changed)}, "
          f"largest move {largest:.2f} ps")
    for pin, worst, where, cap in sorted(changed, key=lambda item: -abs(item[1])):
        print(f"{pin:18s} {worst:+8.2f} ps  {where:44s} capacitance {cap:+.4f} fF")


if __name__ == "__main__":
    main()
