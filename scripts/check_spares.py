#!/usr/bin/env python3
"""Spare-cell check: reads a layout (DEF) and its netlist (Verilog) against the spare-cell plan.

Every cluster of the plan's grid is present with its mix and in its place, every spare input is tied to its
cluster's tie cells, no spare output is loaded (a flip-flop's output may feed the next scan input only), every
spare flip-flop is clocked from its clock's tree without a clock gate, has its scan enable from scan_en and is on a
chain, and no spare lies in a placement blockage or a macro. The netlist must hold the same spare cells with the
same connections as the layout. It reports count and area by kind and by region, and how far each unit's
registers lie from the nearest cluster.

With --patch, the spares that a functional ECO's patch (scripts/eco_patch.py) uses must be connected exactly as
the patch says, and so must the pins it cuts; every other spare is held to the rules above. The patches of ECOs
that follow one another are given in order, each with its own --patch.
"""
import argparse
import glob
import math
import os
import re
import sys

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# kinds for the report, by the cell's base name
KINDS = [
    ("inverter", r"^INV"), ("NAND2/NOR2", r"^(NAND2|NOR2)"), ("AOI/OAI", r"^(AOI|OAI)"), ("AND/OR", r"^(AND|OR)2"),
    ("XOR/XNOR", r"^X(N)?OR"), ("multiplexing", r"^AO22"), ("buffer", r"^BUF"), ("tie", r"^TIE"),
    ("flip-flop", r"^SDF"),
]
# the plan's units, by the first part of a register's name
UNITS = [
    ("lane", r"^g_lane\[(\d+)\]$"), ("register slave and tables", r"^(u_axil|u_tables)$"),
    ("writer and feed", r"^(u_writer|u_feed|u_feed_gate|g_bank\[\d+\]|u_engine|u_history)$"),
    ("level collector", r"^u_level$"), ("outputs", r"^(u_rec_out|u_cost)$"),
]
# how far (um, in x plus y) a unit's register may lie from the nearest cluster
UNIT_REACH_UM = 30.0
# a cluster's region is the unit with the most registers within this distance (um) of its centre
REGION_RADIUS_UM = 12.0


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_plan(path):
    """The plan's 'set NAME VALUE' and 'set NAME {LIST}' lines."""
    if not os.path.isfile(path):
        raise InputError(f"missing plan {path}")
    text = open(path).read()
    plan = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            plan[name] = value[1:-1].split()
        else:
            plan[name] = value
    needed = ["spare_prefix", "spare_first_x", "spare_pitch_x", "spare_columns", "spare_first_y", "spare_pitch_y",
              "spare_rows", "spare_radius", "spare_vt", "spare_gates", "spare_flop", "spare_flops_per_cluster",
              "spare_lite_clusters", "spare_lite_flops_per_cluster", "spare_tie_high", "spare_tie_low"]
    missing = [name for name in needed if name not in plan]
    if missing:
        raise InputError(f"plan {path} lacks {', '.join(missing)}")
    gates = plan["spare_gates"]
    if len(gates) % 3:
        raise InputError("plan: spare_gates is not a list of cell, count and level")
    plan["gates"] = [(gates[i], int(gates[i + 1]), gates[i + 2]) for i in range(0, len(gates), 3)]
    for cell, _, level in plan["gates"]:
        if level not in ("low", "high"):
            raise InputError(f"plan: tie level of {cell} is {level}")
    return plan


