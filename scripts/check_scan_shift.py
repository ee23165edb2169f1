#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_loop import InputError, LIB_DIR, read_liberty, ss_libraries, yosys_json  # noqa: E402

CHAINS = 16
MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FLAVOURS = ("L", "SL", "SRAM")
# the spare flip-flops (specification, section "Spare cells") are counted per chain
SPARE_PREFIX = "spare_"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# buffers and inverters that a chain may pass through; repair also uses the clock inverters on data nets
RELAY = re.compile(r"^(INV|CKINVDC|BUF|HB)")


def inverts(master):
    return master.startswith(("INV", "CKINVDC"))


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


class Design:
    def __init__(self):
        self.name = None
        self.instances = {}
        self.ports = {}

    def connect(self, instance, pin, net):
        base, index = split_bit(pin)
        pins = self.instances[instance][1].setdefault(base, {})
        pins[index] = net

    def add_port(self, name, direction, net):
        base, index = split_bit(name)
        entry = self.ports.setdefault(base, [direction, {}])
        entry[1][index] = net


def read_def(path):
    design = Design()
    section = None
    statement = []
    declared = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design.name = words[1]
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    statement = []
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise InputError(f"{path}:{number}: {section} entry without ';'")
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            entry, statement = statement, []
            if entry[0] != "-" or len(entry) < 3:
                raise InputError(f"{path}:{number}: cannot read {' '.join(entry[:6])}")
            name = unescape(entry[1])
            if section == "COMPONENTS":
                design.instances[name] = (entry[2], {})
            elif section == "PINS":
                fields = " ".join(entry)
                net = re.search(r"\+ NET (\S+)", fields)
                direction = re.search(r"\+ DIRECTION (\w+)", fields)
                if not net or not direction:
                    raise InputError(f"{path}:{number}: pin {name} without net or direction")
                if "USE POWER" in fields or "USE GROUND" in fields:
                    continue
                design.add_port(name, direction.group(1).lower(), unescape(net.group(1)))
            elif section == "NETS":
                if "+ USE POWER" in " ".join(entry) or "+ USE GROUND" in " ".join(entry):
                    continue
                position = 2
                while position < len(entry) and entry[position] == "(":
                    if position + 3 >= len(entry) or entry[position + 3] != ")":
                        raise InputError(f"{path}:{number}: cannot read net {name}")
                    instance, pin = unescape(entry[position + 1]), unescape(entry[position + 2])
                    position += 4
                    if instance == "PIN" or instance == "*":
                        continue
                    if instance not in design.instances:
                        raise InputError(f"{path}:{number}: net {name} names unknown instance {instance}")
                    design.connect(instance, pin, name)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
    if not design.name:
        raise InputError(f"{path}: no DESIGN line")
    return design


def read_netlist(path, top, libraries, work):
    json_path = yosys_json(path, libraries, top, work)
    with open(json_path) as stream:
        modules = json.load(stream)["modules"]
    module = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
    design = Design()
    design.name = top

    def net(bit):
        return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx") if isinstance(bit, str) else f"n{bit}"

    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            design.add_port(name if len(port["bits"]) == 1 else f"{name}[{index}]", port["direction"], net(bit))
    for name, cell in module["cells"].items():
        design.instances[name] = (cell["type"], {})
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                design.connect(name, pin if len(bits) == 1 else f"{pin}[{index}]", net(bit))
    return design


# chains

