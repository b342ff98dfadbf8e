#!/usr/bin/env python3
# ============================================================================
# power_split.py : power of sign-off runs by class, macro and unit
# ============================================================================

import argparse
import csv
import json
import os
import re
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("clock", "sequential", "combinational", "macro")
SEQUENTIAL = re.compile(r"^(A?SDF|DFF|DHL|DLL)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkinv|clkload|cts)")
AGREEMENT = 0.001


def fail(message):
    raise SystemExit(f"power_split: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def macro_shares(path):
    """Fixed power of each macro cell, followed through the includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    shares = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        shares.update(macro_shares(other))
    return shares


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        instances = []
        for number, row in enumerate(rows, start=2):
            try:
                values = {name: row[index[name]] for name in COLUMNS}
                for name in COLUMNS[2:]:
                    values[name] = float(values[name])
            except (IndexError, ValueError):
                fail(f"cannot read line {number} of {path}")
            instances.append(values)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    figures = {}
    for check in ("power", "ir"):
        result = report.get("checks", {}).get(check)
        if not result or result.get("status") != "pass":
            fail(f"{path} has no passing {check} check")
        figures.update({name: entry["value"] for name, entry in result.get("figures", {}).items()})
        for item in result.get("items", []):
            found = re.match(r"drop/(\w+)$", item["name"])
            if found:
                figures["drop_" + found.group(1)] = float(item["text"].split()[0])
    needed = ["power_mw", "leakage_power_mw", "workload_ns", "ir_drop_pct"]
    needed += [f"{name}_power_mw" for name in CLASSES]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    return figures


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def kind(instance, macros):
    if instance["cell"] in macros:
        return "macro"
    if instance["cell"].startswith("ICG") or CLOCK_NAMES.match(instance["instance"]):
        return "clock"
    if SEQUENTIAL.match(instance["cell"]):
        return "sequential"
    return "combinational"


def unit(instance):
    name = instance["instance"]
    if "/" in name:
        return name.split("/", 1)[0]
    if CLOCK_NAMES.match(name):
        return "(clock tree)"
    return "(unnamed logic)"


def split(folder, shares):
    figures = read_report(os.path.join(folder, "report.json"))
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))

    # The power check adds each macro's fixed share to its Liberty power.
    classes = dict.fromkeys(CLASSES, 0.0)
    units, macros = {}, {}
    for instance in instances:
        milliwatts = instance["total_w"] * 1e3
        group = kind(instance, shares)
        if group == "macro":
            milliwatts += shares[instance["cell"]]
            macros[instance["instance"]] = (instance["cell"], instance["total_w"] * 1e3, milliwatts)
        classes[group] += milliwatts
        units[unit(instance)] = units.get(unit(instance), 0.0) + milliwatts

    total = sum(classes.values())
    if abs(total - figures["power_mw"]) > AGREEMENT * figures["power_mw"]:
        fail(f"{folder}: the instances add up to {total:.3f} mW, the report gives "
             f"{figures['power_mw']:.3f} mW")
    return {"figures": figures, "classes": classes, "units": units, "macros": macros}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule]
    lines.append("  ".join(f"{text:<{widths[0]}}" if column == 0 else f"{text:>{widths[column]}}"
                           for column, text in enumerate(header)))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(f"{text:<{widths[0]}}" if column == 0 else f"{text:>{widths[column]}}"
                               for column, text in enumerate(row)))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", default="signoff/emt_solver_1ghz.limits.toml")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run")
    args = parser.parse_args()

    shares = macro_shares(args.limits)
    if not shares:
        fail(f"{args.limits} gives no macro power")
    names, runs = [], []
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        if not folder:
            fail(f"cannot read '{entry}', expected NAME=FOLDER")
        names.append(name)
        runs.append(split(folder, shares))

    def mw(value):
        return f"{value:.3f}"

    rows = [["window (ns)"] + [f"{run['figures']['workload_ns']:,.1f}" for run in runs],
            ["power (mW)"] + [mw(run["figures"]["power_mw"]) for run in runs],
            ["energy (nJ)"] + [f"{run['figures']['power_mw'] * run['figures']['workload_ns'] / 1e3:,.1f}"
                               for run in runs]]
    for rail in ("VDD", "VSS"):
        rows.append([f"static drop {rail} (%)"] + [f"{run['figures'].get('drop_' + rail, float('nan')):.4f}"
                                                   for run in runs])
    print(table("Power, energy and drop of each run.", ["figure"] + names, rows))

    rows = []
    for name in CLASSES:
        rows.append([name] + [mw(run["figures"][f"{name}_power_mw"]) for run in runs])
    rows.append(["total"] + [mw(run["figures"]["power_mw"]) for run in runs])
    rows.append(["of which leakage"] + [mw(run["figures"]["leakage_power_mw"]) for run in runs])
    rows.append(["of which fixed macro share"] + [mw(sum(shares[cell] for cell, _, _ in run["macros"].values()))
                                                 for run in runs])
    print(table("Power by class in mW, as the power check reports it.", ["class"] + names, rows))

    rows = []
    for name in CLASSES:
        rows.append([name] + [mw(run["classes"][name]) for run in runs])
    print(table("Power by class in mW, recounted from the instances by cell and name.",
                ["class"] + names, rows))

    first = runs[0]
    order = sorted(first["macros"], key=lambda name: (-first["macros"][name][2], name))
    rows = [[name, first["macros"][name][0]] + [mw(run["macros"].get(name, ("", 0.0, 0.0))[2]) for run in runs]
            for name in order]
    rows.append(["total", ""] + [mw(sum(entry[2] for entry in run["macros"].values())) for run in runs])
    print(table("Power of each macro in mW, with its fixed share.", ["macro", "cell"] + names, rows))

    every = sorted(set().union(*(run["units"] for run in runs)),
                   key=lambda name: (-first["units"].get(name, 0.0), name))
    rows = [[name] + [mw(run["units"].get(name, 0.0)) for run in runs] for name in every]
    rows.append(["total"] + [mw(sum(run["units"].values())) for run in runs])
    print(table("Power of each unit in mW, by top-level instance name.", ["unit"] + names, rows))


if __name__ == "__main__":
    main()
