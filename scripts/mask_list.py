#!/usr/bin/env python3
"""Mask list of a metal-only revision: the GDS layers whose shapes differ between two layouts of one block.

Usage: mask_list.py OLD.gds NEW.gds --top kodiak_rdoq --layer-map asap7.lyp

Both layouts must place the same cells in the same places, which is checked here; the routing of the top cell is
then compared shape by shape on each layer. Only metal and via layers (names M<n> and V<n> in the layer map) are
listed; a difference on any other layer fails.
"""
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", open(path).read()):
        layer, datatype, name, purpose = match.groups()
        names[(int(layer), int(datatype))] = (name, purpose)
    if not names:
        sys.exit(f"FAIL: no layer names in {path}")
    return names


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"FAIL: {path} has no cell {top}")
    return layout, cell


VIA_CELL = re.compile(r"(?i)^via")


def instances(layout, cell):
    """Placements of every cell but the vias, which count as routing shapes."""
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in cell.each_inst()
                  if not VIA_CELL.match(layout.cell(inst.cell_index).name))


def shapes(layout, cell):
    """The top cell's own shapes and its vias' shapes, by GDS layer and datatype, each as text."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = [str(shape) for shape in cell.shapes(index).each() if not shape.is_text()]
        if items:
            found.setdefault((info.layer, info.datatype), []).extend(items)
    for inst in cell.each_inst():
        via = layout.cell(inst.cell_index)
        if not VIA_CELL.match(via.name):
            continue
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in via.shapes(index).each():
                if not shape.is_text():
                    found.setdefault((info.layer, info.datatype), []).append(
                        str(shape.polygon.transformed(inst.trans)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    old_layout, old_cell = read(args.old, args.top)
    new_layout, new_cell = read(args.new, args.top)
    failures = []
    old_instances = instances(old_layout, old_cell)
    new_instances = instances(new_layout, new_cell)
    if old_instances != new_instances:
        failures.append(f"cell placements differ ({len(set(old_instances) ^ set(new_instances))} instances)")
    old_shapes = shapes(old_layout, old_cell)
    new_shapes = shapes(new_layout, new_cell)

    print(f"mask list: {args.new} against {args.old}, top cell {args.top}")
    print(f"cell placements: {len(new_instances)}, {'identical' if old_instances == new_instances else 'DIFFER'}")
    print(f"{'layer':<8} {'GDS':>7} {'purpose':<9} {'old shapes':>10} {'new shapes':>10} {'added':>6} {'removed':>7}")
    changed = []
    for key in sorted(set(old_shapes) | set(new_shapes)):
        old = collections.Counter(old_shapes.get(key, []))
        new = collections.Counter(new_shapes.get(key, []))
        added = sum((new - old).values())
        removed = sum((old - new).values())
        if not added and not removed:
            continue
        name, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unknown"))
        if not re.match(r"^[MV]\d+$", name):
            failures.append(f"layer {name} ({key[0]}/{key[1]} {purpose}) differs: not a metal or via layer")
        changed.append(name)
        print(f"{name:<8} {key[0]:>3}/{key[1]:<3} {purpose:<9} {len(old_shapes.get(key, [])):>10} "
              f"{len(new_shapes.get(key, [])):>10} {added:>6} {removed:>7}")
    masks = sorted(set(changed), key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0)))
    print(f"masks changed: {len(masks)} ({', '.join(masks) if masks else 'none'})")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
