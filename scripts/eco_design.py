#!/usr/bin/env python3
"""Print the design description of an ECO's copy of the sources.

The RTL and bench files of the project's description are taken from the copy, where the copy has them; every other
path (cases, specification, model, constraints) stays the project's.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design description")
    parser.add_argument("copy", help="folder of the copy, from the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"{copied} is missing from the copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
