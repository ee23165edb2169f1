#!/usr/bin/env python3
"""Writes a copy of a placed DEF with planted floorplan faults, which the floorplan check must reject."""

import re
import sys


def main(source, target):
    with open(source) as text:
        lines = text.readlines()
    die_width = None
    pin_moved = bank_turned = cell_moved = False
    strip_x = None
    in_pins = in_blockages = False
    m7_seen = 0
    out = []
    for i, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            die_width = int(re.findall(r"\d+", line)[2])
        if line.startswith("PINS"):
            in_pins = True
        if line.startswith("END PINS"):
            in_pins = False
        if line.startswith("BLOCKAGES"):
            in_blockages = True
        if line.startswith("END BLOCKAGES"):
            in_blockages = False
        if in_pins and not pin_moved and re.match(r"\s+\+ PLACED \( \d+ \d+ \) N", line) \
                and "res_" in "".join(lines[max(0, i - 3):i]):
            y = re.findall(r"\d+", line)[1]
            line = f"        + PLACED ( {die_width - 34} {y} ) N ;\n"
            pin_moved = True
        if not bank_turned and "fakeregfile_64x64" in line and line.rstrip().endswith(" N ;"):
            line = line.replace(" N ;", " FN ;")
            bank_turned = True
        if "fakeram7_64x256" in line and strip_x is None:
            numbers = re.findall(r"\( (\d+) (\d+) \)", line)
            strip_x, strip_y = int(numbers[0][0]) - 1000, int(numbers[0][1]) + 10000
        if in_blockages and "LAYER M7" in line:
            m7_seen += 1
            if m7_seen % 3 == 0:
                continue
        out.append(line)
    # a cell into the pin-edge strip of the first level bank
    for i, line in enumerate(out):
        if not cell_moved and strip_x is not None and re.search(r"INVx\d+_ASAP7_75t_\w+ .*PLACED", line):
            out[i] = re.sub(r"PLACED \( \d+ \d+ \)", f"PLACED ( {strip_x} {strip_y} )", line)
            cell_moved = True
    if not (pin_moved and bank_turned and cell_moved and m7_seen):
        sys.exit(f"mutate_floorplan: not every fault was planted in {source}")
    with open(target, "w") as text:
        text.writelines(out)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