def trace_chains(design, cells):
    loads = {}
    for name, (master, pins) in design.instances.items():
        if master not in cells:
            if pins:
                raise InputError(f"instance {name} is of type {master}, which no Liberty file holds")
            continue
        for pin, bits in pins.items():
            if cells[master]["pins"].get(pin) == "input":
                for net in bits.values():
                    loads.setdefault(net, []).append((name, pin))
    outputs = {}
    for base, (direction, bits) in design.ports.items():
        if direction == "output":
            for index, net in bits.items():
                outputs.setdefault(net, []).append((base, index))

    def output_pin(master):
        return [pin for pin, direction in cells[master]["pins"].items() if direction == "output"]

    def next_stops(net):
        found = []
        work = [(net, 0)]
        seen = set()
        while work:
            current, inversions = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in outputs.get(current, []):
                if port[0] == "scan_out":
                    found.append(("port", port, inversions))
            for instance, pin in loads.get(current, []):
                master = design.instances[instance][0]
                entry = cells[master]
                if entry["sequential"] and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif not entry["sequential"] and RELAY.match(master):
                    output = design.instances[instance][1].get(output_pin(master)[0], {})
                    step = 1 if inverts(master) else 0
                    if None in output:
                        work.append((output[None], inversions + step))
        return found

    drivers = {}
    for name, (master, pins) in design.instances.items():
        for pin in output_pin(master) if master in cells else []:
            for net in pins.get(pin, {}).values():
                drivers[net] = (name, master)
    inputs = {}
    for base, (direction, bits) in design.ports.items():
        if direction == "input":
            for index, net in bits.items():
                inputs[net] = base if index is None else f"{base}[{index}]"

    # back through buffers, inverters and clock gates to a port
    def source(net):
        inversions = 0
        for _ in range(1000):
            if net in inputs:
                return inputs[net], inversions
            if net not in drivers:
                return None, inversions
            name, master = drivers[net]
            pins = design.instances[name][1]
            if RELAY.match(master):
                inversions += inverts(master)
                net = pins["A"][None]
            elif "GCLK" in pins:
                net = pins["CLK"][None]
            else:
                return name, inversions
        return None, inversions

    chains = {}
    scan_in = design.ports.get("scan_in", [None, {}])[1]
    for index in range(CHAINS):
        if index not in scan_in:
            raise InputError(f"no port scan_in[{index}]")
        net = scan_in[index]
        flops = []
        inversions = 0
        error = None
        visited = set()
        while True:
            stops = [stop for stop in next_stops(net) if stop[0] == "port" or stop[1] not in visited]
            if len(stops) != 1:
                names = ", ".join(str(stop[1]) for stop in stops) or "nothing"
                error = f"after {len(flops)} flops the chain goes to {names}"
                break
            kind, target, steps = stops[0]
            inversions += steps
            if kind == "port":
                if target != ("scan_out", index):
                    error = f"after {len(flops)} flops the chain reaches {target[0]}[{target[1]}]"
                break
            flops.append(target)
            visited.add(target)
            master, pins = design.instances[target]
            output = [pin for pin in output_pin(master) if pin in ("Q", "QN")]
            if len(output) != 1 or output[0] not in pins:
                error = f"flop {target} has no single Q or QN output"
                break
            inversions += output[0] == "QN"
            net = pins[output[0]][None]
        clocks = set()
        for flop in flops:
            pins = design.instances[flop][1]
            enable = source(pins["SE"][None]) if "SE" in pins else (None, 0)
            if error is None and (enable[0] != "scan_en" or enable[1] % 2):
                error = f"flop {flop} has its scan enable from {enable[0]}, not from scan_en"
            clocks.add(source(pins["CLK"][None])[0] if "CLK" in pins else None)
        if error is None and (len(clocks) > 1 or not clocks <= {"clk", "lite_clk"}):
            error = f"flops clocked from {', '.join(sorted(map(str, clocks)))}"
        chains[index] = {"flops": flops, "inversions": inversions, "error": error,
                         "clock": ", ".join(sorted(map(str, clocks)))}
    return chains


def read_report(path):
    lengths = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = re.match(r"^chain (\d+) clock (\S+) length (\d+)\b", line)
            if not match:
                raise InputError(f"{path}:{number}: cannot read {line.strip()[:60]}")
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


# simulation

