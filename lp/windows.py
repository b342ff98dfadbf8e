#!/usr/bin/env python3
# ============================================================================
# windows.py : power windows of the workload from its step times
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import textwrap

MARKER = "# Window, written by lp/windows.py"
RULE = "# " + "-" * 76

TEXTS = {
    "steps": "The stepping window runs from the first rising step_start to the fall of "
             "the last step_done",
    "plain_step": "The plain step's window runs from the rising step_start of the first step "
                  "that the case script marks as plain to the fall of its step_done",
}


def fail(message):
    raise SystemExit(f"windows: {message}")


# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------

def workload(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    named = [run for run in runs if "workload" in run]
    plusargs = (named or runs)[0].split()
    period_ns = float(design["clocks"][0]["period_ns"])
    return plusargs, period_ns


def simulate(bench, plusargs, period_ns, log_path):
    command = [bench, *plusargs, f"+period_ns={period_ns:g}"]
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, timeout=600).returncode
    if status != 0:
        fail(f"the workload run ended with status {status} (log {log_path})")


# ----------------------------------------------------------------------------
# Step times
# ----------------------------------------------------------------------------

def read_steps(log_path):
    steps, finish, figures, passed = [], None, {}, False
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        fields = line.split()
        if line.startswith("BENCH FAIL") or line.startswith("%Error"):
            fail(f"the workload run failed: {line}")
        if line == "BENCH PASS":
            passed = True
        elif fields[:1] == ["FIGURE"] and len(fields) == 3:
            figures[fields[1]] = int(fields[2])
        elif fields[:1] != ["WINDOW"]:
            continue
        elif fields[1] == "start":
            steps.append({"start_ns": float(fields[2])})
        elif fields[1] == "done":
            if not steps or "done_ns" in steps[-1]:
                fail(f"step_done rose at {fields[2]} ns with no step started")
            steps[-1]["done_ns"] = float(fields[2])
        elif fields[1] == "done_end":
            if not steps or "done_ns" not in steps[-1]:
                fail(f"step_done fell at {fields[2]} ns without having risen")
            values = dict(zip(fields[3::2], fields[4::2]))
            steps[-1]["end_ns"] = float(fields[2])
            steps[-1]["refactorizing"] = values["refactorizing"] == "1"
            steps[-1]["cycles"] = int(values["cycles"])
            steps[-1]["error"] = values["error"] == "1"
        elif fields[1] == "finish":
            finish = float(fields[2])
    if not passed:
        fail(f"{log_path} has no BENCH PASS")
    if finish is None:
        fail(f"{log_path} gives no finishing time")
    if not steps or any("end_ns" not in step for step in steps):
        fail(f"{log_path} has no complete step")
    return steps, finish, figures


def derive(steps, finish, figures, period_ns):
    plain = [step for step in steps if not step["refactorizing"] and not step["error"]]
    refactorizing = [step for step in steps if step["refactorizing"] and not step["error"]]
    if not plain or not refactorizing:
        fail("the workload needs both a plain and a refactorizing step")

    # The script's flag is taken only where the cycle counts agree with it.
    step = plain[0]
    if step["cycles"] != figures.get("step_cycles"):
        fail(f"the first plain step took {step['cycles']} cycles, the bench reports "
             f"{figures.get('step_cycles')}")
    if step["cycles"] >= min(other["cycles"] for other in refactorizing):
        fail("the plain step is not shorter than every refactorizing step")

    # From the step_start edge to the fall of step_done the window holds every
    # clock edge of the step, so its length is the count less half a period.
    for each in steps:
        length = each["end_ns"] - each["start_ns"]
        if abs(length - (each["cycles"] - 0.5) * period_ns) > 0.01:
            fail(f"the step from {each['start_ns']} ns lasts {length} ns, not "
                 f"{each['cycles']} cycles of {period_ns} ns")

    return {
        "period_ns": period_ns,
        "workload": {"from_ns": 0.0, "to_ns": finish},
        "steps": {"from_ns": steps[0]["start_ns"], "to_ns": steps[-1]["end_ns"],
                  "steps": len(steps), "refactorizing": len(refactorizing)},
        "plain_step": {"from_ns": step["start_ns"], "to_ns": step["end_ns"],
                       "number": steps.index(step) + 1, "cycles": step["cycles"]},
        "all_steps": steps,
    }


# ----------------------------------------------------------------------------
# Configuration blocks
# ----------------------------------------------------------------------------

def block(name, window):
    length = window["to_ns"] - window["from_ns"]
    text = (f"{TEXTS[name]}, {length:,.1f}\u00a0ns of the workload at 1,000\u00a0ps. The bounds "
            f"are written by lp/windows.py, and make lp-windows fails when a new run of "
            f"the workload gives others.")
    lines = [RULE, MARKER, RULE, ""]
    lines += ["# " + line.replace("\u00a0", " ") for line in textwrap.wrap(text, 74)]
    lines += ["[power]",
              f"from_ns = {window['from_ns']:.1f}",
              f"to_ns   = {window['to_ns']:.1f}"]
    return "\n".join(lines) + "\n"


def renewed(path, text):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    marks = [index for index, line in enumerate(lines) if line.rstrip("\n") == MARKER]
    if len(marks) != 1 or marks[0] == 0:
        fail(f"{path} needs exactly one window block")
    return "".join(lines[:marks[0] - 1]) + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--write", action="store_true")
    parser.add_argument("configs", nargs="*", help="WINDOW=CONFIG")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    plusargs, period_ns = workload(args.design)
    log_path = os.path.join(args.out, "workload.log")
    simulate(args.bench, plusargs, period_ns, log_path)
    windows = derive(*read_steps(log_path), period_ns)
    with open(os.path.join(args.out, "windows.json"), "w") as handle:
        json.dump(windows, handle, indent=2)
        handle.write("\n")

    for name in ("workload", "steps", "plain_step"):
        window = windows[name]
        print(f"{name:<12} {window['from_ns']:>10.1f} {window['to_ns']:>10.1f} "
              f"{window['to_ns'] - window['from_ns']:>10.1f} ns")

    stale = []
    for entry in args.configs:
        name, _, path = entry.partition("=")
        if name not in TEXTS or not path:
            fail(f"cannot read '{entry}', expected WINDOW=CONFIG with WINDOW one of {sorted(TEXTS)}")
        text = renewed(path, block(name, windows[name]))
        with open(path) as handle:
            current = handle.read()
        if text == current:
            continue
        if args.write:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"windows: wrote the {name} window into {path}")
        else:
            stale.append(path)
    for path in stale:
        print(f"windows: {path} holds other bounds than this run")
    if stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
