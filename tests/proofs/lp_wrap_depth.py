#!/usr/bin/env python3
# ============================================================================
# lp_wrap_depth.py : memory wrappers and models cut to few words
# ============================================================================
"""Write the given wrapper and model files, joined, with fewer words.

Usage: lp_wrap_depth.py BITS TARGET SOURCE ...

Every address port (addr, raddr, waddr and their _in pins) is cut to BITS
bits, and every memory array to 2**BITS words. Nothing else changes, and a
file without an address port (the clock gate) is copied as it is. A file
with more than one array, or with an address port that does not fit its
array, stops the script.
"""

import re
import sys

ADDRESS = re.compile(r"(input\s+wire\s+)\[(\d+):0\](\s+)(r|w)?addr(_in)?\b")
ARRAY = re.compile(r"(reg\s+\[\d+:0\]\s+mem\s+)\[0:(\d+)\]")


def cut(path, text, bits):
    widths = [int(match.group(2)) + 1 for match in ADDRESS.finditer(text)]
    depths = [int(match.group(2)) + 1 for match in ARRAY.finditer(text)]
    if len(depths) > 1 or any(1 << width != depths[0] for width in widths if depths):
        sys.exit(f"lp_wrap_depth.py: address ports {widths} do not fit the arrays {depths} in {path}")

    text = ADDRESS.sub(lambda match: f"{match.group(1)}[{bits - 1}:0]{match.group(3)}"
                       f"{match.group(4) or ''}addr{match.group(5) or ''}", text)
    return ARRAY.sub(lambda match: f"{match.group(1)}[0:{(1 << bits) - 1}]", text)


def main(argv):
    if len(argv) < 4 or not argv[1].isdigit() or int(argv[1]) < 1:
        sys.exit(__doc__.strip())
    bits = int(argv[1])
    parts = []
    for path in argv[3:]:
        with open(path) as handle:
            parts.append(cut(path, handle.read(), bits))
    with open(argv[2], "w") as handle:
        handle.write("".join(parts))


if __name__ == "__main__":
    main(sys.argv)