def write_verilog(design, path, broken=None):
    # nets get a prefix because an escaped name equal to a port's is that port
    def escaped(name):
        return name if name.startswith("1'b") else "\\net:" + name + " "

    def expression(bits):
        if list(bits) == [None]:
            return escaped(bits[None])
        width = max(bits) + 1
        return "{" + ", ".join(escaped(bits[i]) if i in bits else "1'bz" for i in reversed(range(width))) + "}"

    nets = set()
    for _, pins in design.instances.values():
        for bits in pins.values():
            nets.update(net for net in bits.values() if not net.startswith("1'b"))
    for _, bits in design.ports.values():
        nets.update(net for net in bits.values() if not net.startswith("1'b"))
    lines = [f"module {design.name} ({', '.join(sorted(design.ports))});"]
    for base, (direction, bits) in sorted(design.ports.items()):
        width = "" if list(bits) == [None] else f"[{max(bits)}:0] "
        lines.append(f"  {direction} {width}{base};")
    for net in sorted(nets):
        lines.append(f"  wire {escaped(net)};")
    for base, (direction, bits) in sorted(design.ports.items()):
        for index, net in bits.items():
            port = base if index is None else f"{base}[{index}]"
            if net.startswith("1'b"):
                if direction == "output":
                    lines.append(f"  assign {port} = {net};")
                continue
            if direction == "input":
                lines.append(f"  assign {escaped(net)} = {port};")
            else:
                lines.append(f"  assign {port} = {escaped(net)};")
    for name, (master, pins) in sorted(design.instances.items()):
        if not pins:
            continue
        connections = []
        for pin, bits in sorted(pins.items()):
            if broken and name == broken and pin == "SI":
                connections.append(f".{pin}(1'b0)")
            else:
                connections.append(f".{pin}({expression(bits)})")
        lines.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_models(design, path, model_dir):
    # the kit's models hold only RVT cells, so other flavours get renamed copies
    used = {master for master, pins in design.instances.values() if pins}
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise InputError(f"no cell models in {model_dir}")
    primitives = {}
    modules = {}
    for source in sources:
        with open(source) as stream:
            text = stream.read()
        for block in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive", text, re.S | re.M):
            primitives.setdefault(block.group(1), block.group(0))
        for block in re.finditer(r"^\s*module\s+(\w+)_ASAP7_75t_R\b.*?^\s*endmodule", text, re.S | re.M):
            modules.setdefault(block.group(1), block.group(0))
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    found = set()
    for master in sorted(used):
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not match:
            continue
        if match.group(1) not in modules:
            raise InputError(f"no model for {master}")
        text = modules[match.group(1)]
        if match.group(2) != "R":
            text = re.sub(rf"\b{match.group(1)}_ASAP7_75t_R\b", master, text, count=1)
        lines.append(text)
        found.add(master)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return used - found


