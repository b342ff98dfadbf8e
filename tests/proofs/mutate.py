#!/usr/bin/env python3
# ============================================================================
# mutate.py : mutant copy of an RTL file
# ============================================================================
"""Write a copy of a source file with exact text substitutions.

Usage: mutate.py SOURCE TARGET OLD NEW [OLD NEW ...]

Each OLD must occur exactly once in SOURCE, or nothing is written and the
exit status is 1.
"""

import sys


def main(argv):
    if len(argv) < 5 or len(argv) % 2 != 1:
        sys.exit(__doc__.strip())
    source, target = argv[1], argv[2]
    with open(source) as handle:
        text = handle.read()

    for old, new in zip(argv[3::2], argv[4::2]):
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: '{old}' found {count} times in {source}, expected once")
        text = text.replace(old, new)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)
