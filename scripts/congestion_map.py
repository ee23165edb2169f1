#!/usr/bin/env python3
"""Per-layer congestion maps from a global route's guides.

A net counts once in each gcell that its guide covers on a layer. That count over the layer's tracks through the
gcell (in its preferred direction, less the reserved share of M7) gives the gcell's demand, which is drawn as a
heat map (white for none, through yellow and orange, to red at full and black above) and summed up per layer.
Each panel carries its layer's name, and a colour bar and a length bar are drawn below the panels.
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


# 5x7 glyphs, one 5-bit row each, top row first
FONT = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    ">": (0x08, 0x04, 0x02, 0x01, 0x02, 0x04, 0x08),
    " ": (0x00,) * 7,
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


def fill(pixels, left, top, width, height, pixel):
    for line in pixels[top:top + height]:
        line[left:left + width] = [pixel] * width


def text_width(text, size):
    return (6 * len(text) - 1) * size


def draw_text(pixels, text, left, top, size):
    for index, character in enumerate(text):
        for row, bits in enumerate(FONT[character]):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    fill(pixels, left + (6 * index + column) * size, top + row * size, size, size, (0, 0, 0))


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
        scale = args.scale
        size = 3 * scale
        margin = 3 * size
        border = scale
        panel_width = columns * scale
        panel_height = rows * scale
        gap = 6 * scale
        top = margin + 7 * size + 2 * size
        legend = top + panel_height + border + margin

        # legend geometry
        bar_left = margin + text_width("0%", size) // 2
        bar_width = 120 * size
        bar_height = 4 * size
        tick_length = 2 * size
        label_top = legend + bar_height + tick_length + size
        swatch_width = 6 * size
        swatch_label = bar_left + bar_width + text_width("100%", size) // 2 + 6 * size
        swatch_left = swatch_label + (text_width(">100%", size) - swatch_width) // 2
        die_width = (die_x2 - die_x1) / dbu
        microns = next((length for length in (500, 200, 100, 50, 20, 10) if 3 * length <= die_width), 5)
        length_pixels = round(microns * dbu / gcell * scale)
        length_left = swatch_label + text_width(">100%", size) + 12 * size
        length_label = f"{microns} um"

        width = max(margin + len(maps) * panel_width + (len(maps) - 1) * gap,
                    length_left + max(length_pixels, text_width(length_label, size))) + margin
        height = label_top + 7 * size + margin
        pixels = [[(255, 255, 255)] * width for _ in range(height)]

        # layer panels
        for index, shares in enumerate(maps):
            left = margin + index * (panel_width + gap)
            fill(pixels, left - border, top - border, panel_width + 2 * border, panel_height + 2 * border,
                 (128, 128, 128))
            fill(pixels, left, top, panel_width, panel_height, (255, 255, 255))
            for (column, row), value in shares.items():
                if 0 <= column < columns and 0 <= row < rows:
                    fill(pixels, left + column * scale, top + panel_height - (row + 1) * scale, scale, scale,
                         colour(value))
            draw_text(pixels, args.layers[index], left, margin, size)

        # colour bar with its ticks
        outline = max(1, size // 3)
        fill(pixels, bar_left - outline, legend - outline, bar_width + 2 * outline, bar_height + 2 * outline,
             (64, 64, 64))
        for x in range(bar_width):
            fill(pixels, bar_left + x, legend, 1, bar_height, colour(x / (bar_width - 1)))
        for percent in (0, 25, 50, 75, 100):
            x = bar_left + round(percent / 100 * (bar_width - 1))
            fill(pixels, x - outline // 2, legend + bar_height, outline, tick_length, (64, 64, 64))
            label = f"{percent}%"
            draw_text(pixels, label, x - text_width(label, size) // 2, label_top, size)

        # overflow swatch
        fill(pixels, swatch_left, legend, swatch_width, bar_height, colour(1.01))
        draw_text(pixels, ">100%", swatch_label, label_top, size)

        # length bar
        fill(pixels, length_left, legend + bar_height // 2 - outline, length_pixels, 2 * outline, (0, 0, 0))
        for x in (length_left, length_left + length_pixels - outline):
            fill(pixels, x, legend, outline, bar_height, (0, 0, 0))
        draw_text(pixels, length_label, length_left + (length_pixels - text_width(length_label, size)) // 2,
                  label_top, size)

        write_png(args.png, pixels, width, height)
        print(f"wrote {args.png}: {' and '.join(args.layers)} side by side, west to east, south at the bottom")


if __name__ == "__main__":
    sys.exit(main())
