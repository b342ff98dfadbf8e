#!/usr/bin/env python3
# ============================================================================
# mutants.py : mutants of revision 2's RTL lines against the testbench
# ============================================================================
#
# Each mutant of the list replaces one text, found exactly once, in one RTL
# file of a copy of the sources. The bench is built with the simulator whose
# command follows "--" and every sign-off run of the design description is
# run; a mutant is caught when a run fails or hangs. The bench without a
# mutant must pass every run first. One line is printed per mutant and the
# last line counts them: a mutant that survives fails, unless the list gives
# it as equivalent, and a listed equivalent that is caught fails as well. A
# survivor that the list gives as a miss still fails, with its reason,
# unless the pending list holds it open under the key eco-mutants; it then
# counts as open, and a row for a mutant that is caught fails. A list may
# also give a survivor as caught by a check outside the bench, which runs
# and must fail elsewhere; it passes here only if it survives the bench.
#
# Exit status: 0 when every mutant passed, 1 when some mutant failed, 2 when
# a step could not run (a missing file or text, a build that failed, a bench
# that fails without a mutant).
#
# With --negative TB, the bench is release 1.0's TB/emt_solver_tb.sv and its
# other TB/*.sv files with only the ID and the script folder of revision 2,
# run with release 1.0's run list (design.released.json of the copy).

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys
import threading
import time

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

BENCH_TOP     = "emt_solver_tb"
BUILD_TIMEOUT = 1800     # seconds
RUN_TIMEOUT   = 60       # seconds at least, or TIMEOUT_FACTOR times the clean run
FAIL_WORDS    = ("BENCH FAIL", "%Error", "Assertion failed")

# Revision 2's ID and script folder, the only change of the negative bench.
NEGATIVE_EDITS = [
    ("localparam logic [31:0] ID_VALUE         = 32'h454D5401;",
     "localparam logic [31:0] ID_VALUE         = 32'h454D5402;"),
    ('script_path = $sformatf("tests/cases/%s/script.hex", case_name);',
     'script_path = $sformatf("tests/cases/rev2/%s/script.hex", case_name);'),
]


class Stop(Exception):
    """A step that cannot run."""


# ----------------------------------------------------------------------------
# Mutant list
# ----------------------------------------------------------------------------

def read_list(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) not in (4, 5) or not all(fields[:4]):
                raise Stop(f"{path}:{number}: expected file, original, replacement, name and an optional note")
            note = fields[4] if len(fields) == 5 else ""
            kind, _, reason = note.partition(": ")
            if note and (kind not in ("equivalent", "miss", "caught") or not reason):
                raise Stop(f"{path}:{number}: a note must be 'equivalent: reason', 'miss: reason' "
                           f"or 'caught: reason'")
            mutants.append({"file": fields[0], "original": fields[1], "replacement": fields[2],
                            "name": fields[3], "equivalent": reason if kind == "equivalent" else "",
                            "miss": reason if kind == "miss" else "",
                            "caught": reason if kind == "caught" else "", "line": number})
    names = [m["name"] for m in mutants]
    if not mutants:
        raise Stop(f"{path}: no mutant")
    if len(names) != len(set(names)):
        raise Stop(f"{path}: a name is used twice")
    return mutants


def replace_once(path, original, replacement):
    with open(path) as handle:
        text = handle.read()
    count = text.count(original)
    if count != 1:
        raise Stop(f"{path}: '{original}' found {count} times, expected once")
    with open(path, "w") as handle:
        handle.write(text.replace(original, replacement))


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def need(path):
    if not os.path.exists(path):
        raise Stop(f"{path} not found")
    return path


def make_base(args, base):
    """Copies RTL, models and bench into base and returns the run list."""
    shutil.rmtree(base, ignore_errors=True)
    os.makedirs(os.path.join(base, "tb"))
    shutil.copytree(need(os.path.join(args.src, "rtl")), os.path.join(base, "rtl"))
    shutil.copytree(need(os.path.join(args.src, "tb", "models")), os.path.join(base, "tb", "models"))
    bench_dir = args.negative if args.negative else os.path.join(args.src, "tb")
    benches = sorted(name for name in os.listdir(need(bench_dir)) if name.endswith(".sv"))
    if BENCH_TOP + ".sv" not in benches:
        raise Stop(f"{bench_dir}/{BENCH_TOP}.sv not found")
    for name in benches:
        shutil.copy(os.path.join(bench_dir, name), os.path.join(base, "tb", name))
    if args.negative:
        for original, replacement in NEGATIVE_EDITS:
            replace_once(os.path.join(base, "tb", BENCH_TOP + ".sv"), original, replacement)
    design = os.path.join(args.src, "design.released.json" if args.negative else "design.json")
    with open(need(design)) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    if not plusargs:
        raise Stop(f"{design} has no run")
    return plusargs


