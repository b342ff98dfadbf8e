#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cells of a flat netlist by unit
# ============================================================================
"""Count the cells of a flat netlist by unit.

Registers and macros carry their unit in their names. A gate without such a
name joins the unit of the nearest register or macro that it feeds.
"""

import collections
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}

UNITS = ["u_branch_unit", "u_inject_unit", "u_subst_engine", "u_subst_fma",
         "u_refactor_seq", "u_step_seq", "u_reg_port"]
WRAPPERS = re.compile(r"^u_(lu|ybase|elim|coef|bstate|line|node)_mem")


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"\\?/", name, maxsplit=1)[0]
    if head == "u_branch_unit" and (lane := LANE.search(name)):
        return f"u_lane{lane[1]}"
    if head in UNITS:
        return head
    if WRAPPERS.match(head):
        return "memory wrappers"
    return None


def read(path):
    """Cells and their pin connections, from netlists written one pin a line or all on one."""
    cells, pins = {}, collections.defaultdict(list)
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match[1] in KEYWORDS:
            continue
        cells[match[2]] = match[1]
        pins[match[2]] = [(pin, net.strip()) for pin, net in PIN.findall(match[3])]
    return cells, pins


def main(path):
    cells, pins = read(path)
    if not cells:
        sys.exit(f"{path}: no cell found")
    drivers, loads = {}, collections.defaultdict(list)
    for cell, connections in pins.items():
        for pin, net in connections:
            if pin in OUTPUTS:
                drivers[net] = cell
            else:
                loads[cell].append(net)

    # Breadth first from the named cells back through the gates that feed them.
    owner = {cell: unit_of(cell) for cell in cells if unit_of(cell)}
    frontier = list(owner)
    while frontier:
        following = []
        for cell in frontier:
            for net in loads[cell]:
                source = drivers.get(net)
                if source and source not in owner:
                    owner[source] = owner[cell]
                    following.append(source)
        frontier = following

    count, registers = collections.Counter(), collections.Counter()
    for cell, master in cells.items():
        unit = owner.get(cell, "top and ports")
        count[unit] += 1
        registers[unit] += bool(re.match(r"(DFF|SDF)", master))
    print(f"{'unit':22} {'cells':>8} {'registers':>10}")
    for unit in sorted(count):
        print(f"{unit:22} {count[unit]:8d} {registers[unit]:10d}")
    print(f"{'total':22} {sum(count.values()):8d} {sum(registers.values()):10d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    main(sys.argv[1])
