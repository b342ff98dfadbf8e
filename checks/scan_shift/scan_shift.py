#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace, shift stimulus and verdict
# ============================================================================

import argparse
import glob
import os
import re
import sys

CHAINS = 8
CLOCKS = ["clk"] * 7 + ["cfg_clk"]
MARKER = [0, 1, 1, 1, 1, 1, 0, 1]
TAIL = 16

KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")

# ============================================================================
# Sequential cell models
# ============================================================================

# The kit's own sequential models are built on tables that Verilator cannot
# read, so these stand in for them. Each entry is a name pattern, a port list
# and a body.
SEQUENTIAL = [
    (r"^SDFH", "QN, D, SE, SI, CLK",
     "output reg QN; input D, SE, SI, CLK;\n"
     "  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"^SDFL", "QN, D, SE, SI, CLK",
     "output reg QN; input D, SE, SI, CLK;\n"
     "  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"^DFFHQN", "QN, D, CLK",
     "output reg QN; input D, CLK;\n"
     "  always @(posedge CLK) QN <= ~D;"),
    (r"^DFFHQ[^N]", "Q, D, CLK",
     "output reg Q; input D, CLK;\n"
     "  always @(posedge CLK) Q <= D;"),
    (r"^DFFLQN", "QN, D, CLK",
     "output reg QN; input D, CLK;\n"
     "  always @(negedge CLK) QN <= ~D;"),
    (r"^DFFLQ[^N]", "Q, D, CLK",
     "output reg Q; input D, CLK;\n"
     "  always @(negedge CLK) Q <= D;"),
    (r"^DHL", "Q, D, CLK",
     "output reg Q; input D, CLK;\n"
     "  always @* if (CLK) Q = D;"),
    (r"^DLL", "Q, D, CLK",
     "output reg Q; input D, CLK;\n"
     "  always @* if (!CLK) Q = D;"),
    (r"^ICG", "GCLK, ENA, SE, CLK",
     "output GCLK; input ENA, SE, CLK;\n"
     "  reg open;\n"
     "  always @* if (!CLK) open = ENA | SE;\n"
     "  assign GCLK = CLK & open;"),
]


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d+)
    | (?P<punct>[()\[\]{}.,;:=#])
""", re.X | re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"netlist: unreadable text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        fail(f"netlist: unreadable text at offset {position}")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.index = 0
        self.widths = {}
        self.inputs = set()
        self.instances = {}
        self.aliases = []
        self.read_module(top)

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.stream):
            fail("netlist: ends early")
        kind, value = self.stream[self.index]
        if expected is not None and value != expected:
            fail(f"netlist: '{expected}' expected, '{value}' found (token {self.index})")
        self.index += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def read_module(self, top):
        while True:
            if self.peek()[1] is None:
                fail(f"netlist: no module {top}")
            if self.take() == "module" and self.take() == top:
                break
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration(word)
            elif word == "assign":
                left = self.read_expression()
                self.take("=")
                right = self.read_expression()
                self.take(";")
                self.aliases.extend(zip(left, right))
            else:
                self.read_instance(word)

    def read_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_declaration(self, kind):
        width = None
        if self.peek()[1] == "[":
            width = self.read_range()
        while True:
            name = self.take()
            self.widths[name] = width
            if kind == "input":
                self.inputs.add(name)
            if self.take() == ";":
                return

    # An expression as a list of single bits, most significant first.
    def read_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "const":
            return [value]
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        width = self.widths.get(value)
        if width is not None:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def read_instance(self, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.read_expression() if self.peek()[1] != ")" else []
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)


# ============================================================================
# Chain trace
# ============================================================================

def loads_by_net(netlist):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if len(bits) == 1:
                loads.setdefault(bits[0], []).append((name, pin))
    for left, right in netlist.aliases:
        loads.setdefault(right, []).append((None, left))
    return loads


def drivers_by_net(netlist):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins and len(pins[pin]) == 1:
                drivers[pins[pin][0]] = name
    return drivers


def base_name(master):
    return VT_SUFFIX.sub("", master)


# The next chain stop after a net, through buffers and inverters: a scan
# flop's SI pin or a scan output port. Returns the stops with the count of
# inversions on the way to each.
def next_stops(netlist, loads, net):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append(("port", net, inverted))
        for inst, pin in loads.get(net, []):
            if inst is None:
                pending.append((pin, inverted))
                continue
            master, pins = netlist.instances[inst]
            cell = base_name(master)
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", inst, inverted))
            elif PASS_THROUGH.match(cell) and pin == "A" and len(pins.get("Y", [])) == 1:
                pending.append((pins["Y"][0], inverted + bool(INVERTING.match(cell))))
    return stops


def clock_root(netlist, drivers, inst):
    net = netlist.instances[inst][1]["CLK"][0]
    for _ in range(200):
        if net in netlist.inputs:
            return net
        driver = drivers.get(net)
        if driver is None:
            return "none"
        master, pins = netlist.instances[driver]
        cell = base_name(master)
        if cell.startswith("ICG"):
            net = pins["CLK"][0]
        elif PASS_THROUGH.match(cell):
            net = pins["A"][0]
        else:
            return "none"
    return "none"


def trace_chains(netlist):
    loads = loads_by_net(netlist)
    drivers = drivers_by_net(netlist)
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        flops = []
        inverted = 0
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(netlist, loads, net)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                fail(f"chain {chain}: {len(stops)} next stops after {where}")
            kind, name, inversions = stops[0]
            inverted += inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain}: ends on {name}")
                break
            if name in on_chain:
                fail(f"chain {chain}: {name} is on a chain already")
            on_chain.add(name)
            flops.append(name)
            inverted += 1
            net = netlist.instances[name][1]["QN"][0]
        if not flops:
            fail(f"chain {chain}: no flops")
        roots = sorted({clock_root(netlist, drivers, flop) for flop in flops})
        if roots != [CLOCKS[chain]]:
            fail(f"chain {chain}: flops on clocks {roots}, {CLOCKS[chain]} expected")
        chains.append({"chain": chain, "length": len(flops), "inverted": inverted % 2,
                       "clock": roots[0], "first": flops[0], "last": flops[-1]})

    scan_flops = [name for name, (master, pins) in netlist.instances.items()
                  if SCAN_FLOP.match(base_name(master))]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains


# ============================================================================
# Cell models
# ============================================================================

def kit_models(kit_dir):
    models = {}
    for group in KIT_GROUPS:
        paths = glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(paths) != 1:
            fail(f"kit models: {len(paths)} files for {group} in {kit_dir}")
        with open(paths[0]) as handle:
            text = handle.read()
        text = re.sub(r"primitive\b.*?endprimitive", "", text, flags=re.S)
        text = re.sub(r"specify\b.*?endspecify", "", text, flags=re.S)
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
            models[match.group(1)] = match.group(2)
    return models


def write_models(netlist, kit_dir, macros, path):
    kit = kit_models(kit_dir)
    masters = sorted({master for master, pins in netlist.instances.values()})
    with open(path, "w") as out:
        for master in masters:
            if master in macros:
                continue
            if not VT_SUFFIX.search(master):
                fail(f"no model for {master}")
            cell = base_name(master)
            for pattern, ports, body in SEQUENTIAL:
                if re.match(pattern, cell):
                    out.write(f"module {master} ({ports});\n  {body}\nendmodule\n\n")
                    break
            else:
                if cell not in kit:
                    fail(f"no model for {master}")
                out.write(f"module {master}{kit[cell]}endmodule\n\n")
    return masters


# ============================================================================
# Stimulus
# ============================================================================

# Each chain gets 0011 repeated, long enough to fill the longest chain, then a
# marker that 0011 never forms, then 0011 again until the marker has left
# every chain. The marker sits a little later on each chain, so swapped
# outputs show as well.
def stimulus(longest):
    cycles = longest + 4 * CHAINS + len(MARKER) + longest + TAIL
    streams = []
    for chain in range(CHAINS):
        start = longest + 4 * chain
        bits = []
        for cycle in range(cycles):
            if start <= cycle < start + len(MARKER):
                bits.append(MARKER[cycle - start])
            else:
                bits.append(1 if cycle % 4 >= 2 else 0)
        streams.append(bits)
    return cycles, streams


def prepare(args):
    netlist = Netlist(args.netlist, args.top)
    chains = trace_chains(netlist)
    macros = set()
    for path in args.macro:
        with open(path) as handle:
            macros.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    write_models(netlist, args.kit, macros, os.path.join(args.out, "cells.v"))

    cycles, streams = stimulus(max(chain["length"] for chain in chains))
    with open(os.path.join(args.out, "stimulus.hex"), "w") as out:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            out.write(f"{word:02x}\n")
    with open(os.path.join(args.out, "cycles"), "w") as out:
        out.write(f"{cycles}\n")
    with open(os.path.join(args.out, "chains.tsv"), "w") as out:
        out.write("chain\tlength\tinverted\tclock\tfirst\tlast\n")
        for chain in chains:
            out.write("\t".join(str(chain[key]) for key in
                                ("chain", "length", "inverted", "clock", "first", "last")) + "\n")
    for chain in chains:
        print(f"chain {chain['chain']}  {chain['clock']:<8} {chain['length']:5d} flops  "
              f"{'inverting' if chain['inverted'] else 'not inverting'}")


# ============================================================================
# Verdict
# ============================================================================

def read_words(path, cycles):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        fail(f"{path}: {len(lines)} cycles, {cycles} expected")
    words = []
    for line in lines:
        if not re.fullmatch(r"[0-9a-fA-F]{2}", line):
            fail(f"{path}: unreadable word '{line}'")
        words.append(int(line, 16))
    return words


# The output of a chain of N flops after cycle j is the input of cycle
# j - N + 1, inverted when the chain inverts. The lag is searched for, rather
# than assumed, so that a miss reports what the chain really did.
def judge(args):
    with open(os.path.join(args.out, "cycles")) as handle:
        cycles = int(handle.read())
    with open(os.path.join(args.out, "chains.tsv")) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    if len(rows) != CHAINS:
        fail(f"chains.tsv: {len(rows)} chains")
    given = read_words(os.path.join(args.out, "stimulus.hex"), cycles)
    seen = read_words(args.response, cycles)

    failed = 0
    longest = 0
    for row in rows:
        chain, length, inverted = int(row[0]), int(row[1]), int(row[2])
        longest = max(longest, length)
        inputs = [(word >> chain) & 1 for word in given]
        outputs = [(word >> chain) & 1 for word in seen]
        found = None
        for lag in range(cycles - TAIL):
            for polarity in (0, 1):
                if all(outputs[j] == inputs[j - lag] ^ polarity for j in range(max(lag, longest), cycles)):
                    found = (lag + 1, polarity)
                    break
            if found:
                break
        expected = (length, inverted)
        verdict = "ok" if found == expected else "MISS"
        if found is None:
            shown = "no shifted copy of the input"
        else:
            shown = f"{found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
        print(f"chain {chain}  {row[3]:<8} length {length:5d}  "
              f"{'inverting' if inverted else 'not inverting':<13}  seen {shown:<32} {verdict}")
        failed += verdict != "ok"

    print(f"FIGURE scan_chains_failing {failed}")
    print(f"FIGURE scan_chain_longest {longest}")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--top", default="emt_solver")
    first.add_argument("--kit", required=True)
    first.add_argument("--macro", action="append", default=[])
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--out", required=True)
    second.add_argument("--response", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        if not os.path.isfile(args.netlist):
            fail(f"no netlist {args.netlist}")
        os.makedirs(args.out, exist_ok=True)
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
