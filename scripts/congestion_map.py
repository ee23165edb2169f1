#!/usr/bin/env python3
"""Per-layer congestion maps from a global route's guides.

A net counts once in each gcell that its guide covers on a layer. That count over the layer's tracks through the
gcell (in its preferred direction, less the reserved share of M7) gives the gcell's demand, which is drawn as a
heat map (white for none, through yellow and orange, to red at full and black above) and summed up per layer.
Guides also cover the gcells where a net only changes layer, so the figures lie a little above the router's own.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

# preferred direction and track pitch (um) of each signal layer, and the share of tracks left to signals
LAYERS = {
    "M2": ("horizontal", 0.036, 1.0),
    "M3": ("vertical", 0.036, 1.0),
    "M4": ("horizontal", 0.048, 1.0),
    "M5": ("vertical", 0.048, 1.0),
    "M6": ("horizontal", 0.064, 1.0),
    "M7": ("vertical", 0.064, 2.0 / 3.0),
}


def read_guides(path):
    nets = []
    current = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                current = []
            elif words == [")"]:
                nets.append(current)
                current = None
            elif current is not None:
                if len(words) != 5:
                    sys.exit(f"{path}: unparsed guide line {line.strip()!r}")
                current.append((*map(int, words[:4]), words[4]))
    if not nets:
        sys.exit(f"{path}: no guides")
    return nets


def read_die(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return int(units.group(1)), [int(value) for value in die.groups()]


def colour(share):
    if share <= 0:
        return (255, 255, 255)
    if share > 1.0:
        return (0, 0, 0)
    stops = [(0.0, (255, 255, 255)), (0.5, (255, 235, 120)), (0.8, (250, 140, 30)), (1.0, (200, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="guide file of the global route")
    parser.add_argument("def_file", help="DEF of the same layout, for its outline")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--png", help="picture of the layers side by side")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    args = parser.parse_args()

    dbu, (die_x1, die_y1, die_x2, die_y2) = read_die(args.def_file)
    nets = read_guides(args.guides)
    sizes = sorted({x2 - x1 for net in nets for x1, _, x2, _, _ in net})
    gcell = sizes[0]
    columns = (die_x2 - die_x1 + gcell - 1) // gcell
    rows = (die_y2 - die_y1 + gcell - 1) // gcell

    demand = {layer: defaultdict(int) for layer in args.layers}
    for net in nets:
        covered = {layer: set() for layer in args.layers}
        for x1, y1, x2, y2, layer in net:
            if layer not in covered:
                continue
            for column in range((x1 - die_x1) // gcell, (x2 - die_x1 + gcell - 1) // gcell):
                for row in range((y1 - die_y1) // gcell, (y2 - die_y1 + gcell - 1) // gcell):
                    covered[layer].add((column, row))
        for layer, cells in covered.items():
            for cell in cells:
                demand[layer][cell] += 1

    maps = []
    for layer in args.layers:
        if layer not in LAYERS:
            sys.exit(f"no track data for layer {layer}")
        _, pitch, share = LAYERS[layer]
        capacity = gcell / dbu / pitch * share
        shares = {cell: count / capacity for cell, count in demand[layer].items()}
        values = sorted(shares.values())
        total = columns * rows
        above = {limit: sum(1 for value in values if value > limit) for limit in (0.5, 0.8, 1.0)}
        mean = sum(values) / total
        top = values[int(0.99 * (len(values) - 1))] if values else 0.0
        worst = max(shares.items(), key=lambda item: item[1]) if shares else ((0, 0), 0.0)
        print(f"{layer}: {capacity:.1f} tracks a gcell of {gcell / dbu:.2f} um, mean {100 * mean:.1f}%, "
              f"99th percentile {100 * top:.0f}%, gcells above 50% {100 * above[0.5] / total:.1f}%, "
              f"above 80% {100 * above[0.8] / total:.2f}%, above 100% {100 * above[1.0] / total:.2f}%, "
              f"worst {100 * worst[1]:.0f}% at ({(die_x1 + (worst[0][0] + 0.5) * gcell) / dbu:.1f}, "
              f"{(die_y1 + (worst[0][1] + 0.5) * gcell) / dbu:.1f}) um")
        maps.append(shares)

    if args.png:
        gap = 4 * args.scale
        width = len(maps) * columns * args.scale + (len(maps) - 1) * gap
        height = rows * args.scale
        pixels = [[(128, 128, 128)] * width for _ in range(height)]
        for index, shares in enumerate(maps):
            left = index * (columns * args.scale + gap)
            for (column, row), value in shares.items():
                if not (0 <= column < columns and 0 <= row < rows):
                    continue
                pixel = colour(value)
                for dy in range(args.scale):
                    line = pixels[height - 1 - (row * args.scale + dy)]
                    for dx in range(args.scale):
                        line[left + column * args.scale + dx] = pixel
            for row in range(rows):
                for column in range(columns):
                    if (column, row) not in shares:
                        for dy in range(args.scale):
                            line = pixels[height - 1 - (row * args.scale + dy)]
                            for dx in range(args.scale):
                                line[left + column * args.scale + dx] = (255, 255, 255)
        write_png(args.png, pixels, width, height)
        print(f"wrote {args.png}: {' and '.join(args.layers)} side by side, west to east, south at the bottom")


if __name__ == "__main__":
    sys.exit(main())
