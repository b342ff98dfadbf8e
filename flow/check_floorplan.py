#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design held to the floorplan targets
# ============================================================================
"""Holds a placed DEF and the flow's settings to the floorplan of emt_solver.

Exit 0 when every check passes, 1 when one fails and 2 when an input cannot
be read or understood.
"""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = 54.0
# The outline moves in steps of one row (about 0.1 point).
UTILIZATION_TOLERANCE = 0.5
ASPECT = (1.3, 1.6)
HALO = 2.0
CHANNEL = 15.0
# u_ybase_mem and u_elim_mem face each other across a channel for pin access
# alone, which must stay free of rows.
ROUTING_CHANNEL = 8.0
ROUTING_FACES = ("u_ybase_mem", "u_elim_mem")
TAP_REACH = 30.0
POSITION_TOLERANCE = 0.01

# instance prefix, x, y, orientation (DEF names), or None for a position that
# follows the outline
MACROS = {
    "u_lu_mem": (91.00, 0.00, "N"),
    "u_ybase_mem": (111.33, 0.00, "FN"),
    "u_elim_mem": (139.67, 0.00, "N"),
    "u_coef_mem": (0.00, 15.84, "FN"),
    "u_bstate_mem0": (0.00, 100.32, "FN"),
    "u_bstate_mem1": (0.00, 133.92, "FN"),
    "u_node_mem0": (44.00, 0.00, "FN"),
    "u_node_mem1": (44.00, 33.60, "FN"),
    "u_line_mem0": (90.56, None, "FN"),
    "u_line_mem1": (127.28, None, "N"),
}
STRIPS = ("u_lu_mem", "u_ybase_mem", "u_elim_mem")

SIDES = {
    "west": ["reg_*", "cfg_clk", "cfg_rst_n", "rst_n", "step_*", "sw_state*"],
    "north": ["src_*", "vout_*"],
    "east": ["lx_*"],
    "south": ["scan_*"],
}
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
CHAINS = {"clk": 7, "cfg_clk": 1}

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)[^_]*_ASAP7")


class Unreadable(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lef(folder):
    """Size, class and pin directions of every macro in the folder's LEFs."""
    masters = {}
    files = sorted(pathlib.Path(folder).glob("*.lef"))
    if not files:
        raise Unreadable(f"no LEF in {folder}")
    for path in files:
        name = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {section} section")
    return [part.strip() for part in match[1].split(";") if part.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units[1])
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
    }
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    for part in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", part, re.S)
        if not match:
            raise Unreadable(f"unplaced or unread component: {part[:80]}")
        name, master, status, x, y, orient = match.groups()
        design["components"][name.replace("\\", "")] = {
            "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    for part in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", part)[1].replace("\\", "")
        net = re.search(r"\+\s+NET\s+(\S+)", part)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", part)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        use = re.search(r"\+\s+USE\s+(\S+)", part)
        design["pins"].setdefault(name, []).append({
            "net": net[1].replace("\\", "") if net else None,
            "layer": layer[1] if layer else None,
            "at": (int(placed[1]) / scale, int(placed[2]) / scale) if placed else None,
            "use": use[1] if use else "SIGNAL"})
    for part in statements(text, "NETS"):
        name = re.match(r"-\s+(\S+)", part)[1].replace("\\", "")
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)]
    return design


# ============================================================================
# Geometry
# ============================================================================

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_face(box, orient):
    """The fakerams' pins all lie on their left edge: west for N and FS."""
    return "west" if orient in ("N", "FS") else "east"


# ============================================================================
# Checks
# ============================================================================

class Checks:
    def __init__(self):
        self.results = []

    def record(self, name, faults, detail=""):
        self.results.append((name, faults, detail))
        state = "PASS" if not faults else "FAIL"
        print(f"{state}  {name}{'  ' + detail if detail else ''}")
        for fault in faults[:10]:
            print(f"      {fault}")
        if len(faults) > 10:
            print(f"      ... {len(faults) - 10} more")


