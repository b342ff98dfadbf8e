#!/usr/bin/env python3
# ============================================================================
# gate_measure_check.py : judge the gate measure's table
# ============================================================================
"""Print the MEASURE table of a gate measure run and judge it.

Usage: gate_measure_check.py LOG

Exit status 0 when all 14 gate rows are there and no port was used with its
gate closed, 1 when some port was (each such gate is named on a line that
begins with 'closed'), and 2 when the table is missing, short or has a line
that cannot be read.
"""

import re
import sys

GATES = ["lu", "ybase", "elim", "coef", "bstate0 read", "bstate0 write", "bstate1 read",
         "bstate1 write", "line0", "line1", "node0 read", "node0 write", "node1 read",
         "node1 write"]

CYCLES = re.compile(r"MEASURE cycles (\d+), test enable (\d+)$")
HEADER = re.compile(r"MEASURE\s+gate\s+open\s+used\s+open %\s+used closed$")
ROW = re.compile(r"MEASURE (\S+(?: \S+)?)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+)$")


def unreadable(message):
    print(f"gate_measure_check.py: {message}")
    sys.exit(2)


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__.strip())
    try:
        with open(argv[1]) as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith("MEASURE")]
    except OSError as error:
        unreadable(f"cannot read {argv[1]}: {error}")

    for line in lines:
        print(line)
    if len(lines) != len(GATES) + 2:
        unreadable(f"{len(lines)} MEASURE lines in {argv[1]}, expected {len(GATES) + 2}")
    if not CYCLES.match(lines[0]) or not HEADER.match(lines[1]):
        unreadable(f"unexpected head of the table in {argv[1]}")

    # gate rows, in the order of the measure
    closed = []
    for gate, line in zip(GATES, lines[2:]):
        match = ROW.match(line)
        if not match or match.group(1) != gate:
            unreadable(f"cannot read the row of gate {gate}: '{line}'")
        if int(match.group(5)) != 0:
            closed.append((gate, int(match.group(5))))

    for gate, cycles in closed:
        print(f"closed {gate}: used in {cycles} cycles with its gate closed")
    sys.exit(1 if closed else 0)


if __name__ == "__main__":
    main(sys.argv)
