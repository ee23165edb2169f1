#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACRO_LIBS = ["fakeregfile_64x64.lib", "fakeram7_64x256.lib"]
SCAN_PINS = {"SI", "SE"}
YOSYS_CELLS = {"$_NOT_": ("Y",), "$_BUF_": ("Y",), "$not": ("Y",), "$pos": ("Y",)}

LIBERTY_TOKEN = re.compile(
    r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)'
    r'|\b(?:pin|bus)\s*\(\s*"?([\w$\[\]:]+)"?\s*\)'
    r'|\b(ff|latch|statetable|memory|ff_bank|latch_bank)\s*\('
    r'|\b(clock_gating_integrated_cell)\s*:'
    r'|\bclock\s*:\s*(true)\b'
    r'|\bdirection\s*:\s*"?(\w+)')


class InputError(Exception):
    pass


def ss_libraries(lib_dir):
    libraries = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*")))
    libraries += [os.path.join(lib_dir, name) for name in MACRO_LIBS]
    for path in libraries:
        if not os.path.isfile(path):
            raise InputError(f"missing Liberty file {path}")
    if len(libraries) <= len(MACRO_LIBS):
        raise InputError(f"no SS Liberty files in {lib_dir}")
    return libraries


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            name, pin_name, group, icg, clock, direction = match.groups()
            if name:
                cell = cells.setdefault(name, {"pins": {}, "sequential": False, "clocks": set()})
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif group or icg:
                cell["sequential"] = True
            elif clock and pin:
                cell["clocks"].add(pin)
            elif direction and pin:
                cell["pins"].setdefault(pin, direction)
    return cells


def yosys_json(netlist, libraries, top, work):
    if not os.path.isfile(netlist):
        raise InputError(f"{netlist}: no such file")
    os.makedirs(work, exist_ok=True)
    output = os.path.join(work, "netlist.json")
    script = os.path.join(work, "read_netlist.ys")
    lines = [f"read_liberty -lib {path}" for path in libraries]
    lines += [f"read_verilog {os.path.abspath(netlist)}",
              f"hierarchy -top {top}" if top else "hierarchy -auto-top",
              "flatten",
              "opt_clean",
              f"write_json {output}"]
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "read_netlist.log"), "-s", script],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise InputError(f"yosys could not read {netlist}: {(result.stderr or result.stdout).strip()[-400:]}")
    return output


class Netlist:
    def __init__(self, path, cells_lib):
        with open(path) as stream:
            design = json.load(stream)
        modules = design.get("modules", {})
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise InputError(f"{path}: no single top module")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", label)
                self.ports[label] = bit
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in YOSYS_CELLS:
                outputs, sequential, clocks = YOSYS_CELLS[kind], False, set()
            elif kind in cells_lib:
                entry = cells_lib[kind]
                outputs = tuple(pin for pin, direction in entry["pins"].items() if direction == "output")
                sequential, clocks = entry["sequential"], entry["clocks"]
            else:
                raise InputError(f"{path}: cell {name} is of type {kind}, which no Liberty file holds")
            record = {"type": kind, "sequential": sequential, "inputs": [], "outputs": []}
            for pin, bits in cell["connections"].items():
                if kind not in YOSYS_CELLS and pin not in cells_lib[kind]["pins"]:
                    raise InputError(f"{path}: cell {name} ({kind}) has pin {pin}, which its Liberty lacks")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if pin in outputs:
                        if bit in self.driver:
                            raise InputError(f"{path}: net bit {bit} has two drivers ({name}.{pin})")
                        self.driver[bit] = ("cell", name)
                        record["outputs"].append(bit)
                    else:
                        functional = not (sequential and (pin in clocks or pin in SCAN_PINS))
                        record["inputs"].append((pin, bit, functional))
                        self.loads.setdefault(bit, []).append((name, pin, functional))
            self.cells[name] = record
        self.fanin_memo = {}

    def registers(self):
        return [name for name, cell in self.cells.items() if cell["sequential"]]

    def fanin(self, register):
        sources = {}
        for _, bit, functional in self.cells[register]["inputs"]:
            if functional:
                merge(sources, self.bit_fanin(bit, []), 0)
        return sources

    def bit_fanin(self, bit, stack):
        if bit in self.fanin_memo:
            return self.fanin_memo[bit]
        origin = self.driver.get(bit)
        if origin is None:
            result = {}
        elif origin[0] == "port":
            result = {"port " + origin[1]: (0, 0)}
        elif self.cells[origin[1]]["sequential"]:
            result = {origin[1]: (0, 0)}
        else:
            if bit in stack:
                raise InputError(f"combinational loop through {origin[1]}")
            result = {}
            for _, source, _ in self.cells[origin[1]]["inputs"]:
                merge(result, self.bit_fanin(source, stack + [bit]), 1)
        self.fanin_memo[bit] = result
        return result

    def reach(self, registers):
        found = set()
        seen = set()
        work = [bit for register in registers for bit in self.cells[register]["outputs"]]
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, _, functional in self.loads.get(bit, []):
                cell = self.cells[name]
                if cell["sequential"]:
                    if functional:
                        found.add(name)
                else:
                    work.extend(cell["outputs"])
        return found


