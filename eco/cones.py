#!/usr/bin/env python3
# ============================================================================
# cones.py : changed registers of two netlists and their cones
# ============================================================================

import argparse
import json
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")


# ============================================================================
# Library pins
# ============================================================================

def read_lef_pins(paths):
    """Direction of every pin of every macro, buses as name[bit]."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[{},()]")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.library = library
        self._read(path)
        self._index()

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self._declare(keyword, words[1])
            elif keyword in ("wire", "endmodule"):
                continue
            elif keyword == "assign":
                sys.exit(f"cones: {path}: assign statements are not read: {statement[:80]}")
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        depth = 0
        start = 0
        index = 0
        escaped = False
        while index < len(body):
            char = body[index]
            if escaped:
                if char.isspace():
                    escaped = False
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                yield body[start:index].strip()
                start = index + 1
            index += 1
        rest = body[start:].strip()
        if rest and rest != "endmodule":
            yield rest

    def _declare(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = text, None
        for name in names.replace(",", " ").split():
            name = net_name(name)
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"cones: {self.path}: cannot read '{statement[:80]}'")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
            nets = [net_name(token) for token in TOKEN.findall(expression)
                    if token.strip() not in "{},"]
            if not nets:
                continue
            if len(nets) == 1 and "{" not in expression:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.cells[name] = (master, pins)

    def direction(self, master, pin):
        pins = self.library.get(master)
        if pins is None:
            sys.exit(f"cones: {self.path}: no LEF for {master}")
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in pins:
            return pins[base]
        sys.exit(f"cones: {self.path}: {master} has no pin {pin}")

    def _index(self):
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if re.match(r"\d+'", net):
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master not in BASE_CELLS

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.direction(master, pin) != "OUTPUT")


BASE_CELLS = set()


# ============================================================================
# Cones
# ============================================================================

def boundary_buffer(netlist, name):
    """A buffer straight behind a register, macro or port, which keeps the
    released net's new load small."""
    driver = netlist.driver.get(netlist.cells[name][1]["A"])
    return driver is None or driver[0] != "cell" or netlist.is_boundary(driver[1])


