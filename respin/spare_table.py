#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare cells of a base, by kind and place
# ============================================================================
"""List a base's spare cells by kind and check that none is used.

A spare logic cell is unused when each of its pins is on its group's tie
net and its output on no net; a spare flop when its D is on the tie net
(its clock, scan input, scan enable and output serve the tree and chain).
Places are compared with another base's DEF. Exits 1 on a used spare, a
missing group or kind, or a spare that is not placed.
"""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
OUTPUTS = {"Y", "QN", "L"}
KINDS = {"inv_a": "inv", "inv_b": "inv"}


def fail(message):
    sys.exit(f"spare_table: {message}")


def read_def(path):
    places = {}
    nets = collections.defaultdict(list)
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            head = line.split()[0] if line.split() else ""
            if head in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = head
                continue
            if line.startswith("END "):
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            entry += line
            if ";" not in line:
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                name = entry.split()[1] if len(entry.split()) > 1 else ""
                if SPARE.match(name):
                    if not match:
                        fail(f"{path}: {name} is not placed")
                    places[name] = (match.group(2), int(match.group(4)), int(match.group(5)))
            else:
                match = re.match(r"\s*-\s+(\S+)", entry)
                if not match:
                    fail(f"{path}: unread net entry {entry[:80]!r}")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
                    if SPARE.match(inst):
                        nets[match.group(1)].append((inst, pin))
            entry = ""
    if not places:
        fail(f"{path} holds no spare cell")
    return places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--compare", required=True, help="another base's DEF, whose spare places are compared")
    parser.add_argument("--groups", type=int, default=48)
    options = parser.parse_args()

    places, nets = read_def(options.def_file)
    other, _ = read_def(options.compare)
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}

    misses = []
    groups = sorted({SPARE.match(name).group(1) for name in places})
    if len(groups) != options.groups:
        misses.append(f"{len(groups)} spare groups, expected {options.groups}")
    kinds = collections.Counter()
    used = []
    for name, (master, x, y) in sorted(places.items()):
        group, kind = SPARE.match(name).groups()
        if kind == "tie":
            continue
        kinds[KINDS.get(kind, kind), master] += 1
        tie = pin_net.get((f"spare_{group}_tie", "L"))
        if tie is None:
            misses.append(f"spare_{group}_tie drives no net")
            continue
        for (inst, pin), net in pin_net.items():
            if inst != name:
                continue
            if kind == "flop":
                if pin == "D" and net != tie:
                    used.append(f"{name}/D on {net}")
            elif pin in OUTPUTS:
                used.append(f"{name}/{pin} drives {net}")
            elif net != tie:
                used.append(f"{name}/{pin} on {net}")
        if kind != "flop" and not any(inst == name and pin not in OUTPUTS for inst, pin in pin_net):
            used.append(f"{name} has no input on the tie net")
    per_group = collections.Counter(SPARE.match(name).group(1) for name in places)
    if len(set(per_group.values())) != 1:
        misses.append(f"groups differ in size: {sorted(set(per_group.values()))}")

    moved = [(name, places[name][1:], other[name][1:]) for name in places if name in other and places[name][1:] != other[name][1:]]
    missing = sorted(set(other) ^ set(places))
    shift = max((abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in moved), default=0) / 1000.0

    print(f"Spare cells of {options.def_file}")
    print(f"{'kind':<8} {'cell':<22} {'count':>6}")
    for (kind, master), count in sorted(kinds.items()):
        print(f"{kind:<8} {master:<22} {count:>6}")
    print(f"{'all':<8} {'':<22} {sum(kinds.values()):>6}   in {len(groups)} groups of {max(per_group.values())} "
          f"cells with the tie cell")
    print(f"against {options.compare}: {len(moved)} spares in other places, at most {shift:.3f} um apart; "
          f"{len(missing)} in one DEF alone")
    print(f"FIGURE spares_used {len({line.split('/')[0].split()[0] for line in used})}")
    for line in used[:20]:
        print(f"USED {line}")
    for miss in misses:
        print(f"MISS {miss}")
    if used or misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
