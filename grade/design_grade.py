#!/usr/bin/env python3
# ============================================================================
# design_grade.py : design description of a speed grade
# ============================================================================

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)

    # The first clock's period also sets the testbench's, which the power
    # check's workload run takes from it.
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        raise SystemExit(f"design_grade: {arguments.clock} is not the first clock of {arguments.source}")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns

    design["flow"]["sdc"] = [arguments.sdc]

    with open(arguments.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


main()
