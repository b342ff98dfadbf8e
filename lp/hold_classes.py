#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold buffers of a repair, by path class
# ============================================================================

import argparse
import collections
import glob
import os
import re

HOLD_NAME = re.compile(r"^hold\d+$")
SCAN_PINS = {"SI", "SE"}
SCAN_PORTS = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^scan_en$")
CONE_LIMIT = 20000


def fail(message):
    raise SystemExit(f"hold_classes: {message}")


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.clocked = False
        self.block = False

    @property
    def sequential(self):
        return self.clocked or self.block


def read_lefs(folder):
    """Pin directions of every cell and macro, and which of them are clocked."""
    masters = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        fail(f"no LEF in {folder}")
    for path in files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    master.block = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    master.outputs.add(pin)
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    master.clocked = True
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = pin = None
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[^\s\w\\]")


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path, masters)

    def read(self, path, masters):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            words = TOKEN.findall(statement)
            if not words or words[0] in ("module", "endmodule", "wire"):
                continue
            if words[0] in ("input", "output"):
                self.declare(words)
            elif words[0] == "assign":
                fail(f"{path} has an assign, which this reader does not follow")
            elif len(words) > 2 and words[2] == "(":
                self.place(words, masters)
            else:
                fail(f"cannot read '{statement.strip()[:80]}' in {path}")
        if not self.cells:
            fail(f"{path} holds no cell")

    def declare(self, words):
        ports = self.inputs if words[0] == "input" else self.outputs
        if words[1] == "[":
            high, low, names = int(words[2]), int(words[4]), words[6:]
            for name in names:
                if name != ",":
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.update(name for name in words[1:] if name != ",")

    def place(self, words, masters):
        master_name, name = words[0], words[1].lstrip("\\")
        master = masters.get(master_name)
        if master is None:
            fail(f"{self.path}: no LEF view of {master_name} ({name})")
        pins = {}
        at = 3
        while at < len(words):
            if words[at] != "." or words[at + 2] != "(":
                at += 1
                continue
            pin, net = words[at + 1], words[at + 3]
            if net == ")":
                at += 4
                continue

            # A macro's bus comes as a concatenation, most significant bit first.
            if net == "{":
                close = words.index("}", at)
                nets = [word for word in words[at + 4:close] if word != ","]
                bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                at = close + 2
            elif words[at + 4] == ")":
                bits = [(pin, net)]
                at += 5
            else:
                fail(f"{self.path}: cannot read the net on {name}/{pin}")

            for pin, net in bits:
                net = net.lstrip("\\")
                pins[pin] = net
                if pin in master.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.cells[name] = (master, pins)


# ----------------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------------

def ends(netlist, cell):
    """Endpoints that the buffer's output reaches, through logic."""
    found, seen = set(), set()
    master, pins = netlist.cells[cell]
    waiting = [net for pin, net in pins.items() if pin in master.outputs]
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            found.add(("port", net))
        for load, pin in netlist.loads.get(net, []):
            load_master, load_pins = netlist.cells[load]
            if load_master.sequential:
                found.add(("pin", f"{load}/{pin}"))
            else:
                waiting.extend(net for pin, net in load_pins.items() if pin in load_master.outputs)
        if len(seen) > CONE_LIMIT:
            fail(f"the fan-out of {cell} passes {CONE_LIMIT} nets")
    return found


def starts(netlist, cell):
    """Startpoints whose paths reach the buffer's input, through logic."""
    found, seen = set(), set()
    master, pins = netlist.cells[cell]
    waiting = [net for pin, net in pins.items() if pin not in master.outputs]
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            found.add(("port", net))
            continue
        if re.match(r"^\d+'[bh]", net):
            found.add(("constant", net))
            continue
        if net not in netlist.driver:
            fail(f"{netlist.path}: net {net} before {cell} has no driver")
        source, pin = netlist.driver[net]
        source_master, source_pins = netlist.cells[source]
        if source_master.sequential:
            found.add(("pin", f"{source}/{pin}"))
        elif not any(pin not in source_master.outputs for pin in source_pins):
            found.add(("constant", source))
        else:
            waiting.extend(net for pin, net in source_pins.items() if pin not in source_master.outputs)
        if len(seen) > CONE_LIMIT:
            fail(f"the fan-in of {cell} passes {CONE_LIMIT} nets")
    return found


def classify(begin, end):
    """Scan or functional, and port or internal, of one buffer's paths."""
    if not begin or not end:
        return "unconnected"
    scan_ends = {kind == "pin" and name.rsplit("/", 1)[1] in SCAN_PINS or
                 kind == "port" and bool(SCAN_PORTS.match(name)) for kind, name in end}
    scan_starts = {kind == "port" and bool(SCAN_PORTS.match(name)) for kind, name in begin}
    if len(scan_ends) > 1:
        return "mixed"
    scan = scan_ends.pop() or True in scan_starts
    port = any(kind == "port" for kind, _ in begin | end)
    return f"{'scan' if scan else 'functional'}, {'port' if port else 'internal'}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header, None] + rows:
        if row is None:
            lines.append(rule)
            continue
        lines.append("  ".join(f"{text:<{widths[0]}}" if column == 0 else f"{text:>{widths[column]}}"
                               for column, text in enumerate(row)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--list", help="file for one line per buffer")
    parser.add_argument("before", help="netlist ahead of the repair")
    parser.add_argument("after", nargs="+", help="NAME=NETLIST after the repair")
    args = parser.parse_args()

    masters = read_lefs(args.lef_dir)
    before = Netlist(args.before, masters)
    names, counts, listing = [], [], []
    for entry in args.after:
        name, _, path = entry.rpartition("=")
        netlist = Netlist(path, masters)
        added = sorted(cell for cell in netlist.cells if HOLD_NAME.match(cell) and cell not in before.cells)
        if not added:
            fail(f"{path} has no hold buffer that {args.before} lacks")
        count = collections.Counter()
        for cell in added:
            master = netlist.cells[cell][0]
            if not master.name.startswith("BUF"):
                fail(f"{cell} is a {master.name}, not a buffer")
            begin, end = starts(netlist, cell), ends(netlist, cell)
            group = classify(begin, end)
            count[group] += 1
            listing.append("\t".join([name or path, cell, master.name, group,
                                      " ".join(sorted(n for _, n in begin)), " ".join(sorted(n for _, n in end))]))
        names.append(name or path)
        counts.append(count)

    groups = sorted(set().union(*counts), key=lambda group: (group.startswith(("mixed", "unconnected")), group))
    rows = [[group] + [f"{count[group]:,}" for count in counts] for group in groups]
    rows.append(["total"] + [f"{sum(count.values()):,}" for count in counts])
    print(f"Hold buffers added against {args.before}, by the class of the paths through each.\n")
    print(table(["class"] + names, rows))
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(["run\tbuffer\tcell\tclass\tstarts\tends"] + listing) + "\n")


if __name__ == "__main__":
    main()
