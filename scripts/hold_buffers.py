#!/usr/bin/env python3
"""Report on the hold repair buffers of a finished layout (make hold-report).

Reads the tables that flow/hold_buffers.tcl writes from the layout's database at the fast corner, one on the
placement estimate and one on sign-off's extraction, the stage databases' DEF files to tell at which stage each
buffer came in, and optionally sign-off's table of power by instance. Prints the buffers by repair stage, by the
kind of path that each delays, by unit, the hold slack of those paths before repair, the scan links by the part of
the clock tree that launch and capture share, and what the buffers cost in area and power.

The slack before repair is the slack of the worst hold path through the buffer's sink less the delay that the
repair buffers on that path add (arrival past the last one less arrival at the first one's input); the change in
load on the driver that the buffers bring is not undone.

Exits 1, with a line that starts with FAIL, on a missing or unreadable file, a line that does not parse, a table
that does not end with its own count, or tables that disagree on the buffers.
"""
import argparse
import collections
import re
import statistics
import sys

COLUMNS = ["buffer", "cell", "area_um2", "sink", "sink_cell", "slack_ps", "repair_delay_ps", "start", "start_clock",
           "start_leaf", "start_clock_ps", "end", "end_clock", "end_leaf", "end_clock_ps"]
STAGES = [("tree", "clock tree stage"), ("route", "routing stage"), ("eco", "hold ECO on extracted wires")]
# unit of a register by the start of its name
UNITS = [
    (re.compile(r"^g_lane\[(\d+)\]\.u_gate"), "lane {} clock gate"),
    (re.compile(r"^g_lane\[(\d+)\]"), "lane {}"),
    (re.compile(r"^g_bank\[(\d+)\]"), "bank {}"),
    (re.compile(r"^(u_\w+)"), "{}"),
    (re.compile(r"^spare_"), "spare cells"),
]


class InputError(Exception):
    pass


def unit_of(name):
    name = name.replace("\\", "")
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return "top"