def merge(target, sources, step):
    for name, (low, high) in sources.items():
        low, high = low + step, high + step
        if name in target:
            target[name] = (min(target[name][0], low), max(target[name][1], high))
        else:
            target[name] = (low, high)


def depth_range(pairs):
    if not pairs:
        return "none"
    low = min(pair[0] for pair in pairs)
    high = max(pair[1] for pair in pairs)
    return f"{low}..{high} cells"


def group_name(name, lane_pattern):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    match = lane_pattern.search(name)
    if match:
        name = name[:match.start(1)] + "k" + name[match.end(1):]
    return name


def check(netlist, options, label):
    lane_pattern = re.compile(options.lane_regex)
    choice_pattern = re.compile(options.choice_regex)
    sig_pattern = re.compile(options.sig_regex)
    history_pattern = re.compile(options.history_regex)
    stage_c_pattern = re.compile(options.stage_c_regex)

    lane_of = {}
    loops = {}
    history = set()
    kind_of = {}
    for name in netlist.registers():
        match = lane_pattern.search(name)
        if match:
            lane = int(match.group(1))
            lane_of[name] = lane
            if choice_pattern.search(name):
                loops.setdefault(lane, {"choice": [], "sig": []})["choice"].append(name)
                kind_of[name] = "choice"
            elif sig_pattern.search(name):
                loops.setdefault(lane, {"choice": [], "sig": []})["sig"].append(name)
                kind_of[name] = "sig"
        elif history_pattern.search(name):
            history.add(name)

    print(f"check_loop: {label} (top {netlist.top}), {len(netlist.cells)} cells, "
          f"{len(netlist.registers())} registers")
    failures = []
    if not loops:
        print("FAIL: no loop registers found")
        return 1
    lanes = sorted(loops)
    count = len(lanes)
    if lanes != list(range(count)):
        failures.append(f"lane indices are {lanes}, not 0 to {count - 1}")
    if options.lanes and count != options.lanes:
        failures.append(f"{count} lanes found, {options.lanes} expected")
    for lane in lanes:
        if not loops[lane]["choice"] or not loops[lane]["sig"]:
            failures.append(f"lane {lane} lacks a choice or a significance register")
    if not history:
        failures.append("no line-history register found")
    last = lanes[-1]
    print(f"lanes: {count}, loop registers per lane: "
          f"{len(loops[0]['choice'])} choice, {len(loops[0]['sig'])} significance; "
          f"line-history registers: {len(history)}")

    # fan-in of each lane's loop
    print(f"{'lane':>4}  {'own loop':<16} {'from neighbour':<16} neighbour source")
    others = {}
    for lane in lanes:
        own_pairs = []
        neighbour_pairs = []
        for register in loops[lane]["choice"] + loops[lane]["sig"]:
            sources = netlist.fanin(register)
            own = [depth for name, depth in sources.items() if lane_of.get(name) == lane and name in kind_of]
            if not own:
                failures.append(f"lane {lane}: {register} has no loop register of its own lane in its fan-in")
            own_pairs += own
            neighbour = []
            for name, depth in sources.items():
                source_lane = lane_of.get(name)
                if name.startswith("port "):
                    others.setdefault("ports", set()).add(group_name(name[5:], lane_pattern))
                elif name in history:
                    if lane == 0:
                        neighbour.append(depth)
                    else:
                        failures.append(f"lane {lane}: line-history register {name} in the fan-in of {register}")
                elif source_lane is None:
                    others.setdefault("outside the lanes", set()).add(group_name(name, lane_pattern))
                elif source_lane == lane:
                    if name not in kind_of:
                        if stage_c_pattern.search(name):
                            others.setdefault("stage C", set()).add(group_name(name, lane_pattern))
                        else:
                            failures.append(f"lane {lane}: {name} is in the fan-in of {register} "
                                            f"and is not a stage-C register")
                elif source_lane == lane - 1 and kind_of.get(name) == "sig":
                    neighbour.append(depth)
                else:
                    failures.append(f"lane {lane}: {name} of lane {source_lane} is in the fan-in of {register}")
            if not neighbour:
                source = "the line history" if lane == 0 else f"lane {lane - 1}"
                failures.append(f"lane {lane}: {register} is not reached from {source} in one cycle")
            neighbour_pairs += neighbour
        source = "line history" if lane == 0 else f"lane {lane - 1} sig"
        print(f"{lane:>4}  {depth_range(own_pairs):<16} {depth_range(neighbour_pairs):<16} {source}")
    print("other sources of the loops' fan-in:")
    for key, values in sorted(others.items()):
        print(f"  {key}: {', '.join(sorted(values))}")

    # last lane to lane 0
    last_loop = loops[last]["choice"] + loops[last]["sig"]
    reached = netlist.reach(last_loop)
    lane0_loop = loops[0]["choice"] + loops[0]["sig"]
    direct = [name for name in lane0_loop if name in reached]
    if direct:
        failures.append(f"lane {last} reaches lane 0 combinationally: {', '.join(direct)}")
    written = [name for name in history if name in reached]
    if history and not written:
        failures.append(f"lane {last} does not reach the line-history registers in one cycle")
    lane0_sources = set()
    for register in lane0_loop:
        lane0_sources.update(netlist.fanin(register))
    for name in sorted(lane0_sources):
        if name in reached and name not in history and name not in kind_of:
            failures.append(f"lane {last} reaches lane 0 through {name}, not through the line history")
    into_history = []
    for register in written:
        into_history += [depth for name, depth in netlist.fanin(register).items()
                         if lane_of.get(name) == last and name in kind_of]
    out_of_history = []
    for register in lane0_loop:
        out_of_history += [depth for name, depth in netlist.fanin(register).items() if name in history]
    print(f"lane {last} to lane 0: {len(written)} of {len(history)} history registers written in one cycle "
          f"({depth_range(into_history)}), history to lane 0 {depth_range(out_of_history)}, "
          f"{len(direct)} direct paths")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every lane's loop registers feed their own lane and lane k + 1 through one cycle of logic, "
          f"and lane {last} reaches lane 0 only through the line history")
    return 0


