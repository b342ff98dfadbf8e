#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py : outline and pins of two LEF abstracts
# ============================================================================
"""Compare the outline and the pins of a block's abstract with another's.

Each pin's direction, use and port shapes (layer and rectangle) must be the
same in both, and so must the macro's class, origin (FOREIGN) and size. Obstructions
are not compared, since a new layout routes anew. Exits 1 on a difference.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"compare_abstracts: {message}")


def read_abstract(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {macro}")
    body = match.group(1)
    outline = {}
    for key in ("CLASS", "FOREIGN", "SIZE"):
        found = re.search(rf"^  {key} (.*?) ;", body, re.M)
        if not found:
            fail(f"{path}: {macro} has no {key}")
        outline[key] = " ".join(found.group(1).split())
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"{path}: pin {name} has a shape before its layer")
                shapes.append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{path}: pin {name} has a {words[0]}, which this comparison does not read")
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
    if not pins:
        fail(f"{path}: {macro} has no pin")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--macro", default="emt_solver")
    options = parser.parse_args()

    outline_a, pins_a = read_abstract(options.reference, options.macro)
    outline_b, pins_b = read_abstract(options.new, options.macro)
    faults = []
    for key in outline_a:
        if outline_a[key] != outline_b[key]:
            faults.append(f"{key} {outline_a[key]} against {outline_b[key]}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append(f"pin {name} is missing")
        elif name not in pins_a:
            faults.append(f"pin {name} is new")
        elif pins_a[name] != pins_b[name]:
            faults.append(f"pin {name} differs: {pins_a[name]} against {pins_b[name]}")

    shapes = sum(len(pin[2]) for pin in pins_a.values())
    print(f"Abstract {options.new} against {options.reference}")
    print(f"outline: class {outline_a['CLASS']}, origin {outline_a['FOREIGN']}, size {outline_a['SIZE']}")
    print(f"pins compared: {len(pins_a)}, with {shapes} port shapes")
    for fault in faults:
        print(f"DIFFERS {fault}")
    if faults:
        print(f"compare_abstracts: {len(faults)} differences")
        sys.exit(1)
    print("compare_abstracts: outline and pins are the same")


if __name__ == "__main__":
    main()