def read_table(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = []
    header = None
    end = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        if line.startswith("# end:"):
            match = re.match(r"^# end: (\d+) buffers, (\d+) rows$", line)
            if not match:
                raise InputError(f"{path}:{number}: end line does not parse: {line}")
            end = (int(match.group(1)), int(match.group(2)))
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise InputError(f"{path}:{number}: header is not that of flow/hold_buffers.tcl")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            row["area_um2"] = float(row["area_um2"])
            for key in ("slack_ps", "repair_delay_ps", "start_clock_ps", "end_clock_ps"):
                row[key] = None if row[key] == "none" else float(row[key])
        except ValueError:
            raise InputError(f"{path}:{number}: a number does not parse")
        rows.append(row)
    if header is None:
        raise InputError(f"{path}: no header")
    if end is None:
        raise InputError(f"{path}: no end line, the table is cut off")
    buffers = len({row["buffer"] for row in rows})
    if end != (buffers, len(rows)):
        raise InputError(f"{path}: end line counts {end[0]} buffers and {end[1]} rows, the table has {buffers} "
                         f"and {len(rows)}")
    return rows


def def_hold_buffers(path):
    names = set()
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*- (hold\d+) ", section.group(1), re.M):
        names.add(match.group(1))
    return names


def read_power(path):
    power = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: header is not that of sign-off's power by instance")
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields, 6 expected")
        if fields[0].startswith("hold"):
            try:
                power[fields[0]] = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a number does not parse")
    return power


def kind_of(row):
    """The kind of path that a buffer's sink lies on."""
    if row["slack_ps"] is None:
        return "no hold path"
    sink_pin = row["sink"].rsplit("/", 1)[-1]
    start, end = row["start"], row["end"]
    if "/" not in start or "/" not in end or row["sink_cell"] == "port":
        return "ports"
    if row["sink_cell"].startswith("fake") or row["start_leaf"] == "none" or row["end_leaf"] == "none":
        return "SRAM pins"
    if row["start_clock"] != row["end_clock"]:
        return "clk to lite_clk or back"
    if sink_pin == "SI" and end.endswith("/SI"):
        return "scan shift into SI"
    return "functional register to register"


def share(leaf_a, leaf_b):
    """The part of the clock tree that launch and capture share, from their leaf net names."""
    if leaf_a == "none" or leaf_b == "none":
        return "not a register pair"
    if leaf_a == leaf_b:
        return "same leaf net"
    root_a = re.sub(r"^clknet_(leaf_)?\d+(_\d+)*_{1,2}(f_)?", "", leaf_a)
    root_b = re.sub(r"^clknet_(leaf_)?\d+(_\d+)*_{1,2}(f_)?", "", leaf_b)
    if root_a == root_b and root_a not in ("clk", "lite_clk"):
        return "same gated subtree"
    return "other leaves"


def spread(values):
    if not values:
        return "-"
    values = sorted(values)
    count = len(values)
    return (f"min {values[0]:6.1f}  p5 {values[count // 20]:6.1f}  median {statistics.median(values):6.1f}  "
            f"p95 {values[min(count - 1, count * 19 // 20)]:6.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--estimate", required=True, help="table on the placement estimate")
    parser.add_argument("--extracted", required=True, help="table on sign-off's extraction")
    parser.add_argument("--tree-def", required=True, help="DEF of the clock tree stage")
    parser.add_argument("--route-def", required=True, help="DEF of the routing stage")
    parser.add_argument("--power", help="sign-off's power by instance (power/instances.tsv)")
    parser.add_argument("--goal", type=float, default=12.4, help="hold goal at sign-off, ps")
    parser.add_argument("--title", default="hold repair buffers")
    args = parser.parse_args()

    try:
        estimate = read_table(args.estimate)
        extracted = read_table(args.extracted)
        tree = def_hold_buffers(args.tree_def)
        route = def_hold_buffers(args.route_def)
        power = read_power(args.power) if args.power else None
    except InputError as error:
        print(f"FAIL: {error}")
        return 1

    buffers = {}
    for row in extracted:
        entry = buffers.setdefault(row["buffer"], {"cell": row["cell"], "area": row["area_um2"], "rows": []})
        entry["rows"].append(row)
    estimate_slack = {}
    for row in estimate:
        estimate_slack.setdefault(row["buffer"], []).append(row)
    if set(estimate_slack) != set(buffers):
        print(f"FAIL: the tables name different buffers ({len(estimate_slack)} on the estimate, {len(buffers)} "
              "extracted)")
        return 1
    if not tree <= route:
        print(f"FAIL: {len(tree - route)} buffers of the tree stage are not in the routing stage's DEF")
        return 1

    def stage_of(name):
        if name in tree:
            return "tree"
        if name in route:
            return "route"
        return "eco"

    # each buffer goes by its worst sink on the extracted wires
    for name, entry in buffers.items():
        timed = [row for row in entry["rows"] if row["slack_ps"] is not None]
        worst = min(timed, key=lambda row: row["slack_ps"]) if timed else entry["rows"][0]
        entry["worst"] = worst
        entry["stage"] = stage_of(name)
        entry["kind"] = kind_of(worst)
        entry["unit"] = unit_of(worst["end"] if worst["end"] != "none" else worst["sink"])
        entry["share"] = share(worst["start_leaf"], worst["end_leaf"])
        est = [row for row in estimate_slack[name] if row["sink"] == worst["sink"] and row["slack_ps"] is not None]
        entry["estimate"] = est[0] if est else None

    total = len(buffers)
    area = sum(entry["area"] for entry in buffers.values())
    print(f"{args.title}: {total} buffers, {area:.1f} um2")
    print()
    print("by repair stage")
    for stage, label in STAGES:
        members = [entry for entry in buffers.values() if entry["stage"] == stage]
        print(f"  {label:32s} {len(members):6d}  {sum(e['area'] for e in members):8.1f} um2")
    print()
    print("by cell")
    for cell, count in collections.Counter(entry["cell"] for entry in buffers.values()).most_common():
        print(f"  {cell:32s} {count:6d}")
    print()

    kinds = collections.Counter(entry["kind"] for entry in buffers.values())
    print("by kind of path (each buffer by its worst sink)")
    for kind, count in kinds.most_common():
        members = [entry for entry in buffers.values() if entry["kind"] == kind]
        stages = collections.Counter(entry["stage"] for entry in members)
        print(f"  {kind:34s} {count:6d}  {100 * count / total:5.1f}%   tree {stages['tree']:5d}  "
              f"route {stages['route']:5d}  eco {stages['eco']:5d}")
    print()
    print("by unit of the path's end")
    for unit, count in collections.Counter(entry["unit"] for entry in buffers.values()).most_common():
        print(f"  {unit:34s} {count:6d}")
    print()

    # slack of the delayed paths, one entry an end
    ends = {}
    for entry in buffers.values():
        row = entry["worst"]
        if row["slack_ps"] is None:
            continue
        key = row["end"]
        record = ends.setdefault(key, {"kind": entry["kind"], "share": entry["share"], "buffers": 0,
                                       "extracted": row, "estimate": entry["estimate"]})
        record["buffers"] += 1
    print(f"hold slack at FF of the {len(ends)} path ends that the buffers delay, ps "
          f"(the hold goal at sign-off is {args.goal})")
    for kind in [kind for kind, _ in kinds.most_common()] + ["all"]:
        members = [record for record in ends.values() if kind in ("all", record["kind"])]
        if not members:
            continue
        now = [record["extracted"]["slack_ps"] for record in members]
        before = [record["extracted"]["slack_ps"] - record["extracted"]["repair_delay_ps"] for record in members]
        est_before = [record["estimate"]["slack_ps"] - record["estimate"]["repair_delay_ps"] for record in members
                      if record["estimate"] is not None]
        under_goal = sum(1 for value in before if value < args.goal)
        print(f"  {kind} ({len(members)} ends)")
        print(f"    now, extracted               {spread(now)}")
        print(f"    before repair, extracted     {spread(before)}")
        print(f"    before repair, estimate      {spread(est_before)}")
        print(f"    ends under the goal before repair (extracted): {under_goal}, at or over it: "
              f"{len(members) - under_goal}")
    gaps = [record["extracted"]["slack_ps"] - record["estimate"]["slack_ps"] for record in ends.values()
            if record["estimate"] is not None]
    print(f"  extracted less estimated slack at the same end: {spread(gaps)}")
    print()

    print("scan shift ends by the part of the clock tree that launch and capture share")
    scan = [record for record in ends.values() if record["kind"] == "scan shift into SI"]
    for part in ("same leaf net", "same gated subtree", "other leaves", "not a register pair"):
        members = [record for record in scan if record["share"] == part]
        if not members:
            continue
        before = [record["extracted"]["slack_ps"] - record["extracted"]["repair_delay_ps"] for record in members]
        print(f"  {part:22s} {len(members):6d} ends, {sum(r['buffers'] for r in members):6d} buffers, "
              f"slack before repair {spread(before)}")
    print()

    delay = [row["repair_delay_ps"] for entry in buffers.values() for row in [entry["worst"]]
             if row["slack_ps"] is not None]
    per_cell = collections.defaultdict(list)
    for record in ends.values():
        row = record["extracted"]
        if record["buffers"]:
            per_cell[record["buffers"]].append(row["repair_delay_ps"] / record["buffers"])
    print("delay that the buffers add on their paths, extracted, ps")
    print(f"  per path end: {spread([r['extracted']['repair_delay_ps'] for r in ends.values()])}")
    for count in sorted(per_cell)[:4]:
        print(f"  ends with {count} buffer(s): {len(per_cell[count])}, delay per buffer {spread(per_cell[count])}")
    over = [r["extracted"]["slack_ps"] - args.goal for r in ends.values()]
    print(f"  slack kept over the goal at those ends: {spread(over)}")
    del delay
    print()

    # each buffer under the first cause that explains it
    causes = collections.OrderedDict([
        ("end met the goal before repair (repair margins over the goal)", []),
        ("scan neighbours on different leaves, under the goal", []),
        ("further cells on an end that one delay cell could serve", []),
        ("needed at the goal", []),
        ("no hold path", []),
    ])
    by_end = collections.defaultdict(list)
    for name, entry in buffers.items():
        by_end[entry["worst"]["end"]].append(name)
    for end, names in by_end.items():
        entry = buffers[names[0]]
        row = entry["worst"]
        if row["slack_ps"] is None:
            causes["no hold path"].extend(names)
            continue
        before = row["slack_ps"] - row["repair_delay_ps"]
        if before >= args.goal:
            causes["end met the goal before repair (repair margins over the goal)"].extend(names)
        elif entry["kind"] == "scan shift into SI" and entry["share"] == "other leaves":
            causes["scan neighbours on different leaves, under the goal"].extend(names)
        else:
            causes["needed at the goal"].append(names[0])
            causes["further cells on an end that one delay cell could serve"].extend(names[1:])
    print("causes, each buffer counted once, in this order")
    for cause, names in causes.items():
        line = f"  {cause:62s} {len(names):6d}  {100 * len(names) / total:5.1f}%  " \
               f"{sum(buffers[name]['area'] for name in names):7.1f} um2"
        if power is not None and all(name in power for name in names):
            line += f"  {1e3 * sum(power[name][3] for name in names):6.3f} mW"
        print(line)
    print()

    if power is not None:
        missing = [name for name in buffers if name not in power]
        if missing:
            print(f"FAIL: {len(missing)} buffers are not in the power table, such as {missing[0]}")
            return 1
        parts = [sum(power[name][index] for name in buffers) for index in range(4)]
        print("power of the buffers in sign-off's power table (sustained workload), mW")
        print(f"  internal {1e3 * parts[0]:.3f}  switching {1e3 * parts[1]:.3f}  leakage {1e3 * parts[2]:.4f}  "
              f"total {1e3 * parts[3]:.3f}")
        for kind, _ in kinds.most_common():
            names = [name for name, entry in buffers.items() if entry["kind"] == kind]
            print(f"  {kind:34s} {1e3 * sum(power[name][3] for name in names):8.3f} mW  "
                  f"{sum(buffers[name]['area'] for name in names):8.1f} um2")
    print()
    print("hold buffer report: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
