#!/usr/bin/env python3
"""Holds the floorplan and the placed layout of kodiak_rdoq to its floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.002
STRIP_MIN_UM = 2.0
M7_SHARE = 1.0 / 3.0
M7_SHARE_TOLERANCE = 0.01
CHAINS = 16
SCAN_ENABLE_MAX_LOADS = 64

EDGES = [
    ("res_", "west"), ("lvl_", "east"), ("rec_", "east"), ("cost_", "east"),
    ("axil_", "north"), ("lite_clk", "north"), ("lite_rst_n", "north"),
    ("clk", "south"), ("rst_n", "south"), ("scan_", "south"),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5"}, "south": {"M5"}}


class Lef:
    def __init__(self):
        self.size = {}
        self.outputs = defaultdict(set)
        self.pin_x = defaultdict(list)
        self.block = set()

    def read(self, path):
        macro = pin = None
        direction = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.block.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    direction = None
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                    if direction == "OUTPUT":
                        self.outputs[macro].add(pin)
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif pin and words[0] == "RECT":
                    self.pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.tracks = defaultdict(list)
        self.blockages = []
        self.m7_vias = []
        self.die = None
        self.units = 1000.0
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
                    elif words[0] == "ROW":
                        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                    elif words[0] == "TRACKS":
                        self.tracks[(words[8], words[1])].append(
                            (float(words[2]) / self.units, int(words[4]), float(words[6]) / self.units))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                        section = words[0]
                    elif words[0] == "SPECIALNETS":
                        section = "SPECIALNETS"
                    continue
                if section == "SPECIALNETS":
                    if words[0] == "END" and words[1] == "SPECIALNETS":
                        section = None
                    via = re.search(r"\( (\d+) (\d+) \) (via6_7|via7_8)_(\d+)_(\d+)", line)
                    if via:
                        x, width = float(via.group(1)) / self.units, float(via.group(4)) / self.units
                        self.m7_vias.append((x - width / 2, x + width / 2))
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                getattr(self, "_" + section.lower())(statement)
                statement = []

    def _components(self, words):
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[i + 2]) / self.units, float(words[i + 3]) / self.units, words[i + 5])
        self.components[name] = (master, place)

    def _pins(self, words):
        name = words[1]
        layer = place = None
        for i, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[i + 1]
            if word in ("PLACED", "FIXED"):
                place = (float(words[i + 2]) / self.units, float(words[i + 3]) / self.units)
        if "SPECIAL" not in words:
            self.pins[name] = (layer, place)

    def _nets(self, words):
        name = words[1]
        members = []
        for i, word in enumerate(words):
            if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                members.append((words[i + 1], words[i + 2]))
        self.nets[name] = members

    def _blockages(self, words):
        numbers = [float(n) / self.units for n in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))]
        kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
        self.blockages.append((kind, numbers[:4]))


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = []

    def expect(self, condition, message):
        (self.passed if condition else self.failures).append(message)


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def macro_box(lef, master, place):
    width, height = lef.size[master]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def pin_side(lef, master, orient):
    """The edge of a placed macro that its signal pins face."""
    width = lef.size[master][0]
    xs = lef.pin_x[master]
    left = sum(1 for x in xs if x < width / 2) >= len(xs) / 2
    mirrored = orient in ("FN", "S")
    return "west" if left != mirrored else "east"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_floorplan(floorplan, settings, lef, check, target):
    llx, lly, urx, ury = floorplan.die
    width, height = urx - llx, ury - lly
    check.expect(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"outline {width:.2f} x {height:.2f} um is 3:2 (ratio {width / height:.4f})")

    # the core as the floorplan made it: rows are cut beside the macros, so where the bank columns run nearly the
    # core's height no row reaches its west edge
    core = [float(settings[name]) for name in ("core_llx", "core_lly", "core_urx", "core_ury")]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for master, _ in floorplan.components.values():
        if master not in lef.size:
            check.expect(False, f"master {master} is in no LEF")
            continue
        area = lef.size[master][0] * lef.size[master][1]
        if master in lef.block:
            macro_area += area
        elif not master.startswith("TAPCELL"):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.2f}% (cells {cell_area:.0f} and macros "
                 f"{macro_area:.0f} um2 over a core of {core_area:.0f} um2) is {100 * target:.3g}% +/- 1")


def check_macros(layout, lef, check):
    banks = sorted((unescape(n), m, p) for n, (m, p) in layout.components.items() if m == "fakeregfile_64x64")
    levels = sorted((unescape(n), m, p) for n, (m, p) in layout.components.items() if m == "fakeram7_64x256")
    check.expect(len(banks) == 8 and len(levels) == 2,
                 f"{len(banks)} residual banks and {len(levels)} level banks, 8 and 2 expected")
    if len(banks) != 8 or len(levels) != 2:
        return []
    columns = defaultdict(list)
    for name, master, place in banks:
        columns[round(place[0], 3)].append((name, master, place))
    xs = sorted(columns)
    check.expect(len(xs) == 2 and all(len(columns[x]) == 4 for x in xs),
                 "residual banks stand in two columns of four")
    if len(xs) == 2:
        for x, facing in zip(xs, ("east", "west")):
            for name, master, place in columns[x]:
                side = pin_side(lef, master, place[2])
                check.expect(side == facing, f"{name} ({place[2]}) faces {side}, {facing} expected")
    die = layout.die
    for (name, master, place), corner in zip(sorted(levels, key=lambda m: -m[2][1]), ("north", "south")):
        box = macro_box(lef, master, place)
        side = pin_side(lef, master, place[2])
        check.expect(side == "west", f"{name} ({place[2]}) faces {side}, west expected")
        near_east = die[2] - box[2] < 5.0
        near_edge = (die[3] - box[3] < 5.0) if corner == "north" else (box[1] - die[1] < 5.0)
        check.expect(near_east and near_edge, f"{name} stands at the {corner}-east corner")
    return banks + levels


def check_keep_outs(layout, lef, macros, check):
    strips = []
    placement = [b for kind, b in layout.blockages if kind == "PLACEMENT"]
    for name, master, place in macros:
        box = macro_box(lef, master, place)
        side = pin_side(lef, master, place[2])
        if side == "west":
            strip = [box[0] - STRIP_MIN_UM, box[1], box[0], box[3]]
        else:
            strip = [box[2], box[1], box[2] + STRIP_MIN_UM, box[3]]
        covered = any(b[0] <= strip[0] + 1e-3 and b[2] >= strip[2] - 1e-3 and b[1] <= strip[1] + 1e-3
                      and b[3] >= strip[3] - 1e-3 for b in placement)
        check.expect(covered, f"{name}: a placement blockage covers {STRIP_MIN_UM} um along its {side} pin edge")
        strips.append((name, strip))
    intruders = 0
    for cell, (master, place) in layout.components.items():
        if place is None or master in lef.block or master not in lef.size:
            continue
        width, height = lef.size[master]
        box = [place[0], place[1], place[0] + width, place[1] + height]
        for name, strip in strips:
            if overlaps(box, strip):
                intruders += 1
                if intruders <= 5:
                    check.expect(False, f"{unescape(cell)} lies in the pin-edge strip of {name}")
    check.expect(intruders == 0, f"pin-edge strips hold {intruders} cells")


def check_pins(layout, check):
    llx, lly, urx, ury = layout.die
    wrong = []
    for name, (layer, place) in layout.pins.items():
        name = unescape(name)
        edge = next((side for prefix, side in EDGES if name.startswith(prefix)), None)
        if edge is None or place is None:
            wrong.append(f"{name} has no edge")
            continue
        x, y = place
        at = {"west": abs(x - llx) < 1.0, "east": abs(x - urx) < 1.0,
              "south": abs(y - lly) < 1.0, "north": abs(y - ury) < 1.0}
        if not at[edge] or layer not in EDGE_LAYERS[edge]:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) on {layer}, {edge} expected")
    for line in wrong[:5]:
        check.expect(False, line)
    check.expect(not wrong, f"{len(layout.pins)} signal pins on their edges and layers ({len(wrong)} wrong)")


def check_m7(layout, check):
    tracks = layout.tracks.get(("M7", "X"))
    if not tracks:
        check.expect(False, "the layout has M7 tracks")
        return
    start, count, step = tracks[0]
    half_width = 0.016
    obstructions = [b for kind, b in layout.blockages if kind == "M7"]
    die = layout.die
    full = all(b[1] <= die[1] + 1e-3 and b[3] >= die[3] - 1e-3 for b in obstructions)
    check.expect(full and obstructions, f"{len(obstructions)} M7 blockages run over the whole height")
    blocked = []
    for i in range(count):
        x = start + i * step
        blocked.append(any(b[0] <= x - half_width + 1e-4 and x + half_width - 1e-4 <= b[2] for b in obstructions))
    share = sum(blocked) / count
    check.expect(abs(share - M7_SHARE) <= M7_SHARE_TOLERANCE,
                 f"{100 * share:.1f}% of the M7 tracks are reserved (a third expected)")
    clashes = sum(1 for a, b in layout.m7_vias if any(a < o[2] and o[0] < b for o in obstructions))
    check.expect(layout.m7_vias and clashes == 0,
                 f"{clashes} of {len(layout.m7_vias)} supply vias on M7 lie in the reservation")
    runs = []
    for i, value in enumerate(blocked):
        if value and (i == 0 or not blocked[i - 1]):
            runs.append(i)
    gaps = [b - a for a, b in zip(runs, runs[1:])]
    check.expect(bool(gaps) and max(gaps) - min(gaps) <= 1, f"the M7 reservation repeats every {set(gaps)} tracks")


def check_layers(setup_path, check):
    with open(setup_path) as text:
        match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", text.read())
    check.expect(bool(match) and match.groups() == ("M2", "M7"),
                 f"signal routing layers {match.groups() if match else 'not set'} are M2 to M7")


def clock_port(layout, lef, net, drivers, inputs):
    for _ in range(64):
        members = layout.nets.get(net, [])
        for inst, pin in members:
            if inst == "PIN":
                return unescape(pin)
        driver = drivers.get(net)
        if driver is None:
            return None
        master = layout.components[driver][0]
        pin = "CLK" if master.startswith("ICG") else "A"
        net = inputs.get((driver, pin))
        if net is None:
            return None
    return None


def check_scan(layout, lef, check):
    drivers = {}
    inputs = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            master = layout.components[inst][0]
            if pin in lef.outputs.get(master, ()):
                drivers[net] = inst
            else:
                inputs[(inst, pin)] = net
    flops = [name for name, (master, _) in layout.components.items() if master.startswith("SDFH")]
    plain = [name for name, (master, _) in layout.components.items() if re.match(r"(DFF|DHL|DLL)", master)]
    check.expect(not plain, f"{len(flops)} scan flip-flops and {len(plain)} without scan")
    port_net = {pin: net for net, members in layout.nets.items() for inst, pin in members if inst == "PIN"}
    seen = set()
    domains_used = defaultdict(int)
    for index in range(CHAINS):
        net = port_net.get(f"scan_out[{index}]")
        chain = []
        domains = set()
        start = None
        inverters = 0
        for _ in range(len(flops) + 100):
            ports = [pin for inst, pin in layout.nets.get(net, []) if inst == "PIN" and pin.startswith("scan_in")]
            if ports:
                start = unescape(ports[0])
                break
            driver = drivers.get(net)
            if driver is None:
                break
            master = layout.components[driver][0]
            if master.startswith("SDFH"):
                chain.append(driver)
                seen.add(driver)
                domains.add(clock_port(layout, lef, inputs.get((driver, "CLK")), drivers, inputs))
                net = inputs.get((driver, "SI"))
            elif re.match(r"(BUF|HB|INV|CKINVDC)", master):
                inverters += master.startswith(("INV", "CKINVDC"))
                net = inputs.get((driver, "A"))
            else:
                start = f"{unescape(driver)} ({master})"
                break
        check.expect(bool(chain) and start == f"scan_in[{index}]" and len(domains) == 1 and None not in domains,
                     f"chain {index}: {len(chain)} flip-flops on {sorted(map(str, domains))}, "
                     f"from {start} to scan_out[{index}], {inverters} inverters between flip-flops, "
                     f"{'inverting' if (len(chain) + inverters) % 2 else 'not inverting'}")
        for domain in domains:
            domains_used[domain] += 1
    check.expect(len(seen) == len(flops), f"the chains hold {len(seen)} of {len(flops)} scan flip-flops")
    check.expect(set(domains_used) == {"clk", "lite_clk"},
                 f"chains by clock: {dict(domains_used)}")
    loads = sum(1 for inst, pin in layout.nets.get("scan_en", []) if inst != "PIN")
    check.expect(loads <= SCAN_ENABLE_MAX_LOADS, f"scan_en drives {loads} pins (a buffer tree expected)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before the scan swap")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched layout")
    parser.add_argument("--setup", default="flow/setup.tcl", help="the flow's common settings")
    parser.add_argument("--utilization", type=float, default=0.52, help="planned starting utilization")
    parser.add_argument("--settings", help="the floorplan's settings; default floorplan_settings.tcl beside it")
    parser.add_argument("--lef", nargs="+", help="LEF files; default the kit's")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = args.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef", "fakeram7_64x256.lef")]
    lef = Lef()
    for path in files:
        lef.read(path)

    check = Checker()
    floorplan = Def(args.floorplan)
    settings_path = args.settings or os.path.join(os.path.dirname(args.floorplan), "floorplan_settings.tcl")
    settings = read_settings(settings_path)
    missing = [name for name in ("core_llx", "core_lly", "core_urx", "core_ury") if name not in settings]
    if missing:
        sys.exit(f"{settings_path}: no {', '.join(missing)}")
    check_floorplan(floorplan, settings, lef, check, args.utilization)
    layout = Def(args.placed)
    macros = check_macros(layout, lef, check)
    check_keep_outs(layout, lef, macros, check)
    check_pins(layout, check)
    check_m7(layout, check)
    check_layers(args.setup, check)
    check_scan(layout, lef, check)

    for line in check.passed:
        print(f"ok    {line}")
    for line in check.failures:
        print(f"FAIL  {line}")
    print(f"floorplan check: {len(check.passed)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