# self-test

def loop_registers(netlist, options, lane):
    lane_pattern = re.compile(options.lane_regex)
    patterns = (re.compile(options.choice_regex), re.compile(options.sig_regex))
    return [name for name in netlist.registers()
            if (match := lane_pattern.search(name)) and int(match.group(1)) == lane
            and any(pattern.search(name) for pattern in patterns)]


def comb_cone(netlist, targets):
    cone = set(targets)
    work = [bit for name in targets for _, bit, functional in netlist.cells[name]["inputs"] if functional]
    seen = set()
    while work:
        bit = work.pop()
        origin = netlist.driver.get(bit)
        if bit in seen or origin is None or origin[0] != "cell" or netlist.cells[origin[1]]["sequential"]:
            continue
        seen.add(bit)
        cone.add(origin[1])
        work.extend(b for _, b, _ in netlist.cells[origin[1]]["inputs"])
    return cone


def rewire(module, netlist, cone, old_bit, new_bit):
    cells = module["cells"]
    for name, pin, _ in netlist.loads.get(old_bit, []):
        if name in cone:
            cells[name]["connections"][pin] = [new_bit if b == old_bit else b for b in cells[name]["connections"][pin]]


def insert_register(design, netlist, options, target_lane):
    module = design["modules"][netlist.top]
    cells = module["cells"]
    sig_pattern = re.compile(options.sig_regex)
    source = [name for name in loop_registers(netlist, options, target_lane - 1) if sig_pattern.search(name)]
    cone = comb_cone(netlist, loop_registers(netlist, options, target_lane))
    next_bit = max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)) + 1
    for index, register in enumerate(source):
        clock = cells[register]["connections"]["CLK"]
        kind = cells[register]["type"]
        output_pin = next(pin for pin in ("QN", "Q") if pin in cells[register]["connections"])
        for output in netlist.cells[register]["outputs"]:
            rewire(module, netlist, cone, output, next_bit)
            connections = {"CLK": clock, "D": [output], output_pin: [next_bit]}
            for pin in ("SE", "SI"):
                if pin in cells[register]["connections"]:
                    connections[pin] = ["0"]
            cells[f"selftest_inserted_{index}"] = {
                "hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
                "port_directions": {pin: "output" if pin == output_pin else "input" for pin in connections},
                "connections": connections}
            module["netnames"][f"selftest_inserted_net_{index}"] = {"hide_name": 0, "bits": [next_bit],
                                                                    "attributes": {}}
            next_bit += 1
    return f"a register inserted between lane {target_lane - 1} and lane {target_lane}"


