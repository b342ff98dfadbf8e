#!/usr/bin/env python3
# ============================================================================
# unit_table.py : cells per unit of two netlists side by side
# ============================================================================

import sys


def read(path):
    cells = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("unit"):
        raise SystemExit(f"unit_table: {path} is not a unit report")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 3:
            raise SystemExit(f"unit_table: cannot read '{line}' in {path}")
        cells[" ".join(fields[:-2])] = int(fields[-2])
    return cells


def main():
    before_path, after_path, before_name, after_name = sys.argv[1:5]
    before = read(before_path)
    after = read(after_path)
    if before.keys() != after.keys():
        raise SystemExit("unit_table: the two reports list different units")

    print(f"{'unit':<20} {before_name:>12} {after_name:>12} {'change':>8}")
    for unit in before:
        change = 100.0 * (after[unit] - before[unit]) / before[unit]
        print(f"{unit:<20} {before[unit]:>12,} {after[unit]:>12,} {change:>+7.1f}%")


main()