def simulate(options, netlist_path, models_path, chains, work, tag):
    lengths = [len(chains[i]["flops"]) for i in range(CHAINS)]
    cycles = max(lengths) + 64
    generator = random.Random(2026)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_path = os.path.join(work, f"{tag}_pattern.hex")
    with open(pattern_path, "w") as stream:
        stream.write("\n".join(f"{word:04x}" for word in pattern) + "\n")
    macro_models = sorted(glob.glob(os.path.join(options.macro_models, "*.sv")))
    if not macro_models:
        raise InputError(f"no macro models in {options.macro_models}")
    files_path = os.path.join(work, f"{tag}_files.f")
    with open(files_path, "w") as stream:
        stream.write("\n".join([models_path] + macro_models + [netlist_path, options.bench]) + "\n")
    command = (shlex.split(options.simulator.format(files=files_path, top="scan_shift_tb"))
               + [f"+pattern={pattern_path}", f"+cycles={cycles}"])
    log_path = os.path.join(work, f"{tag}_sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    outputs = {}
    done = False
    with open(log_path) as stream:
        for line in stream:
            match = re.match(r"^SHIFT (\d+) ([01xXzZ]+)$", line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(2).lower().rjust(CHAINS, "0")
            elif line.strip() == "SHIFT DONE":
                done = True
    if result.returncode != 0 or not done or len(outputs) != cycles:
        raise InputError(f"the simulation did not finish (exit {result.returncode}), see {log_path}")

    def bit(cycle, chain):
        value = outputs[cycle][-chain - 1]
        return None if value in "xz" else int(value)

    results = {}
    for chain in range(CHAINS):
        length = lengths[chain]
        parity = chains[chain]["inversions"] % 2
        wrong = 0
        first = None
        for cycle in range(length, cycles):
            expected = ((pattern[cycle - length] >> chain) & 1) ^ parity
            if bit(cycle, chain) != expected:
                wrong += 1
                first = cycle if first is None else first
        results[chain] = (cycles - length, wrong, first)
    return results, log_path


def run(options, design, cells, work, tag, broken=None):
    chains = trace_chains(design, cells)
    netlist_path = os.path.join(work, f"{tag}_netlist.v")
    models_path = os.path.join(work, "cells.v")
    if broken:
        flops = chains[broken[0]]["flops"]
        write_verilog(design, netlist_path, broken=flops[len(flops) // 2])
    else:
        write_verilog(design, netlist_path)
    missing = write_models(design, models_path, options.cell_models)
    missing -= {"fakeregfile_64x64", "fakeram7_64x256"}
    if missing:
        raise InputError(f"no models for {', '.join(sorted(missing))}")
    lengths = read_report(options.report) if options.report else {}
    failures = []
    for index in range(CHAINS):
        if chains[index]["error"]:
            failures.append(f"chain {index}: {chains[index]['error']}")
        if lengths and lengths.get(index) != len(chains[index]["flops"]):
            failures.append(f"chain {index}: traced {len(chains[index]['flops'])} flops, "
                            f"the stitching report gives {lengths.get(index)}")
    results, log_path = simulate(options, netlist_path, models_path, chains, work, tag)
    print(f"{'chain':>5} {'clock':<9} {'length':>6} {'spares':>6} {'report':>6} {'inverts':>7} {'bits':>5} "
          f"{'wrong':>5}")
    spares = {}
    for index in range(CHAINS):
        compared, wrong, first = results[index]
        count = sum(1 for flop in chains[index]["flops"] if flop.startswith(SPARE_PREFIX))
        spares[chains[index]["clock"]] = spares.get(chains[index]["clock"], 0) + count
        print(f"{index:>5} {chains[index]['clock']:<9} {len(chains[index]['flops']):>6} {count:>6} "
              f"{lengths.get(index, '-'):>6} {'yes' if chains[index]['inversions'] % 2 else 'no':>7} "
              f"{compared:>5} {wrong:>5}")
        if wrong:
            failures.append(f"chain {index}: {wrong} of {compared} bits wrong, the first at shift cycle {first}")
    total = sum(len(chains[i]["flops"]) for i in range(CHAINS))
    flops = [name for name, (master, pins) in design.instances.items()
             if pins and master in cells and cells[master]["sequential"] and "CLK" in cells[master]["clocks"]
             and not any(direction == "output" and pin == "GCLK" for pin, direction in cells[master]["pins"].items())]
    print(f"flops on chains: {total} of {len(flops)}, simulation log {log_path}")
    print(f"spare flops on chains: {sum(spares.values())} "
          f"({', '.join(f'{clock} {count}' for clock, count in sorted(spares.items()))})")
    if total != len(flops):
        on_chains = {flop for chain in chains.values() for flop in chain["flops"]}
        missing = sorted(set(flops) - on_chains)
        failures.append(f"{len(flops) - total} flops are on no chain, such as {', '.join(missing[:3])}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: every chain shifts its pattern from scan_in to scan_out after its own length")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist.")
    parser.add_argument("design", help="stitched DEF or gate netlist")
    parser.add_argument("--top", default="kodiak_rdoq")
    parser.add_argument("--report", help="chain report of the stitching step")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for a file list and {top} for the bench's top")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--macro-models", default="tb/models")
    parser.add_argument("--cell-models", default=MODEL_DIR)
    parser.add_argument("--lib-dir", default=LIB_DIR)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--self-test", action="store_true",
                        help="run the check, then show that a copy with a broken chain fails")
    options = parser.parse_args()
    try:
        if not os.path.isfile(options.design):
            raise InputError(f"{options.design}: no such file")
        if not os.path.isfile(options.bench):
            raise InputError(f"{options.bench}: no such file")
        os.makedirs(options.work, exist_ok=True)
        libraries = ss_libraries(options.lib_dir)
        cells = read_liberty(libraries)
        if re.search(r"\.def$", options.design):
            design = read_def(options.design)
            kind = "DEF"
        else:
            design = read_netlist(options.design, options.top, libraries, options.work)
            kind = "netlist"
        print(f"check_scan_shift: {kind} {options.design} (design {design.name}), "
              f"{len(design.instances)} instances")
        result = run(options, design, cells, options.work, "good")
        if not options.self_test:
            return result
        if result != 0:
            print("self-test FAIL: the design itself does not pass")
            return 1
        print("--- bad netlist: chain 3 cut in the middle, its flop's SI tied low")
        bad = run(options, design, cells, options.work, "broken", broken=(3,))
        print(f"--- exit {bad}: " + ("fails as expected" if bad == 1 else "WRONG, expected 1"))
        print("self-test " + ("PASS" if bad == 1 else "FAIL"))
        return 0 if bad == 1 else 1
    except (InputError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"check_scan_shift: ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
