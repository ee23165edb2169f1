#!/usr/bin/env python3
"""Writes a copy of a GDS with planted faults, which the mask list must reject: one standard cell moved by one
placement site, and a shape on the Active layer."""

import sys

import klayout.db as db

TOP = "kodiak_rdoq"
SITE_NM = 54
ACTIVE = (11, 0)


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"break_gds: {source} has no cell {TOP}")
    moved = None
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith(("NAND2", "INV", "AND2")):
            inst.transform(db.Trans(SITE_NM, 0))
            moved = name
            break
    if moved is None:
        sys.exit(f"break_gds: no standard cell to move in {source}")
    layer = layout.layer(*ACTIVE)
    top.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
    layout.write(target)
    print(f"break_gds: {target}: one {moved} moved by {SITE_NM} nm, a box on layer {ACTIVE[0]}/{ACTIVE[1]}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
