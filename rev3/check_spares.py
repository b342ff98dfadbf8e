#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cells used and left by an ECO layout
# ============================================================================

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
KINDS = {"inv_a": "inv", "inv_b": "inv"}


def read_def(path):
    """Spare instances with master and place, and each spare pin's net."""
    places = {}
    pins = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0].lower()
                continue
            if line.startswith("END "):
                section = None
                continue
            if section not in ("components", "nets"):
                continue
            entry += line
            if ";" not in line:
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 entry, re.S)
                if match and SPARE.match(match.group(1)):
                    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                              match.group(5))
            else:
                match = re.match(r"\s*-\s+(\S+)", entry)
                if not match:
                    sys.exit(f"check_spares: unread net entry in {path}: {entry[:80]!r}")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                    if SPARE.match(inst):
                        pins[(inst, pin)] = match.group(1)
            entry = ""
    if not places:
        sys.exit(f"check_spares: {path} holds no spare cell")
    return places, pins


def read_map(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "gate":
                continue
            if len(words) != 6:
                sys.exit(f"check_spares: unread map line {line.rstrip()!r}")
            spares[words[2]] = (words[0], words[1])
    if not spares:
        sys.exit(f"check_spares: {path} maps no gate")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release DEF with every spare on its tie net")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--map", required=True)
    parser.add_argument("--max-used", type=int, default=48)
    parser.add_argument("--max-flops", type=int, default=4)
    args = parser.parse_args()

    base_places, base_pins = read_def(args.base)
    places, pins = read_def(args.eco)
    mapped = read_map(args.map)
    misses = []

    # Same spares, in the same places
    if places != base_places:
        changed = sorted(set(places.items()) ^ set(base_places.items()))
        misses.append(f"spares differ from the base: {changed[:4]}")

    # A spare is used when one of its pins leaves the base's net; tie cells
    # and a flop's clock, scan input, scan enable and output stay.
    used = set()
    for (inst, pin), net in pins.items():
        group, kind = SPARE.match(inst).groups()
        if kind == "flop" and pin in ("CLK", "SI", "SE", "QN"):
            if base_pins.get((inst, pin)) != net:
                misses.append(f"{inst}/{pin} left its net {base_pins.get((inst, pin))} for {net}")
            continue
        if base_pins.get((inst, pin)) != net:
            used.add(inst)
    for (inst, pin), net in base_pins.items():
        if (inst, pin) not in pins and SPARE.match(inst).group(2) != "tie":
            used.add(inst)

    if used != set(mapped):
        misses.append(f"used spares differ from the map: used only {sorted(used - set(mapped))}, "
                      f"mapped only {sorted(set(mapped) - used)}")
    flops = [inst for inst in used if SPARE.match(inst).group(2) == "flop"]
    if len(used) > args.max_used:
        misses.append(f"{len(used)} spares used, at most {args.max_used}")
    if len(flops) > args.max_flops:
        misses.append(f"{len(flops)} spare flops used, at most {args.max_flops}")

    # Table by kind and by group
    total = collections.Counter()
    taken = collections.Counter()
    groups = collections.defaultdict(list)
    for inst in places:
        group, kind = SPARE.match(inst).groups()
        kind = KINDS.get(kind, kind)
        if kind == "tie":
            continue
        total[kind] += 1
        if inst in used:
            taken[kind] += 1
            groups[group].append(kind)

    print(f"{'kind':<8} {'cells':>6} {'used':>6} {'left':>6}")
    for kind in sorted(total):
        print(f"{kind:<8} {total[kind]:>6} {taken[kind]:>6} {total[kind] - taken[kind]:>6}")
    print(f"{'all':<8} {sum(total.values()):>6} {sum(taken.values()):>6} {sum(total.values()) - sum(taken.values()):>6}")
    print()
    print(f"{'group':<10} {'x um':>8} {'y um':>8}  used")
    for group in sorted(groups):
        master, x, y, orient = places[f"spare_{group}_flop"]
        print(f"spare_{group:<4} {x / 1000:>8.3f} {y / 1000:>8.3f}  {' '.join(sorted(groups[group]))}")
    print()
    print(f"FIGURE spares_used {len(used)}")
    print(f"FIGURE spare_flops_used {len(flops)}")
    for miss in misses:
        print(f"check_spares: MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