def read_lefs(paths):
    """Size (um) and pin directions of every macro in the LEF files."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": {}}
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


def statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            current.extend(words)
            if current and current[-1] == ";":
                yield current
                current = []
    if not inside:
        raise InputError(f"{path} has no {section} section")
    raise InputError(f"{path}: section {section} does not end")


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing layout {path}")
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if not units:
        raise InputError(f"{path} has no UNITS line")
    components = {}
    for words in statements(path, "COMPONENTS"):
        if words[0] != "-":
            raise InputError(f"unparsed component {' '.join(words[:6])}")
        name, master = unescape(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (status, int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
        components[name] = {"master": master, "place": place}
    nets = {}
    pins_of = {}
    for words in statements(path, "NETS"):
        if words[0] != "-":
            raise InputError(f"unparsed net {' '.join(words[:6])}")
        name = unescape(words[1])
        members = []
        index = 2
        while index < len(words) and words[index] != ";" and words[index] != "+":
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                members.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            else:
                index += 1
        nets[name] = members
        for instance, pin in members:
            pins_of[(instance, pin)] = name
    blockages = []
    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            box = [int(words[at + i]) / units for i in (2, 3, 6, 7)]
            blockages.append(box)
    ports = {}
    for words in statements(path, "PINS"):
        if words[0] == "-" and "NET" in words:
            ports[unescape(words[1])] = unescape(words[words.index("NET") + 1])
    return {"units": units, "components": components, "nets": nets, "pins_of": pins_of,
            "blockages": blockages, "ports": ports}


def read_netlist(path, prefix):
    """The spare instances of a flat Verilog netlist: name -> (cell, {pin: net})."""
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    text = open(path).read()
    spares = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        if not name.startswith(prefix):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body):
            net = net[1:] if net.startswith("\\") else net
            pins[pin] = net
        spares[name] = (cell, pins)
    return spares


def read_patch(path):
    """The spares a patch uses, and the net that each pin it names must be on."""
    if not os.path.isfile(path):
        raise InputError(f"missing patch {path}")
    used = {}
    pins = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "use" and len(fields) >= 5:
            used[fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] in ("connect", "cut") and len(fields) >= 4:
            pins[(fields[1], fields[2])] = (fields[0], fields[3])
        else:
            raise InputError(f"{path}:{number}: unparsed patch line")
    if not used:
        raise InputError(f"{path} uses no spare")
    return used, pins


def read_patches(paths):
    """The spares that a series of patches use, and the net that each pin must be on after the last of them."""
    used = {}
    pins = {}
    for path in paths:
        patch_used, patch_pins = read_patch(path)
        for name in patch_used:
            if name in used:
                raise InputError(f"{path} uses {name}, which an earlier patch uses")
        used.update(patch_used)
        pins.update(patch_pins)
    return used, pins


def cell_area(cells, master):
    width, height = cells[master]["size"]
    return width * height


def kind_of(master):
    base = master.split("_ASAP7")[0]
    for kind, pattern in KINDS:
        if re.match(pattern, base):
            return kind
    return "other"


def run(options):
    plan = read_plan(options.plan)
    prefix = plan["spare_prefix"]
    lefs = sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(options.lef_dir, "fake*.lef")))
    if not lefs:
        raise InputError(f"no kit LEF files in {options.lef_dir}")
    cells = read_lefs(lefs)
    layout = read_def(options.layout)
    netlist = read_netlist(options.netlist, prefix)
    patch_used, patch_pins = read_patches(options.patch)
    components = layout["components"]
    nets = layout["nets"]
    pins_of = layout["pins_of"]
    failures = []

    def fail(text):
        failures.append(text)

    for name, component in components.items():
        if component["master"] not in cells:
            raise InputError(f"cell {component['master']} of {name} is in no LEF")

    def box_of(name):
        component = components[name]
        status, x, y, orient = component["place"]
        width, height = cells[component["master"]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    macros = {name: box_of(name) for name, component in components.items()
              if component["place"] and re.match(r"^fake", component["master"])}
    if not macros:
        raise InputError("the layout has no SRAM macro")

    def inside(x, y, box):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    # the expected clusters
    vt = plan["spare_vt"]
    suffix = f"_ASAP7_75t_{vt}"
    expected = {}
    for r in range(int(plan["spare_rows"])):
        for c in range(int(plan["spare_columns"])):
            x = float(plan["spare_first_x"]) + c * float(plan["spare_pitch_x"])
            y = float(plan["spare_first_y"]) + r * float(plan["spare_pitch_y"])
            if any(inside(x, y, box) for box in macros.values()):
                continue
            expected[f"{prefix}r{r}c{c}"] = (r, c, x, y)
    if not expected:
        raise InputError("the plan's grid has no point outside the macros")
    top_row = max(point[0] for point in expected.values())
    lite_port = "lite_clk"
    if lite_port not in layout["ports"]:
        raise InputError("the layout has no lite_clk pin")

    # spare cells by cluster
    spares = {name: component for name, component in components.items() if name.startswith(prefix)}
    clusters = {}
    for name in spares:
        match = re.match(rf"^({re.escape(prefix)}r\d+c\d+)_", name)
        if not match:
            fail(f"spare cell {name} belongs to no cluster of the plan")
            continue
        clusters.setdefault(match.group(1), []).append(name)
    for cluster in sorted(set(clusters) - set(expected)):
        fail(f"cluster {cluster} is not on the plan's grid")
    for cluster in sorted(set(expected) - set(clusters)):
        r, c, x, y = expected[cluster]
        fail(f"cluster {cluster} missing (grid point {x:.2f}, {y:.2f} um)")

    # lite_clk clusters: the top row's nearest the lite_clk pin, by the grid as the plan gives it
    lite_x = None
    for words in statements(options.layout, "PINS"):
        if words[0] == "-" and unescape(words[1]) == lite_port:
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                lite_x = int(words[at + 2]) / layout["units"]
    if lite_x is None:
        raise InputError("the lite_clk pin has no place")
    top_points = sorted((abs(point[2] - lite_x), name) for name, point in expected.items() if point[0] == top_row)
    lite_clusters = {name for _, name in top_points[:int(plan["spare_lite_clusters"])]}

    flop_master = plan["spare_flop"] + suffix
    tie_masters = {"high": plan["spare_tie_high"] + suffix, "low": plan["spare_tie_low"] + suffix}

    def driver_of(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pin in layout["ports"] and layout["ports"][pin] == net:
                    return ("PIN", pin)
                continue
            master = components[instance]["master"]
            if cells[master]["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def loads_of(net, but):
        result = []
        for instance, pin in nets.get(net, []):
            if (instance, pin) == but:
                continue
            if instance == "PIN":
                result.append(("PIN", pin))
            elif cells[components[instance]["master"]]["pins"].get(pin) != "OUTPUT":
                result.append((instance, pin))
        return result

    relay = re.compile(r"^(BUF|INV|CKINVDC|HB)")

    def trace_back(net, limit=40):
        """The port behind a net through buffers and inverters, with the cells passed."""
        passed = []
        for _ in range(limit):
            driver = driver_of(net)
            if driver is None:
                return None, passed
            if driver[0] == "PIN":
                return driver[1], passed
            master = components[driver[0]]["master"]
            if not relay.match(master):
                return f"cell {driver[0]} ({master.split('_ASAP7')[0]})", passed
            passed.append(driver[0])
            net = pins_of.get((driver[0], "A"))
            if net is None:
                return None, passed
        return None, passed

    def reaches_scan_input(net, limit=40):
        """Whether a net reaches a scan input or a scan_out port through buffers and inverters."""
        frontier = [net]
        for _ in range(limit):
            following = []
            for current in frontier:
                for instance, pin in loads_of(current, None):
                    if instance == "PIN":
                        if re.match(r"^scan_out\[\d+\]$", pin):
                            return True
                        continue
                    master = components[instance]["master"]
                    if pin == "SI" and master.startswith("SDF"):
                        return True
                    if relay.match(master):
                        out = [p for p, d in cells[master]["pins"].items() if d == "OUTPUT"]
                        if out and (instance, out[0]) in pins_of:
                            following.append(pins_of[(instance, out[0])])
            if not following:
                return False
            frontier = following
        return False

    kinds = {}
    regions = {}
    cluster_centres = {}
    for cluster in sorted(set(clusters) & set(expected)):
        r, c, gx, gy = expected[cluster]
        members = clusters[cluster]
        # mix
        wanted = {}
        for base, count, level in plan["gates"]:
            for i in range(count):
                wanted[f"{cluster}_{base.lower()}_{i}"] = (base + suffix, "gate", level)
        for i in range(int(plan["spare_flops_per_cluster"])):
            wanted[f"{cluster}_{plan['spare_flop'].lower()}_clk_{i}"] = (flop_master, "flop", "clk")
        if cluster in lite_clusters:
            for i in range(int(plan["spare_lite_flops_per_cluster"])):
                wanted[f"{cluster}_{plan['spare_flop'].lower()}_lite_clk_{i}"] = (flop_master, "flop", "lite_clk")
        wanted[f"{cluster}_tiehi"] = (tie_masters["high"], "tie", "high")
        wanted[f"{cluster}_tielo"] = (tie_masters["low"], "tie", "low")
        for name in sorted(set(wanted) - set(members)):
            fail(f"{cluster}: {name} ({wanted[name][0].split('_ASAP7')[0]}) missing")
        for name in sorted(set(members) - set(wanted)):
            fail(f"{cluster}: {name} is not in the plan's mix")
        present = sorted(set(wanted) & set(members))
        # masters and places
        boxes = []
        for name in present:
            component = components[name]
            master = component["master"]
            if master != wanted[name][0]:
                fail(f"{cluster}: {name} is {master}, the plan has {wanted[name][0]}")
            if component["place"] is None:
                fail(f"{cluster}: {name} is not placed")
                continue
            if component["place"][0] != "FIXED":
                fail(f"{cluster}: {name} is {component['place'][0]}, not FIXED")
            box = box_of(name)
            boxes.append(box)
            for blockage in layout["blockages"]:
                if box[0] < blockage[2] and box[2] > blockage[0] and box[1] < blockage[3] and box[3] > blockage[1]:
                    fail(f"{cluster}: {name} lies in the placement blockage "
                         f"({blockage[0]:.2f}, {blockage[1]:.2f}) to ({blockage[2]:.2f}, {blockage[3]:.2f})")
            for macro, mbox in macros.items():
                if box[0] < mbox[2] and box[2] > mbox[0] and box[1] < mbox[3] and box[3] > mbox[1]:
                    fail(f"{cluster}: {name} overlaps the macro {macro}")
            kind = kind_of(master)
            if kind == "flip-flop":
                kind = f"flip-flop {wanted[name][2]}"
            entry = kinds.setdefault(kind, [0, 0.0])
            entry[0] += 1
            entry[1] += cell_area(cells, master)
        if boxes:
            cx = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
            cy = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
            cluster_centres[cluster] = (cx, cy)
            distance = abs(cx - gx) + abs(cy - gy)
            if distance > float(plan["spare_radius"]) + 0.5:
                fail(f"{cluster}: centre ({cx:.2f}, {cy:.2f}) lies {distance:.2f} um from its grid point "
                     f"({gx:.2f}, {gy:.2f}), over the plan's {plan['spare_radius']} um")
        # tie cells and their nets
        tie_nets = {}
        for level in ("high", "low"):
            tie = f"{cluster}_tie{'hi' if level == 'high' else 'lo'}"
            if tie not in present:
                continue
            out = [p for p, d in cells[components[tie]["master"]]["pins"].items() if d == "OUTPUT"]
            net = pins_of.get((tie, out[0])) if out else None
            if net is None:
                fail(f"{cluster}: tie cell {tie} drives no net")
                continue
            tie_nets[level] = net
            for instance, pin in loads_of(net, (tie, out[0])):
                if not instance.startswith(cluster + "_"):
                    fail(f"{cluster}: tie net {net} also drives {instance}/{pin} outside the cluster")
        # inputs and outputs
        for name in present:
            master, role, level = wanted[name]
            master = components[name]["master"]
            if role == "tie":
                continue
            if name in patch_used:
                for pin, direction in cells[master]["pins"].items():
                    if pin in ("VDD", "VSS") or (role == "flop" and pin != "D" and direction == "INPUT"):
                        continue
                    net = pins_of.get((name, pin))
                    if (name, pin) in patch_pins:
                        if net != patch_pins[(name, pin)][1]:
                            fail(f"{cluster}: {name}/{pin} is on {net}, the patch joins it to "
                                 f"{patch_pins[(name, pin)][1]}")
                    elif direction == "INPUT" or role == "gate":
                        fail(f"{cluster}: the patch uses {name} but says nothing of its pin {pin}")
                    if direction == "OUTPUT" and (net is None or not loads_of(net, (name, pin))):
                        fail(f"{cluster}: {name}/{pin} is used by the patch but drives nothing")
            for pin, direction in cells[master]["pins"].items():
                if name in patch_used:
                    break
                if pin in ("VDD", "VSS"):
                    continue
                net = pins_of.get((name, pin))
                if direction == "INPUT":
                    if role == "flop" and pin != "D":
                        continue
                    tie_level = "low" if role == "flop" else level
                    if net is None:
                        fail(f"{cluster}: input {name}/{pin} floats (no net)")
                    elif net != tie_nets.get(tie_level):
                        if net in tie_nets.values() or not options.patch:
                            fail(f"{cluster}: input {name}/{pin} is on {net}, not on the cluster's tie-{tie_level} "
                                 f"net")
                        else:
                            fail(f"{cluster}: input {name}/{pin} is on {net}: the spare is in use but not in the "
                                 f"patch")
                elif direction == "OUTPUT":
                    if net is None:
                        continue
                    loads = loads_of(net, (name, pin))
                    if role == "gate" and loads and options.patch:
                        fail(f"{cluster}: output {name}/{pin} is loaded by "
                             f"{', '.join(f'{i}/{p}' for i, p in loads[:3])}: the spare is in use but not in the "
                             f"patch")
                    elif role == "gate" and loads:
                        fail(f"{cluster}: output {name}/{pin} is loaded by "
                             f"{', '.join(f'{i}/{p}' for i, p in loads[:3])}")
                    if role == "flop":
                        bad = [(i, p) for i, p in loads
                               if not (i == "PIN" or p == "SI" or relay.match(components[i]["master"]))]
                        if bad:
                            fail(f"{cluster}: output {name}/{pin} is loaded by "
                                 f"{', '.join(f'{i}/{p}' for i, p in bad[:3])}, not only by a scan input")
            if role == "flop":
                clock_net = pins_of.get((name, "CLK"))
                port, passed = trace_back(clock_net) if clock_net else (None, [])
                if port != level:
                    fail(f"{cluster}: {name}/CLK is clocked from {port or 'nothing'}, not from the {level} tree")
                elif options.tree and not passed:
                    fail(f"{cluster}: {name}/CLK hangs on the {level} port without a tree buffer")
                enable_net = pins_of.get((name, "SE"))
                port, _ = trace_back(enable_net) if enable_net else (None, [])
                if port != "scan_en":
                    fail(f"{cluster}: {name}/SE comes from {port or 'nothing'}, not from scan_en")
                if pins_of.get((name, "SI")) is None:
                    fail(f"{cluster}: {name}/SI floats: the flip-flop is on no scan chain")
                out_net = pins_of.get((name, "QN"))
                if out_net is None or not reaches_scan_input(out_net):
                    fail(f"{cluster}: {name}/QN reaches no scan input: the flip-flop is on no scan chain")
        # the netlist holds the same cells with the same connections
        for name in present:
            if name not in netlist:
                fail(f"{cluster}: {name} is in the layout but not in the netlist")
                continue
            cell, pins = netlist[name]
            if cell != components[name]["master"]:
                fail(f"{cluster}: {name} is {cell} in the netlist and {components[name]['master']} in the layout")
            master = components[name]["master"]
            for pin in cells[master]["pins"]:
                if pin in ("VDD", "VSS"):
                    continue
                layout_net = pins_of.get((name, pin))
                netlist_net = unescape(pins.get(pin, "")) or None
                if (layout_net or None) != netlist_net:
                    fail(f"{cluster}: {name}/{pin} is on {layout_net} in the layout and on {netlist_net} "
                         f"in the netlist")
    for (name, pin), (operation, net) in sorted(patch_pins.items()):
        if name not in components:
            fail(f"the patch names {name}, which is not in the layout")
        elif operation == "cut" and pins_of.get((name, pin)) != net:
            fail(f"{name}/{pin} is on {pins_of.get((name, pin))}, the patch moves it to {net}")
    for name in sorted(set(patch_used) - set(spares)):
        fail(f"the patch uses {name}, which is no spare of the layout")
    for name in sorted(set(netlist) - set(spares)):
        fail(f"{name} is in the netlist but not in the layout")

    # regions: the unit with the most registers near each cluster, and each unit's reach
    registers = []
    for name, component in components.items():
        if not component["master"].startswith("SDF") or name.startswith(prefix) or component["place"] is None:
            continue
        top = name.split(".")[0] if "." in name else None
        unit = None
        for label, pattern in UNITS:
            match = re.match(pattern, top) if top else None
            if match:
                unit = f"lane {match.group(1)}" if label == "lane" else label
        if unit:
            box = box_of(name)
            registers.append((unit, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not registers:
        raise InputError("no register of the plan's units in the layout")
    for cluster, (cx, cy) in cluster_centres.items():
        near = {}
        for unit, x, y in registers:
            if abs(x - cx) + abs(y - cy) <= REGION_RADIUS_UM:
                near[unit] = near.get(unit, 0) + 1
        region = max(sorted(near), key=lambda unit: near[unit]) if near else "none (routing and buffers)"
        entry = regions.setdefault(region, [0, 0, 0.0])
        entry[0] += 1
        for name in clusters[cluster]:
            entry[1] += 1
            entry[2] += cell_area(cells, components[name]["master"])
    reach = {}
    for unit, x, y in registers:
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in cluster_centres.values()), default=math.inf)
        reach[unit] = max(reach.get(unit, 0.0), nearest)
    lanes = sorted({unit for unit, _, _ in registers if unit.startswith("lane ")}, key=lambda unit: int(unit[5:]))
    units = (lanes or ["lane"]) + [label for label, _ in UNITS if label != "lane"]
    for unit in units:
        if unit not in reach:
            fail(f"no register of the unit '{unit}' in the layout")
        elif reach[unit] > UNIT_REACH_UM:
            fail(f"a register of {unit} lies {reach[unit]:.1f} um from the nearest cluster, over {UNIT_REACH_UM} um")

    # report
    cell_total = sum(1 for name, c in components.items() if c["place"] and not re.search(
        r"^(TAPCELL|FILLER|DECAP)", c["master"]) and not c["master"].startswith("fake"))
    area_total = sum(cell_area(cells, c["master"]) for name, c in components.items() if c["place"] and not re.search(
        r"^(TAPCELL|FILLER|DECAP)", c["master"]) and not c["master"].startswith("fake"))
    spare_count = sum(entry[0] for entry in kinds.values())
    spare_area = sum(entry[1] for entry in kinds.values())
    print(f"check_spares: {options.layout} and {options.netlist}, plan {options.plan}")
    print(f"clusters {len(set(clusters) & set(expected))} of {len(expected)} on the grid, "
          f"lite_clk clusters {', '.join(sorted(lite_clusters))}")
    print(f"{'kind':<20} {'cells':>6} {'area um2':>9}")
    for kind in sorted(kinds):
        print(f"{kind:<20} {kinds[kind][0]:>6} {kinds[kind][1]:>9.2f}")
    print(f"{'all spares':<20} {spare_count:>6} {spare_area:>9.2f}")
    print(f"{'region (nearest unit)':<28} {'clusters':>8} {'cells':>6} {'area um2':>9}")
    for region in sorted(regions):
        print(f"{region:<28} {regions[region][0]:>8} {regions[region][1]:>6} {regions[region][2]:>9.2f}")
    print(f"{'unit':<28} {'farthest register from a cluster (um, x + y)':>46}")
    for unit in units:
        print(f"{unit:<28} {reach.get(unit, math.inf):>46.1f}")
    if options.patch:
        in_use = {}
        for name in patch_used:
            if name in components:
                kind = kind_of(components[name]["master"])
                if kind == "flip-flop":
                    kind = "flip-flop lite_clk" if "_lite_clk_" in name else "flip-flop clk"
                in_use[kind] = in_use.get(kind, 0) + 1
        print(f"{'in use by the patches':<20} {'cells':>6} {'left':>6}")
        for kind in sorted(in_use):
            print(f"{kind:<20} {in_use[kind]:>6} {kinds.get(kind, [0])[0] - in_use[kind]:>6}")
        print(f"{'all spares':<20} {len(patch_used):>6} {spare_count - len(patch_used):>6}")
    print(f"placed cells (no taps, fill or macros) {cell_total}, {area_total:.1f} um2; without the spares "
          f"{cell_total - spare_count}, {area_total - spare_area:.1f} um2; spares {100 * spare_area / area_total:.2f}% "
          f"of the cell area")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check_spares: FAIL ({len(failures)} findings)")
        return 1
    clocked = "on its clock's tree" if options.tree else "on its clock's net (no tree yet)"
    if options.patch:
        if len(options.patch) > 1:
            patches = f"the patches {' '.join(options.patch)} say"
        else:
            patches = f"the patch {options.patch[0]} says"
        print(f"check_spares: PASS: {len(patch_used)} spares connected as {patches}, every "
              f"other spare input tied and output unloaded, every spare flip-flop {clocked} and on a chain, "
              "every cluster present with its mix, none in a blockage")
    else:
        print("check_spares: PASS: every cluster present with its mix, every spare input tied, no spare output "
              f"loaded, every spare flip-flop {clocked} and on a chain, none in a blockage")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("netlist", help="Verilog netlist of the same layout")
    parser.add_argument("--plan", default="flow/spare_plan.tcl")
    parser.add_argument("--lef-dir", default=KIT_LEF_DIR)
    parser.add_argument("--patch", action="append", default=[],
                        help="a functional ECO's patch (TSV): the spares it uses and their pins; repeated for ECOs "
                             "that follow one another, in order")
    parser.add_argument("--tree", action="store_true",
                        help="the clock tree is built: a spare flip-flop must hang on a tree buffer, not on the port")
    options = parser.parse_args()
    try:
        return run(options)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_spares: ERROR: {error}")
        print("check_spares: FAIL (the check could not run)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
