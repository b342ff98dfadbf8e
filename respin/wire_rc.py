#!/usr/bin/env python3
# ============================================================================
# wire_rc.py : wire values measured against sign-off's extraction
# ============================================================================
"""Measure wire and via resistance and capacitance on a routed layout.

Each net's routed length on every metal layer and its vias on every cut
layer are read from the DEF, and its total resistance and capacitance from
the SPEF of the same layout. Per-layer values are fitted by least squares
over clock and signal nets apart. The totals over all nets of a class, per
micron of routed wire, give the values that estimates from placement use.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS = [f"M{n}" for n in range(1, 8)]
CUTS = [f"V{n}" for n in range(1, 7)]
VIA_NAME = re.compile(r"^VIA(\d)(\d)(?:_(\d+)_(\d+)_\d+_\d+)?$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"wire_rc: {message}")


def plain(name):
    return name.replace("\\", "")


def via_cut(name):
    """Cut layer and number of cuts of a via, from its name."""
    match = VIA_NAME.match(name)
    if not match:
        fail(f"cannot read the via {name}")
    lower, upper, rows, columns = match.groups()
    if int(upper) != int(lower) + 1:
        fail(f"the via {name} joins no adjacent layers")
    cuts = int(rows) * int(columns) if rows else 1
    return f"V{lower}", cuts


def read_def(path):
    """Length per layer in um, vias per cut layer (weighted by 1/cuts) and class of each net."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no units")
    scale = 1.0 / int(units.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    nets = {}
    for chunk in text[start:end].split("\n    - ")[1:]:
        body = chunk.split(";")[0]
        name = plain(body.split(None, 1)[0])
        kind = "clock" if "+ USE CLOCK" in body else "signal"
        length = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0.0)
        for piece in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
            piece = piece.split("+")[0]
            words = piece.split()
            layer = words[0]
            rest = " ".join(words[1:])
            rest = re.sub(r"RECT \([^)]*\)", "", rest)
            points = POINT.findall(rest)
            previous = None
            for x, y in points:
                if previous:
                    nx = previous[0] if x == "*" else float(x)
                    ny = previous[1] if y == "*" else float(y)
                    if layer in length:
                        length[layer] += (abs(nx - previous[0]) + abs(ny - previous[1])) * scale
                    previous = (nx, ny)
                else:
                    previous = (float(x), float(y))
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            skip = False
            for word in tail:
                if skip:
                    skip = False
                elif word in ("TAPERRULE", "SHAPE", "STYLE"):
                    skip = True
                elif word == "TAPER":
                    continue
                elif word.startswith("VIA"):
                    cut, cuts = via_cut(word)
                    if cut in vias:
                        vias[cut] += 1.0 / cuts
                elif word not in ("VIRTUAL", "MASK") and not word.isdigit():
                    fail(f"cannot read '{word}' in the route of {name}")
        nets[name] = (kind, length, vias)
    if not nets:
        fail(f"{path} lists no net")
    return nets


def read_spef(path):
    """Total capacitance in fF and total resistance in ohm of each net."""
    names = {}
    totals = {}
    current = None
    section = None
    resistance = 0.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT" and " ".join(words[1:]) != "1 PF":
                fail(f"{path}: capacitance unit {' '.join(words[1:])}")
            if head == "*R_UNIT" and " ".join(words[1:]) != "1 OHM":
                fail(f"{path}: resistance unit {' '.join(words[1:])}")
            if section == "map" and head.startswith("*") and head[1:].isdigit() and len(words) == 2:
                names[head] = plain(words[1])
                continue
            if head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                current = names.get(words[1], plain(words[1]))
                capacitance = float(words[2]) * 1000.0
                resistance = 0.0
                section = None
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                totals[current] = (capacitance, resistance)
                current = None
                section = None
            elif section == "res" and current is not None:
                resistance += float(words[3])
    if not totals:
        fail(f"{path} holds no net")
    return totals


