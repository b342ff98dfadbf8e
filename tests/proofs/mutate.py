#!/usr/bin/env python3
# ============================================================================
# mutate.py : mutant copy of an RTL file
# ============================================================================
"""Write a copy of a source file with exact text substitutions.

Usage: mutate.py [--list LIST NAME] SOURCE TARGET [OLD NEW ...]

Each OLD must occur exactly once in SOURCE, or nothing is written and the
exit status is 1. With --list, the original and replacement of the mutant
NAME in a mutant list (eco/mutants.txt) are the first OLD and NEW, and the
file that the list gives for it must be SOURCE.
"""

import sys


def listed(path, name, source):
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 4 or fields[3] != name:
                continue
            if not source.endswith("/" + fields[0]):
                sys.exit(f"mutate.py: {name} in {path} mutates {fields[0]}, not {source}")
            return [fields[1], fields[2]]
    sys.exit(f"mutate.py: no mutant {name} in {path}")


def main(argv):
    pairs = []
    if len(argv) > 1 and argv[1] == "--list":
        if len(argv) < 6:
            sys.exit(__doc__.strip())
        pairs = listed(argv[2], argv[3], argv[4])
        argv = argv[:1] + argv[4:]
    if len(argv) < 3 or len(argv) % 2 != 1 or not (pairs or len(argv) > 3):
        sys.exit(__doc__.strip())
    source, target = argv[1], argv[2]
    pairs += argv[3:]
    with open(source) as handle:
        text = handle.read()

    for old, new in zip(pairs[0::2], pairs[1::2]):
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: '{old}' found {count} times in {source}, expected once")
        text = text.replace(old, new)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)
