#!/usr/bin/env python3
# ============================================================================
# residual.py : router against sign-off, hold at FF
# ============================================================================
"""Compare the router's hold slack of each end with sign-off's.

The router's reports are report_checks -format end listings of every end at
FF, one per mode. Sign-off's figures come from its timing facts (sta.tsv) of
the same layout. Only the ends that sign-off reads under the bound are
compared, and each of them must be in the router's listing.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
OTHER_LINE = re.compile(r"^(|min_delay/hold group \S+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def router_slacks(path):
    """Hold slack in ps of every end of a report, the worst where an end repeats."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = END_LINE.match(line)
        if match:
            end, slack = match.group(1), float(match.group(5))
            slacks[end] = min(slack, slacks.get(end, slack))
        elif not OTHER_LINE.match(line):
            raise SystemExit(f"residual: {path}:{number}: cannot read '{line}'")
    if not slacks:
        raise SystemExit(f"residual: {path} lists no end")
    return slacks


def signoff_slacks(path):
    """Hold and output hold slack in ps of every end of sign-off's facts."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) < 6:
            raise SystemExit(f"residual: {path}: short slack line '{line}'")
        end, slack = fields[5], float(fields[4]) * 1000.0
        slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        raise SystemExit(f"residual: {path} holds no hold slack")
    return slacks


def compare(router, signoff, bound):
    rows = []
    for end, reference in signoff.items():
        if reference >= bound:
            continue
        if end not in router:
            raise SystemExit(f"residual: the router's listing lacks {end}, which sign-off reads at {reference:.2f} ps")
        rows.append((router[end] - reference, end, router[end], reference))
    if not rows:
        raise SystemExit(f"residual: sign-off reads no end under {bound} ps")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (MODE/FF/sta.tsv)")
    parser.add_argument("--case", action="append", nargs=2, metavar=("NAME", "FOLDER"), required=True,
                        help="a router case and its folder of hold_MODE.rpt")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--bound", type=float, default=30.0, help="ends under this sign-off hold slack, ps")
    parser.add_argument("--worst", type=float,
                        help="the last case fails where the router reads any end more than this above sign-off, ps")
    parser.add_argument("--ends", type=int, default=4, help="ends listed a case at each side")
    options = parser.parse_args()

    modes = options.modes.split(",")
    signoff = {mode: signoff_slacks(Path(options.signoff) / mode / "FF" / "sta.tsv") for mode in modes}

    # A positive residual is a router that reads more hold slack than sign-off.
    print(f"Router against sign-off, hold slack at FF of the ends under {options.bound:g} ps, in ps")
    print(f"{'case':<8} {'mode':<6} {'ends':>6} {'mean':>6} {'mean abs':>8} {'highest':>8} {'lowest':>8} "
          f"{'over 2':>6} {'under -2':>8}")
    listing = []
    highest = None
    for name, folder in options.case:
        every = []
        for mode in modes + ["both"]:
            if mode == "both":
                rows = every
            else:
                rows = [(mode,) + row for row in
                        compare(router_slacks(Path(folder) / f"hold_{mode}.rpt"), signoff[mode], options.bound)]
                every += rows
            residuals = [row[1] for row in rows]
            print(f"{name:<8} {mode:<6} {len(rows):>6} {statistics.mean(residuals):>6.2f} "
                  f"{statistics.mean(abs(r) for r in residuals):>8.2f} {max(residuals):>8.2f} {min(residuals):>8.2f} "
                  f"{sum(r > 2 for r in residuals):>6} {sum(r < -2 for r in residuals):>8}")
        ranked = sorted(every, key=lambda row: row[1])
        listing.append((name, ranked[::-1][:options.ends] + ranked[:options.ends]))
        highest = ranked[-1][1]

    print()
    print(f"{'case':<8} {'mode':<6} {'router':>8} {'sign-off':>9} {'residual':>9}  end")
    for name, rows in listing:
        for mode, residual, end, router, reference in rows:
            print(f"{name:<8} {mode:<6} {router:>8.2f} {reference:>9.2f} {residual:>9.2f}  {end}")

    if options.worst is not None:
        verdict = "within" if highest <= options.worst else "OVER"
        print(f"\nresidual: case {options.case[-1][0]} reads at most {highest:.2f} ps above sign-off, "
              f"{verdict} {options.worst:g} ps")
        if highest > options.worst:
            sys.exit(1)


if __name__ == "__main__":
    main()
