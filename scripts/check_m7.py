#!/usr/bin/env python3
"""M7 track use of the routed kodiak_rdoq against the tracks reserved for the chip's routes.

Every M7 shape of the block (signal wires, the M7 pads of signal and supply vias, supply stripes) is laid on
the vertical M7 tracks of the routed DEF. A track is used where a shape covers its centre line. The block
may use at most two thirds of the tracks, the tracks under the M7 routing blockages must add up to a third,
and no shape of the block may reach into a blockage.
"""

import argparse
import re
import sys
from bisect import bisect_left, bisect_right

USE_LIMIT = 2.0 / 3.0
RESERVED_SHARE = 1.0 / 3.0
RESERVED_TOLERANCE = 0.01


def via_shapes_from_lef(path, layer):
    """M7 rectangles of the technology LEF's fixed vias, by via name, in um."""
    shapes = {}
    via = current_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA":
                via = words[1]
            elif via and words[0] == "LAYER":
                current_layer = words[1].rstrip(";")
            elif via and words[0] == "RECT" and current_layer == layer:
                shapes.setdefault(via, []).append(tuple(float(n) for n in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return shapes


def via_shape_from_rule(words, layer, units):
    """M7 rectangle of a DEF via generated from a via rule, in um around its origin."""
    text = " ".join(words)
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
    if not layers or layer not in layers.groups():
        return None
    cut = [float(n) for n in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
    spacing = [float(n) for n in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
    enclosure = [float(n) for n in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    rows, columns = (int(n) for n in rowcol.groups()) if rowcol else (1, 1)
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    x_enclosure, y_enclosure = enclosure[0:2] if layers.group(1) == layer else enclosure[2:4]
    half_x = width / 2 + x_enclosure
    half_y = height / 2 + y_enclosure
    return [(-half_x / units, -half_y / units, half_x / units, half_y / units)]


class Layout:
    def __init__(self, path, lef_vias, layer):
        self.layer = layer
        self.units = 1000.0
        self.die = None
        self.tracks = None
        self.blockages = []
        self.via_shapes = dict(lef_vias)
        self.spans = []          # x extents of the block's shapes on the layer, in um
        self.wire_um = 0.0
        self.signal_shapes = 0
        self.supply_shapes = 0
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                        self.die = [n / self.units for n in numbers[:4]]
                    elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == layer:
                        self.tracks = (float(words[2]) / self.units, int(words[4]), float(words[6]) / self.units)
                    elif words[0] in ("VIAS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section in ("NETS", "SPECIALNETS"):
                    self._route(words, special=section == "SPECIALNETS")
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if section == "VIAS":
                    self._via(statement)
                elif section == "BLOCKAGES":
                    self._blockage(statement)
                statement = []

    def _via(self, words):
        name = words[1]
        if "RECT" in words:
            shapes = []
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
                if match.group(1) == self.layer:
                    shapes.append(tuple(float(n) / self.units for n in match.groups()[1:]))
            if shapes:
                self.via_shapes[name] = shapes
        else:
            shapes = via_shape_from_rule(words, self.layer, self.units)
            if shapes:
                self.via_shapes[name] = shapes

    def _blockage(self, words):
        if len(words) > 2 and words[1] == "LAYER" and words[2] == self.layer:
            numbers = [float(n) / self.units for n in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))]
            self.blockages.append(numbers[:4])

    def _route(self, words, special):
        # one routing statement a line: [+ ROUTED|NEW] LAYER [WIDTH] [+ SHAPE S] ( x y ) [( x y ) ...] [VIA]
        if words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER"):
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        else:
            return
        layer = words[0]
        width = float(words[1]) / self.units if special and len(words) > 1 and words[1].isdigit() else 0.032
        points = []
        patches = []
        last = [None, None]
        tail = None
        i = 0
        while i < len(words):
            if words[i] == "RECT":
                # a patch, given around the last point
                patches.append([float(n) / self.units for n in words[i + 2:i + 6]])
                i += 7
                continue
            if words[i] == "(":
                coordinates = []
                j = i + 1
                while words[j] != ")":
                    coordinates.append(words[j])
                    j += 1
                x = last[0] if coordinates[0] == "*" else float(coordinates[0]) / self.units
                y = last[1] if coordinates[1] == "*" else float(coordinates[1]) / self.units
                last = [x, y]
                points.append((x, y))
                i = j + 1
                continue
            if points:
                tail = words[i]
            i += 1
        if not points:
            return
        if layer == self.layer:
            for patch in patches:
                self.spans.append((points[-1][0] + patch[0], points[-1][0] + patch[2]))
                self._count(special)
        if layer == self.layer and len(points) > 1 and not patches:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                self.spans.append((min(x1, x2) - half, max(x1, x2) + half))
                self.wire_um += abs(x2 - x1) + abs(y2 - y1)
                self._count(special)
        if tail and tail in self.via_shapes:
            x, y = points[-1]
            for shape in self.via_shapes[tail]:
                self.spans.append((x + shape[0], x + shape[2]))
                self._count(special)

    def _count(self, special):
        if special:
            self.supply_shapes += 1
        else:
            self.signal_shapes += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    failures = []
    passes = []

    def expect(condition, message):
        (passes if condition else failures).append(message)

    try:
        layout = Layout(args.def_file, via_shapes_from_lef(args.tech_lef, args.layer), args.layer)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL {args.def_file}: {error}")
        print("M7 check: could not read the layout")
        return 1

    if layout.tracks is None or layout.die is None:
        print(f"FAIL {args.def_file} has no die or no vertical {args.layer} tracks")
        print("M7 check: could not read the layout")
        return 1

    start, count, step = layout.tracks
    centres = [start + i * step for i in range(count)]
    half_width = 0.016

    # tracks covered by block shapes
    used = [False] * count
    for low, high in layout.spans:
        first = bisect_left(centres, low - 1e-6)
        last = bisect_right(centres, high + 1e-6)
        for i in range(first, last):
            used[i] = True

    # tracks under blockages that run over the whole height
    full_height = [b for b in layout.blockages
                   if b[1] <= layout.die[1] + 1e-3 and b[3] >= layout.die[3] - 1e-3]
    reserved = [any(b[0] <= x - half_width + 1e-4 and x + half_width - 1e-4 <= b[2] for b in full_height)
                for x in centres]

    clashes = [(low, high) for low, high in layout.spans
               if any(low < b[2] - 1e-6 and b[0] + 1e-6 < high for b in layout.blockages)]

    used_share = sum(used) / count
    reserved_share = sum(reserved) / count
    print(f"{args.layer}: {count} tracks, {sum(used)} used by the block ({100 * used_share:.1f}%), "
          f"{sum(reserved)} reserved ({100 * reserved_share:.1f}%)")
    print(f"{args.layer}: {layout.wire_um:.0f} um of signal wire, {layout.signal_shapes} signal shapes, "
          f"{layout.supply_shapes} supply shapes")

    expect(layout.spans != [] or layout.wire_um == 0.0, "the block's shapes were read")
    expect(used_share <= USE_LIMIT,
           f"the block uses {100 * used_share:.1f}% of the {args.layer} tracks (at most {100 * USE_LIMIT:.1f}%)")
    expect(abs(reserved_share - RESERVED_SHARE) <= RESERVED_TOLERANCE,
           f"{100 * reserved_share:.1f}% of the {args.layer} tracks lie under whole-height blockages "
           f"(a third expected)")
    expect(not clashes, f"{len(clashes)} block shapes reach into the reserved tracks"
           + (f", the first at x {clashes[0][0]:.3f} to {clashes[0][1]:.3f} um" if clashes else ""))
    expect(not any(u and r for u, r in zip(used, reserved)),
           f"{sum(1 for u, r in zip(used, reserved) if u and r)} reserved tracks carry block metal")

    for message in passes:
        print(f"pass {message}")
    for message in failures:
        print(f"FAIL {message}")
    print(f"M7 check: {len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
