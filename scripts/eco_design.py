#!/usr/bin/env python3
"""Design file of an ECO: the base's, with the RTL and bench of the patched copy."""

import json
import os
import sys


def main():
    base, folder, out = sys.argv[1:4]
    design = json.load(open(base))
    copy = os.path.relpath(os.path.abspath(folder), os.getcwd())

    def moved(path):
        patched = os.path.join(copy, path)
        if not os.path.exists(patched):
            sys.exit(f"eco_design: {patched} is missing")
        return patched

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
