#!/usr/bin/env python3
"""Writes a copy of a DEF with planted spare-cell faults, which the spare-cell check must reject: one spare gate's
input taken off its tie net (an untied input), and one whole cluster removed (a missing cluster)."""

import re
import sys

UNTIED = ("spare_r3c4_nand2x1_0", "A")
REMOVED = "spare_r2c4_"


def main(source, target):
    with open(source) as text:
        lines = text.readlines()
    section = None
    untied = removed_cells = 0
    out = []
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None
        if section == "COMPONENTS" and len(words) > 1 and words[0] == "-" and words[1].startswith(REMOVED):
            removed_cells += 1
            continue
        if section == "NETS":
            if len(words) > 1 and words[0] == "-" and words[1].startswith(REMOVED):
                # the cluster's own nets go with it; a net statement ends at its ';'
                section = "SKIP"
                if line.rstrip().endswith(";"):
                    section = "NETS"
                continue
            member = re.escape(f"( {UNTIED[0]} {UNTIED[1]} )")
            if re.search(member, line):
                line = re.sub(member + " ?", "", line)
                untied += 1
            line = re.sub(r"\( " + re.escape(REMOVED) + r"\S+ \S+ \) ?", "", line)
        elif section == "SKIP":
            if line.rstrip().endswith(";"):
                section = "NETS"
            continue
        out.append(line)
    if not untied or not removed_cells:
        sys.exit(f"break_spares: found no {UNTIED[0]}/{UNTIED[1]} or no cell of {REMOVED}* in {source}")
    with open(target, "w") as text:
        text.writelines(out)
    print(f"break_spares: {target}: {UNTIED[0]}/{UNTIED[1]} untied, {removed_cells} cells of {REMOVED}* removed")


if __name__ == "__main__":
    main(*sys.argv[1:])
