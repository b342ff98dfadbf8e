#!/usr/bin/env python3
# ============================================================================
# netlist.py : netlist view against the signed-off netlist and DEF
# ============================================================================

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Unreadable(Exception):
    pass


# ============================================================================
# Reader
# ============================================================================

class Netlist:
    """Ports, instances and the pins on each net of one flat module."""

    def __init__(self, path, top):
        with open(path) as source:
            self.tokens = [token for token in TOKEN.findall(source.read()) if not token.startswith(("//", "/*"))]
        self.path = path
        self.at = 0
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.pins = []
        self.assigns = []
        self.read(top)

    def peek(self):
        if self.at >= len(self.tokens):
            raise Unreadable(f"{self.path}: ends early")
        return self.tokens[self.at]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise Unreadable(f"{self.path}: '{expected}' expected, '{token}' found near token {self.at}")
        self.at += 1
        return token

    def read(self, top):
        while self.at < len(self.tokens) and not (self.tokens[self.at] == "module" and self.tokens[self.at + 1] == top):
            self.at += 1
        self.take("module")
        self.take(top)
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise Unreadable(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(word)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = plain(self.take())
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = (kind, bits)
            if self.take() == ";":
                return

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        name = self.take()
        if re.match(r"\d+'", name):
            width, value = name.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = plain(name)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def instance(self, master):
        name = plain(self.take())
        if name in self.masters:
            raise Unreadable(f"{self.path}: instance {name} twice")
        self.masters[name] = master
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression()
            self.take(")")
            # Bit 0 of a bus pin is its last bit in the connection.
            for index, net in enumerate(reversed(bits)):
                self.pins.append((name, pin if len(bits) == 1 else f"{pin}[{index}]", net))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def def_components(path):
    components = {}
    with open(path) as design:
        inside = False
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    raise Unreadable(f"{path}: no COMPONENTS section")


# ============================================================================
# Comparison
# ============================================================================

def groups(netlist, physical):
    """Each net as the set of instance pins and ports on it, names aside."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.assigns:
        parent[root(left)] = root(right)
    members = collections.defaultdict(set)
    for instance, pin, net in netlist.pins:
        if not physical.match(netlist.masters[instance]):
            members[root(net)].add((instance, pin))
    for port, (kind, bits) in netlist.ports.items():
        for bit in netlist.bits_of(port):
            members[root(bit)].add(("port", bit))
    for constant in ("1'b0", "1'b1"):
        if constant in members:
            members[constant].add(("constant", constant))
    return {frozenset(pins) for pins in members.values()}


def compare(arguments):
    physical = re.compile(arguments.physical)
    view = Netlist(arguments.view, arguments.top)
    signed = Netlist(arguments.reference, arguments.top)
    faults = []

    if view.ports != signed.ports:
        for port in sorted(set(view.ports) | set(signed.ports)):
            if view.ports.get(port) != signed.ports.get(port):
                faults.append(f"port {port}: {view.ports.get(port)} in the view, {signed.ports.get(port)} signed off")

    cells = {name: master for name, master in view.masters.items() if not physical.match(master)}
    signed_cells = {name: master for name, master in signed.masters.items() if not physical.match(master)}
    for name in sorted(set(cells) ^ set(signed_cells)):
        where = "the view" if name in cells else "the signed-off netlist"
        faults.append(f"instance {name} only in {where}")
    for name in sorted(set(cells) & set(signed_cells)):
        if cells[name] != signed_cells[name]:
            faults.append(f"instance {name}: {cells[name]} in the view, {signed_cells[name]} signed off")
    taps_and_fill = len(view.masters) - len(cells)
    if taps_and_fill:
        faults.append(f"{taps_and_fill} taps and fill cells are left in the view")

    nets = groups(view, physical)
    signed_nets = groups(signed, physical)
    for pins in sorted(nets ^ signed_nets, key=lambda group: sorted(group))[:10]:
        where = "the view" if pins in nets else "the signed-off netlist"
        faults.append(f"net only in {where}: {' '.join('/'.join(pin) for pin in sorted(pins)[:6])}")
    if nets != signed_nets:
        faults.append(f"{len(nets - signed_nets)} nets of the view differ from the signed-off netlist")

    if arguments.def_file:
        components = {name: master for name, master in def_components(arguments.def_file).items()
                      if not physical.match(master)}
        if components != cells:
            missing = sorted(set(components) - set(cells))[:5]
            extra = sorted(set(cells) - set(components))[:5]
            changed = sorted(name for name in set(cells) & set(components) if cells[name] != components[name])[:5]
            faults.append(f"cells differ from the DEF: missing {missing}, extra {extra}, other master {changed}")

    print(f"view    {arguments.view}: {len(cells)} cells, {len(nets)} nets, {len(view.ports)} ports")
    print(f"signed  {arguments.reference}: {len(signed_cells)} cells, {len(signed_nets)} nets, {len(signed.ports)} ports")
    if arguments.def_file:
        print(f"DEF     {arguments.def_file}: {len(components)} cells without taps and fill")
    for fault in faults[:20]:
        print(f"MISMATCH {fault}")
    print(f"views-check netlist: {'FAIL' if faults else 'PASS'}, {len(faults)} mismatches")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"views-check netlist: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
