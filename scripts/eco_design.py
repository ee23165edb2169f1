#!/usr/bin/env python3
"""Print the design description of an ECO's copy of the sources.

The RTL and bench files of the project's description are taken from the copy, where the copy has them; every other
path (cases, specification, model, constraints) stays the project's. With --lanes, the description names a copy of
the top file whose LANES default is that count, written into the folder given by --lanes-folder; it differs from the
copy's top in that one line.
"""
import argparse
import json
import os
import re
import sys

LANES_LINE = re.compile(r"^(  parameter int LANES = )(\d+)$", re.MULTILINE)


def lane_top(source, folder, lanes):
    with open(source) as handle:
        text = handle.read()
    found = LANES_LINE.findall(text)
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} lines set the LANES default, one expected")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, os.path.basename(source))
    text = LANES_LINE.sub(lambda match: f"{match.group(1)}{lanes}", text)
    with open(target, "w") as handle:
        handle.write(text)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design description")
    parser.add_argument("copy", help="folder of the copy, from the project's root")
    parser.add_argument("--lanes", type=int, help="LANES default of the described top")
    parser.add_argument("--lanes-folder", help="folder for the top file with that default")
    args = parser.parse_args()
    if (args.lanes is None) != (args.lanes_folder is None):
        sys.exit("--lanes and --lanes-folder go together")

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"{copied} is missing from the copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if args.lanes is not None:
        top_file = [path for path in design["files"] if os.path.basename(path) == design["top"] + ".sv"]
        if len(top_file) != 1:
            sys.exit(f"no single file {design['top']}.sv in the description")
        index = design["files"].index(top_file[0])
        design["files"][index] = lane_top(top_file[0], args.lanes_folder, args.lanes)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
