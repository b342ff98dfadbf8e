#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst paths from a sign-off run's timing reports
# ============================================================================

import argparse
import pathlib
import re
import sys


def read_paths(path, mode):
    text = path.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            raise ValueError(f"{path}: a path without endpoint, group or slack")
        paths.append((float(slack.group(1)) * 1000, start, end.group(1), group.group(1).strip(), mode))
    if not paths:
        raise ValueError(f"{path}: no path")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    timing = pathlib.Path(args.timing)

    for check, corner, report in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
        paths = []
        for mode in ("func", "shift"):
            paths += read_paths(timing / mode / corner / report, mode)
        paths.sort()
        print(f"{check} at {corner}")
        print(f"  {'slack ps':>8}  {'mode':5}  {'group':10}  start -> end")
        for slack, start, end, group, mode in paths[:args.count]:
            print(f"  {slack:8.1f}  {mode:5}  {group:10}  {start} -> {end}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"worst_paths: cannot read: {error}", file=sys.stderr)
        sys.exit(2)