def check_outline(checks, design, masters):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    checks.record("aspect", [] if ASPECT[0] <= aspect <= ASPECT[1] else [f"{aspect:.3f} outside {ASPECT}"],
                  f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable(f"no LEF size for {component['master']}")
        if "SPACER" in master["class"] or re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100 * area / (width * height)
    faults = [] if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else [
        f"{utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {UTILIZATION}%"]
    checks.record("utilization", faults, f"{utilization:.1f}% of {width * height:.0f} um2 (cells, taps and macros)")


def find_macros(design, masters):
    macros = {}
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros[name] = component
    return macros


def check_macros(checks, design, masters):
    macros = find_macros(design, masters)
    die = design["die"]
    faults, placed = [], {}
    for prefix, (x, y, orient) in MACROS.items():
        found = [name for name in macros if re.match(rf"{re.escape(prefix)}[/.]", name)]
        if len(found) != 1:
            faults.append(f"{prefix}: {len(found)} macros match")
            continue
        component = macros[found[0]]
        box = box_of(component, masters)
        placed[prefix] = (box, component["orient"])
        if y is None:
            y = die[3] - (box[3] - box[1])
        if abs(box[0] - x) > POSITION_TOLERANCE or abs(box[1] - y) > 0.05 or component["orient"] != orient:
            faults.append(f"{prefix} at ({box[0]:.3f}, {box[1]:.3f}) {component['orient']}, plan ({x:.2f}, {y:.2f}) {orient}")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{prefix} is {component['status']}, not fixed")
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            faults.append(f"{prefix} leaves the die")
        if any(abs(value * 1000 - round(value * 1000)) > 1e-6 for value in box):
            faults.append(f"{prefix} is off the manufacturing grid")
    extra = len(macros) - len(placed)
    if extra > 0 and not faults:
        faults.append(f"{extra} macros outside the plan")
    names = list(placed)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(placed[first][0], placed[second][0]):
                faults.append(f"{first} overlaps {second}")
    checks.record("macros", faults, f"{len(placed)} of {len(MACROS)} found, held to the plan's places and orientations")

    faults = []
    for prefix, (box, orient) in placed.items():
        side = pin_face(box, orient)
        width = ROUTING_CHANNEL if prefix in ROUTING_FACES else CHANNEL
        channel = (box[0] - width, box[1], box[0], box[3]) if side == "west" else (box[2], box[1], box[2] + width, box[3])
        if channel[0] < die[0] - 1e-6 or channel[2] > die[2] + 1e-6:
            faults.append(f"{prefix}: pins face the die edge")
        for other, (other_box, _) in placed.items():
            if other != prefix and overlap(channel, other_box):
                faults.append(f"{prefix}: {other} lies in the {width:g} um channel before its pins")
        if prefix in ROUTING_FACES:
            for x, y, length in design["rows"]:
                if overlap(channel, (x, y, x + length, y + 0.27)):
                    faults.append(f"{prefix}: a row at {x:.2f} {y:.2f} lies in its routing channel")
                    break
    checks.record("pin channels", faults,
                  f"{CHANNEL:g} um before every pin face, {ROUTING_CHANNEL:g} um without rows between "
                  + " and ".join(ROUTING_FACES))
    return placed


def check_keepouts(checks, design, masters, placed):
    halos = [grown(box, HALO - 1e-3) for box, _ in placed.values()]
    faults = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters)
        for halo in halos:
            if overlap(box, halo):
                faults.append(f"{name} lies in a macro halo")
                break
    for x, y, length in design["rows"]:
        row = (x, y, x + length, y + 0.27)
        for halo in halos:
            if overlap(row, halo):
                faults.append(f"row at ({x:.3f}, {y:.3f}) reaches into a macro halo")
                break
    checks.record("keep-outs", faults, f"no row or cell within {HALO:g} um of a macro")

    taps = collections.defaultdict(list)
    cells = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters)
        key = round(box[1], 3)
        if "WELLTAP" in master["class"]:
            taps[key].append((box[0] + box[2]) / 2)
        else:
            cells.append((name, key, (box[0] + box[2]) / 2))
    faults, worst = [], 0.0
    for name, key, x in cells:
        reach = min((abs(x - tap) for tap in taps.get(key, [])), default=float("inf"))
        worst = max(worst, reach)
        if reach > TAP_REACH:
            faults.append(f"{name} is {reach:.1f} um from a tap in its row")
    checks.record("taps", faults, f"farthest cell {worst:.1f} um from a tap in its row (limit {TAP_REACH:g})")


def check_pins(checks, design, placed):
    x0, y0, x1, y1 = design["die"]
    strip_top = max(placed[name][0][3] for name in STRIPS if name in placed) if placed else y1
    strip_west = min(placed[name][0][0] for name in STRIPS if name in placed) if placed else x1
    faults, count = [], 0
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                if shape["layer"] not in SUPPLY_LAYERS:
                    faults.append(f"supply pin {name} on {shape['layer']}")
                continue
            count += 1
            if shape["at"] is None or shape["layer"] is None:
                faults.append(f"{name} is not placed")
                continue
            x, y = shape["at"]
            if shape["layer"] not in SIGNAL_LAYERS:
                faults.append(f"{name} on {shape['layer']}")
            edge = ("west" if abs(x - x0) < 0.5 else "east" if abs(x - x1) < 0.5 else
                    "south" if abs(y - y0) < 0.5 else "north" if abs(y - y1) < 0.5 else "inside")
            base = re.sub(r"\[\d+\]$", "", name)
            if name == "clk":
                if edge not in ("south", "west") or x - x0 > 10 or y - y0 > 10:
                    faults.append(f"clk at ({x:.2f}, {y:.2f}), not at the southwest corner")
                continue
            wanted = [side for side, patterns in SIDES.items() if any(fnmatch.fnmatch(base, pattern) for pattern in patterns)]
            if not wanted:
                faults.append(f"{name}: no side planned")
            elif edge != wanted[0]:
                faults.append(f"{name} on the {edge} edge, plan {wanted[0]}")
            elif wanted[0] == "east" and y < strip_top:
                faults.append(f"{name} at y {y:.2f}, below the top of the strips ({strip_top:.2f})")
            elif wanted[0] == "south" and x > strip_west:
                faults.append(f"{name} at x {x:.2f}, not west of the strips ({strip_west:.2f})")
    supplies = {name for name, shapes in design["pins"].items() if any(shape["use"] in ("POWER", "GROUND") for shape in shapes)}
    if not {"VDD", "VSS"} <= supplies:
        faults.append(f"supply pins: {sorted(supplies)}")
    checks.record("pins", faults, f"{count} signal pins on their edges, supplies on {'/'.join(sorted(SUPPLY_LAYERS))}")