def cone_cells(netlist, nets):
    """Gates behind the given nets, up to the boundary cells. Buffers inside
    a cone are passed through and not copied, since the routed database has
    its own."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        name = driver[1]
        master = netlist.cells[name][0]
        if netlist.is_boundary(name) or TIE.match(master):
            continue
        if not BUFFER.match(master) or boundary_buffer(netlist, name):
            cells.add(name)
        stack.extend(net for _, net in netlist.inputs_of(name))
    return cells


def reaches(netlist, net, targets, memo):
    """Whether the gates behind a net read one of the target registers."""
    if net in memo:
        return memo[net]
    memo[net] = False
    driver = netlist.driver.get(net)
    result = False
    if driver is not None and driver[0] == "cell":
        name = driver[1]
        if name in targets:
            result = True
        elif not netlist.is_boundary(name):
            result = any(reaches(netlist, input_net, targets, memo)
                         for _, input_net in netlist.inputs_of(name))
    memo[net] = result
    return result


def tcl_word(text):
    return "{" + text + "}"


def new_net_name(net):
    return "eco_net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--differences", required=True,
                        help="equivalence report of the released against the patched netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    library = read_lef_pins(args.lef)
    BASE_CELLS.update(name for name in library
                      if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")))
    released = Netlist(args.released, library)
    patched = Netlist(args.patched, library)
    if released.ports != patched.ports:
        sys.exit("cones: the two netlists differ in their ports")

    # Registers and macros that only one netlist has
    added = sorted(name for name in patched.cells
                   if patched.is_boundary(name) and name not in released.cells)
    removed = sorted(name for name in released.cells
                     if released.is_boundary(name) and name not in patched.cells)
    if removed:
        sys.exit(f"cones: registers removed by the patch are not handled: {removed}")

    # Points that the equivalence checker found to differ. Its report must
    # name no register of the released netlist without a partner and leave
    # nothing open, or the comparison did not cover the released design.
    report = json.load(open(args.differences))
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or "failing" not in diagnosis or "unmatched" not in diagnosis:
        sys.exit(f"cones: {args.differences} has no diagnosis of differing points")
    for entry in diagnosis["unmatched"]:
        if entry["design"] != "candidate" or entry["register"] not in added:
            sys.exit(f"cones: unexpected unmatched register {entry}")
    if diagnosis.get("open"):
        sys.exit(f"cones: points left open: {diagnosis['open']}")

    changed = set()
    for entry in diagnosis["failing"]:
        point = entry["candidate"]
        name, _, kind = point.rpartition(":")
        if kind != "data" or name not in patched.cells:
            sys.exit(f"cones: cannot place the differing point {point}")
        changed.add((name, "D"))

    # Points whose logic reads an added register, and the added registers'
    # own inputs; clocks are joined to the tree separately.
    memo = {}
    targets = set(added)
    for name in patched.cells:
        if not patched.is_boundary(name):
            continue
        for pin, net in patched.inputs_of(name):
            if pin == "CLK":
                continue
            if name in targets or reaches(patched, net, targets, memo):
                changed.add((name, pin))
    for port, direction in patched.ports.items():
        if direction == "output" and reaches(patched, port, targets, memo):
            sys.exit(f"cones: output port {port} reads an added register, which is not handled")

    points = sorted(changed)
    cells = sorted(cone_cells(patched, [patched.cells[name][1][pin] for name, pin in points]))

    # Where each net of the copied logic comes from in the routed database
    def source(net):
        if re.match(r"\d+'b", net):
            return f"const {net[-1]}"
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"cones: net {net} has no driver")
        if driver[0] == "port":
            return f"port {tcl_word(net)}"
        name, pin = driver[1], driver[2]
        master = patched.cells[name][0]
        if BUFFER.match(master) and not patched.is_boundary(name) and name not in cells:
            return source(patched.cells[name][1]["A"])
        if name in cells:
            return f"new {tcl_word(new_net_name(net))}"
        if TIE.match(master):
            return "const " + ("1" if "HI" in master else "0")
        if name in added:
            return f"added {tcl_word(name)} {pin}"
        return f"cell {tcl_word(name)} {pin}"

    tcl = open(args.tcl, "w")
    tcl.write("# Written by eco/cones.py from the patched netlist; do not edit.\n\n")
    for name in added:
        master, pins = patched.cells[name]
        clock = pins.get("CLK")
        siblings = sorted(other for other, (_, other_pins) in patched.cells.items()
                          if other != name and other not in added and patched.is_boundary(other)
                          and other_pins.get("CLK") == clock
                          and not patched.cells[other][0].startswith("ICG")
                          and other in released.cells)
        if not siblings:
            sys.exit(f"cones: {name} has no register of the same clock net to share its tree")
        outputs = [pin for pin, net in pins.items() if patched.direction(master, pin) == "OUTPUT"]
        tcl.write(f"eco_register {tcl_word(name)} {master} {{{' '.join(outputs)}}} "
                  f"{{{' '.join(tcl_word(s) for s in siblings)}}}\n")
    tcl.write("\n")
    for name in cells:
        master, pins = patched.cells[name]
        # Synthesis sized a boundary buffer for the patched netlist's whole
        # fanout; here it drives the copied logic alone, and a large input
        # would slow the released net that it hangs on.
        if BUFFER.match(master):
            master = "BUFx2_ASAP7_75t_" + master.rsplit("_", 1)[1]
        connections = []
        for pin, net in sorted(pins.items()):
            if patched.direction(master, pin) == "OUTPUT":
                connections.append(f"{pin} {{new {tcl_word(new_net_name(net))}}}")
            else:
                connections.append(f"{pin} {{{source(net)}}}")
        tcl.write(f"eco_cell {tcl_word('eco_' + name.strip('_'))} {master} {{{' '.join(connections)}}}\n")
    tcl.write("\n")
    for name, pin in points:
        net = patched.cells[name][1][pin]
        tcl.write(f"eco_point {tcl_word(name)} {pin} {{{source(net)}}}\n")
    tcl.close()

    out = open(args.report, "w")
    out.write(f"released netlist: {len(released.cells)} cells\n")
    out.write(f"patched netlist:  {len(patched.cells)} cells\n")
    out.write(f"registers added:  {len(added)}\n")
    for name in added:
        out.write(f"  added   {name} ({patched.cells[name][0]})\n")
    out.write(f"points changed:   {len(points)}\n")
    for name, pin in points:
        out.write(f"  changed {name}/{pin}\n")
    out.write(f"cone gates copied: {len(cells)}\n")
    for name in cells:
        out.write(f"  gate    {name} ({patched.cells[name][0]})\n")
    out.close()
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