def sources(rtl_dir, base):
    def listed(folder, prefix=""):
        return sorted(os.path.join(folder, name) for name in os.listdir(folder)
                      if name.startswith(prefix) and name.endswith((".v", ".sv")))
    bench = os.path.join(base, "tb")
    return (listed(os.path.join(bench, "models")) + listed(rtl_dir)
            + [os.path.join(bench, BENCH_TOP + ".sv")] + listed(bench, "tb_"))


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

def build(verilate, rtl_dir, base, folder, threads):
    obj = os.path.join(folder, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = verilate + ["--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
                          "-j", str(threads), "--top-module", BENCH_TOP, "--Mdir", obj,
                          "-o", BENCH_TOP] + sources(rtl_dir, base)
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=BUILD_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise Stop(f"build timed out (log {log})")
    binary = os.path.join(obj, BENCH_TOP)
    if status != 0 or not os.path.isfile(binary):
        raise Stop(f"build failed (log {log})")
    return binary


def judge(log):
    """tb/tb.mk's verdict on a finished run's log."""
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if not line.startswith("- ")]
    if not kept or kept[-1] != "BENCH PASS":
        return False
    return not any(word in line for line in lines for word in FAIL_WORDS)


def run(binary, plusargs, period_ns, log, timeout):
    """Returns 'pass', 'fail' or 'hang', and the seconds taken."""
    command = [binary] + shlex.split(plusargs) + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "hang", time.monotonic() - start
    seconds = time.monotonic() - start
    return ("pass" if status == 0 and judge(log) else "fail"), seconds


def run_name(plusargs):
    return ",".join(part.lstrip("+") for part in plusargs.split()).replace("/", "_")


# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

def try_mutant(index, mutant, args, base, runs):
    folder = os.path.join(args.out, "mutants", f"{index:03d}_{mutant['name']}")
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(base, "rtl"), rtl)
    replace_once(os.path.join(rtl, os.path.basename(mutant["file"])),
                 mutant["original"], mutant["replacement"])
    binary = build(args.verilate, rtl, base, folder, 1)
    caught = None
    for plusargs, timeout in runs:
        log = os.path.join(folder, run_name(plusargs) + ".log")
        verdict, seconds = run(binary, plusargs, args.period_ns, log, timeout)
        if verdict != "pass":
            caught = f"{'hangs' if verdict == 'hang' else 'fails'} in {run_name(plusargs)} ({seconds:.1f} s)"
            break
    if caught or not args.keep:
        shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    return caught


def check_list(mutants, base):
    for mutant in mutants:
        path = os.path.join(base, mutant["file"])
        if not os.path.isfile(path):
            raise Stop(f"mutant {mutant['name']}: {mutant['file']} not found")
        with open(path) as handle:
            count = handle.read().count(mutant["original"])
        if count != 1:
            raise Stop(f"mutant {mutant['name']}: '{mutant['original']}' found {count} times in "
                       f"{mutant['file']}, expected once")


def read_open(path):
    """Survivors that stand open in the pending list, under the key
    eco-mutants with the mutant's name first in the reason. An absent list
    holds nothing open."""
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and not line.startswith("#") and words[0] == "eco-mutants":
                rows[words[1]] = " ".join(words[2:])
    return rows