def bypass_history(design, netlist, options, last_lane):
    module = design["modules"][netlist.top]
    history_pattern = re.compile(options.history_regex)
    lane_pattern = re.compile(options.lane_regex)
    sig_pattern = re.compile(options.sig_regex)
    last_sig = [name for name in loop_registers(netlist, options, last_lane) if sig_pattern.search(name)]
    cone = comb_cone(netlist, loop_registers(netlist, options, 0))
    last_bit = netlist.cells[last_sig[0]]["outputs"][0]
    for name in netlist.registers():
        if lane_pattern.search(name) or not history_pattern.search(name):
            continue
        for output in netlist.cells[name]["outputs"]:
            rewire(module, netlist, cone, output, last_bit)
    return f"lane 0 reads lane {last_lane}'s significance register in place of the line history"


def self_test(json_path, netlist, options, work):
    with open(json_path) as stream:
        original = stream.read()
    lanes = sorted({int(m.group(1)) for name in netlist.registers()
                    if (m := re.search(options.lane_regex, name))})
    if len(lanes) < 2:
        print("self-test FAIL: fewer than two lanes to mutate")
        return 1
    target = lanes[len(lanes) // 2]
    mutations = [("register_in_neighbour_path", lambda d: insert_register(d, netlist, options, target)),
                 ("last_lane_to_lane0", lambda d: bypass_history(d, netlist, options, lanes[-1]))]
    wrong = 0
    for name, mutate in mutations:
        design = json.loads(original)
        description = mutate(design)
        path = os.path.join(work, f"bad_{name}.json")
        with open(path, "w") as stream:
            json.dump(design, stream)
        command = [sys.executable, os.path.abspath(__file__), "--json", path] + passed_options(options)
        result = subprocess.run(command, capture_output=True, text=True)
        print(f"--- bad netlist: {description} ({path})")
        print(result.stdout.rstrip())
        if result.stderr.strip():
            print(result.stderr.rstrip())
        verdict = "fails as expected" if result.returncode == 1 else "WRONG, expected exit 1"
        print(f"--- exit {result.returncode}: {verdict}")
        wrong += result.returncode != 1
    print("self-test " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def passed_options(options):
    result = []
    for key in ("lane_regex", "choice_regex", "sig_regex", "history_regex", "stage_c_regex", "lanes", "lib_dir"):
        value = getattr(options, key)
        if value is not None:
            result += ["--" + key.replace("_", "-"), str(value)]
    return result


def main():
    parser = argparse.ArgumentParser(description="Structure of the lanes' choice loop in a gate netlist.")
    parser.add_argument("netlist", nargs="?", help="synthesized or final gate netlist")
    parser.add_argument("--top", default="kodiak_rdoq")
    parser.add_argument("--json", help="read this Yosys JSON netlist instead of a Verilog netlist")
    parser.add_argument("--lib-dir", default=LIB_DIR)
    parser.add_argument("--work", default="build/checks/loop")
    parser.add_argument("--lanes", type=int, help="expected lane count")
    parser.add_argument("--lane-regex", default=r"g_lane\[(\d+)\]")
    parser.add_argument("--choice-regex", default=r"\bloop_choice_q\b")
    parser.add_argument("--sig-regex", default=r"\bloop_sig(_q)?\b")
    parser.add_argument("--history-regex", default=r"u_history\.history_q\b")
    # synthesis may name a register after the lane output it drives: sel_valid, sel_pos and sel_strip0 are
    # stage C's valid, position and strip registers
    parser.add_argument("--stage-c-regex", default=r"\b(compare_\w+_q|sel_valid|sel_pos|sel_strip0)\b")
    parser.add_argument("--self-test", action="store_true",
                        help="check the netlist, then show that two damaged copies fail")
    options = parser.parse_args()
    try:
        cells_lib = read_liberty(ss_libraries(options.lib_dir))
        if options.json:
            json_path = options.json
            label = f"JSON netlist {json_path}"
            if not os.path.isfile(json_path):
                raise InputError(f"{json_path}: no such file")
        elif options.netlist:
            json_path = yosys_json(options.netlist, ss_libraries(options.lib_dir), options.top, options.work)
            label = f"netlist {options.netlist}"
        else:
            parser.error("give a netlist or --json")
        sys.setrecursionlimit(100000)
        netlist = Netlist(json_path, cells_lib)
        result = check(netlist, options, label)
        if options.self_test:
            if result != 0:
                print("self-test FAIL: the netlist itself does not pass")
                return 1
            os.makedirs(options.work, exist_ok=True)
            return self_test(json_path, netlist, options, options.work)
        return result
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"check_loop: ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