def check_scan(checks, design, masters):
    components, nets = design["components"], design["nets"]
    port_net = {name: shapes[0]["net"] for name, shapes in design["pins"].items()}
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[inst, pin] = net

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and inst in components and direction(inst, pin) == "OUTPUT":
                return inst
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return "PIN " + pin
        return None

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source.startswith("PIN "):
                return source[4:]
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif PASS_THROUGH.match(master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def source_of(net):
        for _ in range(64):
            source = driver(net)
            if source is None or source.startswith("PIN ") or not PASS_THROUGH.match(components[source]["master"]):
                return source
            net = net_of.get((source, "A"))
        return None

    scan = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain = {name for name, component in components.items() if component["master"].startswith("DFF")}

    def reached(net, depth=0):
        """Scan inputs and scan output ports that a net reaches through buffers."""
        found = []
        for inst, pin in nets.get(net, []) if depth < 32 else []:
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(pin)
            elif inst in scan and pin == "SI":
                found.append(inst)
            elif inst in components and pin == "A" and PASS_THROUGH.match(components[inst]["master"]):
                found += reached(net_of.get((inst, "Y")), depth + 1)
        return found

    faults, found, on_chain = [], collections.Counter(), set()
    for chain in range(sum(CHAINS.values())):
        net, end, flops = port_net.get(f"scan_in[{chain}]"), None, []
        while net is not None:
            following = reached(net)
            if len(following) != 1:
                break
            if following[0].startswith("scan_out"):
                end = following[0]
                break
            flop = following[0]
            if flop in on_chain:
                faults.append(f"chain {chain} loops at {flop}")
                break
            flops.append(flop)
            on_chain.add(flop)
            net = net_of.get((flop, "QN"))
        if end != f"scan_out[{chain}]" or not flops:
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] ({len(flops)} flops traced)")
            continue
        clocks = {clock_of(flop) for flop in flops}
        if len(clocks) != 1:
            faults.append(f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
            continue
        found[clocks.pop()] += 1
        print(f"      chain {chain}: {len(flops)} flops")
    if dict(found) != CHAINS:
        faults.append(f"chains by clock {dict(found)}, plan {CHAINS}")
    if scan - on_chain:
        faults.append(f"{len(scan - on_chain)} scan flops on no chain")

    # A flop left plain must be one of a two-stage synchronizer.
    clock = {name: clock_of(name) for name in scan | plain}
    for name in plain:
        source = source_of(net_of.get((name, "D")))
        first = source is not None and (source.startswith("PIN ") or (source in clock and clock[source] != clock[name]))
        second = source in plain and clock.get(source) == clock[name]
        if not (first or second):
            faults.append(f"{name} is no scan flop and no synchronizer stage")
    checks.record("scan", faults, f"{sum(found.values())} chains ({', '.join(f'{count} on {name}' for name, count in found.items())}), "
                  f"{len(on_chain)} scan flops, {len(plain)} synchronizer flops")


def check_settings(checks, flow_dir):
    text = "\n".join(path.read_text() for path in sorted(pathlib.Path(flow_dir).glob("*.tcl")))
    faults = []
    layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text)
    if not layers:
        faults.append("no set_routing_layers -signal in the flow")
    faults += [f"signal layers {value}, plan M2-M7" for value in layers if value != "M2-M7"]
    clock_layers = re.findall(r"set_routing_layers.*-clock\s+(M\d)-(M\d)", text)
    faults += [f"clock layers {low}-{high} reach above M7" for low, high in clock_layers if int(high[1:]) > 7]
    if not re.search(r"define_pdn_grid[^\n]*-pins\s+\{M8 M9\}", text):
        faults.append("the grid's pins are not the M8 and M9 straps")
    checks.record("settings", faults, "routing layers M2 to M7, supply pins on M8 and M9")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--flow-dir", required=True)
    options = parser.parse_args()
    checks = Checks()
    try:
        masters = read_lef(options.lef_dir)
        design = read_def(options.def_file)
        missing = {component["master"] for component in design["components"].values()} - set(masters)
        if missing:
            raise Unreadable(f"no LEF for {sorted(missing)[:5]}")
        check_outline(checks, design, masters)
        placed = check_macros(checks, design, masters)
        check_keepouts(checks, design, masters, placed)
        check_pins(checks, design, placed)
        check_scan(checks, design, masters)
        check_settings(checks, options.flow_dir)
    except (OSError, Unreadable, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"ERROR  cannot check: {type(error).__name__}: {error}")
        return 2
    failed = sum(1 for _, faults, _ in checks.results if faults)
    print(f"{len(checks.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