def main():
    parser = argparse.ArgumentParser(description="mutants of the ECO's RTL lines")
    parser.add_argument("--src", required=True, help="patched copy with rtl/, tb/ and design.json")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--list", required=True, help="mutant list")
    parser.add_argument("--negative", help="folder of release 1.0's bench, for the negative check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ns", default="1.111")
    parser.add_argument("--timeout-factor", type=float, default=10.0)
    parser.add_argument("--keep", action="store_true", help="keep the builds of caught mutants")
    parser.add_argument("--pending", help="pending list whose eco-mutants rows hold survivors open")
    parser.add_argument("verilate", nargs="+", help="simulator build command, after --")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 4))

    print_lock = threading.Lock()

    def say(text):
        with print_lock:
            print(text, flush=True)

    try:
        mutants = read_list(need(args.list))
        open_rows = read_open(args.pending)
        unknown = sorted(set(open_rows) - {mutant["name"] for mutant in mutants})
        if unknown:
            raise Stop(f"{args.pending} holds mutants that the list lacks: {', '.join(unknown)}")
        shutil.rmtree(args.out, ignore_errors=True)
        os.makedirs(args.out)
        base = os.path.join(args.out, "base")
        plusargs = make_base(args, base)
        check_list(mutants, base)

        # the bench without a mutant passes every run
        clean = os.path.join(args.out, "clean")
        os.makedirs(clean)
        binary = build(args.verilate, os.path.join(base, "rtl"), base, clean, args.jobs)
        timed = []
        for entry in plusargs:
            log = os.path.join(clean, run_name(entry) + ".log")
            verdict, seconds = run(binary, entry, args.period_ns, log, RUN_TIMEOUT * 20)
            say(f"clean run {run_name(entry)}: {verdict} ({seconds:.1f} s)")
            if verdict != "pass":
                raise Stop(f"the bench without a mutant does not pass {entry} (log {log})")
            timed.append((entry, seconds))
        shutil.rmtree(os.path.join(clean, "obj"), ignore_errors=True)
    except Stop as problem:
        say(f"mutants: cannot run: {problem}")
        say("0 passed, 1 failed")
        return 2

    # the wait checks first, then the shortest runs
    timed.sort(key=lambda item: ("+test=waits" not in item[0].split(), item[1]))
    runs = [(entry, max(RUN_TIMEOUT, args.timeout_factor * seconds)) for entry, seconds in timed]
    say(f"mutants: {len(mutants)} of {args.list}, {len(runs)} runs each at most, {args.jobs} jobs")

    results = [None] * len(mutants)

    def one(index):
        mutant = mutants[index]
        try:
            caught = try_mutant(index + 1, mutant, args, base, runs)
        except Stop as problem:
            results[index] = ("error", f"cannot run: {problem}")
        else:
            if caught and mutant["equivalent"]:
                results[index] = ("failed", f"listed as equivalent but {caught}")
            elif caught and mutant["caught"]:
                results[index] = ("failed", f"listed as caught elsewhere but {caught}")
            elif caught and mutant["name"] in open_rows:
                results[index] = ("failed", f"held open in {args.pending} but {caught}")
            elif caught:
                results[index] = ("passed", f"caught: {caught}")
            elif mutant["equivalent"]:
                results[index] = ("passed", f"survives, listed as equivalent: {mutant['equivalent']}")
            elif mutant["caught"]:
                results[index] = ("passed", f"survives the bench, caught by: {mutant['caught']}")
            elif mutant["miss"] and mutant["name"] in open_rows:
                results[index] = ("open", f"SURVIVES every run, listed miss held open in {args.pending}: "
                                          f"{mutant['miss']}")
            elif mutant["miss"]:
                results[index] = ("failed", f"SURVIVES every run, listed miss: {mutant['miss']}")
            else:
                results[index] = ("failed", "SURVIVES every run")
        with print_lock:
            print(f"  done {index + 1:3d} {mutant['name']}: {results[index][0]}", file=sys.stderr, flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(one, range(len(mutants))))

    passed = failed = errors = held = 0
    for index, (mutant, (state, text)) in enumerate(zip(mutants, results), 1):
        say(f"mutant {index:3d} {mutant['name']} ({mutant['file']}): {state.upper()}, {text}")
        if state == "passed":
            passed += 1
        elif state == "open":
            held += 1
        else:
            failed += 1
            errors += state == "error"
    equivalent = sum(1 for mutant in mutants if mutant["equivalent"])
    misses = sum(1 for mutant in mutants if mutant["miss"])
    elsewhere = sum(1 for mutant in mutants if mutant["caught"])
    listed = f"{elsewhere} listed as caught by other checks, " if elsewhere else ""
    say(f"mutants: {equivalent} listed as equivalent, {listed}{misses} listed as misses, {held} of them open "
        f"in the pending list, {errors} could not run")
    say(f"{passed} passed, {failed} failed, {held} open")
    if errors:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
