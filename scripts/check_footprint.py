#!/usr/bin/env python3
"""Compares the footprint of two speed grades: the abstract views' outline, pins and obstructions, and, given the
layouts, their die, macro places and pin shapes. Either grade must drop into the same place of the parent floorplan,
so every item must be equal."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    view = {"macro": name, "pins": {}, "order": [], "obstructions": []}
    for key in ("CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        view[key.lower()] = " ".join(found.group(1).split()) if found else None
    if view["size"] is None:
        raise CheckError(f"{path}: no SIZE")
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        view["order"].append(pin)
        view["pins"][pin] = {"direction": direction.group(1) if direction else None,
                             "use": use.group(1) if use else None, "shapes": shapes(pin_body, path, pin)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction is None:
        raise CheckError(f"{path}: no obstructions")
    view["obstructions"] = shapes(obstruction.group(1), path, "OBS")
    if not view["pins"]:
        raise CheckError(f"{path}: no pins")
    return view


def shapes(body, path, owner):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                raise CheckError(f"{path}: {owner}: unreadable line '{line.strip()}'")
            try:
                found.append((layer, tuple(round(float(value), 4) for value in words[-4:])))
            except ValueError:
                raise CheckError(f"{path}: {owner}: unreadable line '{line.strip()}'")
        elif words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            continue
        else:
            raise CheckError(f"{path}: {owner}: unparsed line '{line.strip()}'")
    return sorted(found)


def compare_lef(first, second, failures):
    for key in ("macro", "class", "size", "foreign", "origin", "symmetry"):
        if first[key] != second[key]:
            failures.append(f"LEF {key}: {first[key]} against {second[key]}")
    if first["order"] != second["order"]:
        failures.append("LEF pin order differs")
    for pin in sorted(set(first["pins"]) | set(second["pins"])):
        if pin not in second["pins"] or pin not in first["pins"]:
            failures.append(f"LEF pin {pin} is in one view only")
            continue
        a, b = first["pins"][pin], second["pins"][pin]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                failures.append(f"LEF pin {pin} {key}: {a[key]} against {b[key]}")
        if a["shapes"] != b["shapes"]:
            failures.append(f"LEF pin {pin} moved: {a['shapes']} against {b['shapes']}")
    if first["obstructions"] != second["obstructions"]:
        only = set(first["obstructions"]) ^ set(second["obstructions"])
        failures.append(f"LEF obstructions differ in {len(only)} shapes, first {sorted(only)[:2]}")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    layout = {}
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if die is None:
        raise CheckError(f"{path}: no DIEAREA")
    layout["die"] = " ".join(die.group(1).split())
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if components is None or pins is None:
        raise CheckError(f"{path}: no COMPONENTS or PINS section")
    layout["macros"] = {}
    for name, master, place in re.findall(r"^\s*- (\S+) (fake\S+)(.*?);", components.group(1), re.M | re.S):
        layout["macros"][name] = (master, " ".join(place.split()))
    if not layout["macros"]:
        raise CheckError(f"{path}: no SRAM macros")
    layout["pins"] = {}
    for entry in pins.group(1).split(";\n"):
        words = " ".join(entry.split())
        if not words.startswith("- "):
            continue
        name = words.split()[1]
        kept = re.findall(r"\+ (?:LAYER|PLACED|FIXED|DIRECTION|USE) [^+]*", words)
        layout["pins"][name] = " ".join(part.strip() for part in kept)
    if not layout["pins"]:
        raise CheckError(f"{path}: no pins")
    return layout


def compare_def(first, second, failures):
    if first["die"] != second["die"]:
        failures.append(f"DEF die: {first['die']} against {second['die']}")
    for name in sorted(set(first["macros"]) | set(second["macros"])):
        if first["macros"].get(name) != second["macros"].get(name):
            failures.append(f"DEF macro {name}: {first['macros'].get(name)} against {second['macros'].get(name)}")
    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if first["pins"].get(name) != second["pins"].get(name):
            failures.append(f"DEF pin {name} moved: {first['pins'].get(name)} against {second['pins'].get(name)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs=2, help="the two grades' abstract views")
    parser.add_argument("--def", dest="layouts", nargs=2, help="the two grades' final layouts")
    args = parser.parse_args()
    failures = []
    items = 0
    try:
        first, second = (read_lef(path) for path in args.lef)
        compare_lef(first, second, failures)
        items += len(first["pins"]) + 1
        if args.layouts:
            first, second = (read_def(path) for path in args.layouts)
            compare_def(first, second, failures)
            items += len(first["macros"]) + len(first["pins"]) + 1
    except CheckError as error:
        print(f"FAIL {error}")
        print("footprint check: FAIL, could not compare")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"footprint check: {'FAIL' if failures else 'PASS'}, {len(failures)} differences in {items} items "
          f"of {' and '.join(args.lef)}" + (f" and {' and '.join(args.layouts)}" if args.layouts else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