def fit(rows, columns):
    """Least-squares values of the columns, with the relative error of the fit."""
    matrix = numpy.array([row[0] for row in rows])
    target = numpy.array([row[1] for row in rows])
    used = matrix.sum(axis=0) > 0
    values = numpy.zeros(len(columns))
    solution = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)[0]
    values[used] = solution
    error = numpy.abs(matrix @ values - target).sum() / target.sum()
    return dict(zip(columns, values)), error, dict(zip(columns, matrix.sum(axis=0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--setrc", required=True, help="the platform's setRC.tcl, for comparison")
    parser.add_argument("--tcl", required=True, help="values for the flow, written here")
    parser.add_argument("--report", required=True)
    parser.add_argument("--source", default="", help="what the DEF and SPEF are, for the header")
    options = parser.parse_args()

    nets = read_def(options.def_file)
    totals = read_spef(options.spef)
    kit = {}
    for layer, ohms, farads in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)",
                                          Path(options.setrc).read_text()):
        kit[layer] = (float(ohms) * 1000.0, float(farads))
    for cut, ohms in re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", Path(options.setrc).read_text()):
        kit[cut] = (float(ohms) * 1000.0, 0.0)
    wire_kit = dict(re.findall(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)",
                               Path(options.setrc).read_text()) and
                    [(kind, (float(r) * 1000.0, float(c))) for kind, r, c in
                     re.findall(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)",
                                Path(options.setrc).read_text())])

    missing = [name for name, (kind, length, vias) in nets.items() if sum(length.values()) > 0 and name not in totals]
    if missing:
        fail(f"{len(missing)} routed nets have no parasitics in {options.spef}, {missing[0]} first")

    results = {}
    for kind in ("signal", "clock"):
        members = [(name, length, vias) for name, (k, length, vias) in nets.items()
                   if k == kind and sum(length.values()) > 0]
        if not members:
            fail(f"no routed {kind} net")
        rows_r = [([length[l] for l in LAYERS] + [vias[c] for c in CUTS], totals[name][1])
                  for name, length, vias in members]
        rows_c = [([length[l] for l in LAYERS], totals[name][0]) for name, length, vias in members]
        resistance, error_r, used = fit(rows_r, LAYERS + CUTS)
        capacitance, error_c, _ = fit(rows_c, LAYERS)
        wire = sum(sum(length.values()) for name, length, vias in members)
        total_r = sum(totals[name][1] for name, length, vias in members)
        total_c = sum(totals[name][0] for name, length, vias in members)
        results[kind] = dict(nets=len(members), resistance=resistance, capacitance=capacitance, used=used,
                             error_r=error_r, error_c=error_c, wire=wire,
                             per_um=(total_r / wire, total_c / wire))

    # Report
    lines = [f"Wire values of {options.source or options.def_file}",
             f"resistance in ohm/um and ohm a cut, capacitance in fF/um; fit error is the summed",
             f"absolute error over the class's total", ""]
    lines.append(f"{'layer':<6} {'kit R':>8} {'kit C':>7} | {'signal R':>9} {'signal C':>9} {'um or cuts':>11}"
                 f" | {'clock R':>8} {'clock C':>8} {'um or cuts':>11}")
    for layer in LAYERS + CUTS:
        kit_r, kit_c = kit.get(layer, (0.0, 0.0))
        signal, clock = results["signal"], results["clock"]
        row = f"{layer:<6} {kit_r:>8.2f} {kit_c:>7.4f} | {signal['resistance'][layer]:>9.2f} "
        row += f"{signal['capacitance'].get(layer, 0.0):>9.4f} {signal['used'][layer]:>11.0f} | "
        row += f"{clock['resistance'][layer]:>8.2f} {clock['capacitance'].get(layer, 0.0):>8.4f} "
        row += f"{clock['used'][layer]:>11.0f}"
        lines.append(row)
    lines.append("")
    for kind in ("signal", "clock"):
        result = results[kind]
        kit_r, kit_c = wire_kit.get(kind, (0.0, 0.0))
        lines.append(f"{kind:<6} nets {result['nets']:>6}, wire {result['wire']:>10.1f} um, "
                     f"fit error R {100 * result['error_r']:.1f}%, C {100 * result['error_c']:.1f}%")
        lines.append(f"{'':<6} per um of routed wire, vias included: R {result['per_um'][0]:.2f} ohm/um, "
                     f"C {result['per_um'][1]:.4f} fF/um (kit's set_wire_rc {kit_r:.2f}, {kit_c:.4f})")
    Path(options.report).write_text("\n".join(lines) + "\n")

    # Values for the flow
    signal, clock = results["signal"], results["clock"]
    tcl = ["# " + "=" * 76,
           "# wire_rc.tcl : wire values measured against sign-off's extraction",
           "# " + "=" * 76,
           "",
           f"# Written by respin/wire_rc.py from {options.source or options.def_file}.",
           "# Resistance in kilohm and capacitance in fF, per um and per cut.",
           "",
           "# Layers, from the signal nets"]
    for layer in LAYERS[1:]:
        tcl.append(f"set_layer_rc -layer {layer} -resistance {signal['resistance'][layer] / 1000.0:.5e} "
                   f"-capacitance {signal['capacitance'][layer]:.5e}")
    tcl += ["", "# Vias, from the signal nets"]
    for cut in CUTS:
        tcl.append(f"set_layer_rc -via {cut} -resistance {signal['resistance'][cut] / 1000.0:.5e}")
    tcl += ["", "# Placement estimates, per um of routed wire with the vias included"]
    tcl.append(f"set_wire_rc -signal -resistance {signal['per_um'][0] / 1000.0:.5e} "
               f"-capacitance {signal['per_um'][1]:.5e}")
    tcl.append(f"set_wire_rc -clock  -resistance {clock['per_um'][0] / 1000.0:.5e} "
               f"-capacitance {clock['per_um'][1]:.5e}")
    Path(options.tcl).write_text("\n".join(tcl) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
