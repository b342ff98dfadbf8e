#!/usr/bin/env python3
# ============================================================================
# design_paths.py : point a copied design description at its copied files
# ============================================================================

import json
import os
import sys


def main():
    path, root = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        copy = os.path.join(root, name)
        if not os.path.isfile(copy):
            sys.exit(f"design_paths: {name} has no copy under {root}")
        return copy

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


main()
