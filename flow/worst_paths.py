#!/usr/bin/env python3
"""Summarizes the worst setup paths of each reported stage, for the RTL's owners."""

import glob
import os
import re
import sys


def paths(report):
    path = None
    with open(report) as text:
        for line in text:
            if line.startswith("Startpoint:"):
                path = {"start": line.split()[1], "cells": 0, "through": []}
            elif path is None:
                continue
            elif line.startswith("Endpoint:"):
                path["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                path["group"] = line.split()[2]
            elif re.search(r"\)\s*$", line) and re.search(r"/(Y|QN|CON|SN|Q|GCLK|rdata_out\[\d+\]|rd_out\[\d+\])\s", line):
                path["cells"] += 1
                cell = re.search(r"\((\w+)\)\s*$", line).group(1)
                path["through"].append(cell)
            elif "slack" in line:
                path["slack"] = float(line.split()[0])
                yield path
                path = None


def register(name):
    """A register's name without bit, lane and cell tags, so that its bits and lanes fall together."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def main(folder):
    for report in sorted(glob.glob(os.path.join(folder, "*_setup.rpt"))):
        stage = os.path.basename(report)[:-len("_setup.rpt")]
        found = list(paths(report))
        groups = {}
        for path in found:
            key = (register(path["start"]), register(path["end"]))
            groups.setdefault(key, []).append(path)
        print(f"{stage}: the {len(found)} worst setup endpoints by register pair (ps)")
        print(f"{'worst':>8}  {'ends':>4}  {'cells':>5}  startpoint -> endpoint")
        for (start, end), members in sorted(groups.items(), key=lambda item: item[1][0]["slack"]):
            worst = members[0]
            print(f"{worst['slack']:8.1f}  {len(members):4d}  {worst['cells']:5d}  {start} -> {end}")
        print()


if __name__ == "__main__":
    main(sys.argv[1])
