#!/usr/bin/env python3
"""Write the design file of the patched copy, with its RTL and bench paths."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the project")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(args.copy, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} is not in the patched copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
