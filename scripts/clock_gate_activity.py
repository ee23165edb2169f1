#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import MODEL_DIR, write_models  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
RELAY = re.compile(r"^(BUF|HB|CKBUF)")
SRAM_CLOCKS = {"fakeregfile_64x64": ("rclk", "wclk"), "fakeram7_64x256": ("clk",)}
INSERTED = re.compile(r"^clockgate\$_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class InputError(Exception):
    pass


# netlist

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens

    def next(self):
        if self.position >= len(self.tokens):
            raise InputError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise InputError(f"{self.path}: '{wanted}' expected, found '{token}' (token {self.position})")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        while self.peek() is not None:
            token = self.next()
            if token != "module":
                continue
            if self.top is not None:
                raise InputError(f"{self.path}: more than one module, a flat netlist is expected")
            self.top = unescape(self.next())
            while self.next() != ";":
                pass
            self.parse_body()
        if self.top is None:
            raise InputError(f"{self.path}: no module")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def parse_body(self):
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                if self.peek() in ("wire", "logic", "reg"):
                    self.next()
                bounds = self.parse_range()
                while True:
                    name = unescape(self.next())
                    self.widths[name] = bounds
                    if token in ("input", "output", "inout"):
                        self.ports[name] = token
                    separator = self.next()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise InputError(f"{self.path}: cannot read the declaration of {name}")
            elif token == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise InputError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.add_instance(f"assign:{target}", "assign", {"A": [source], "Y": [target]})
            else:
                self.parse_instance(unescape(token))

    def parse_instance(self, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.next()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = unescape(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.add_instance(name, cell, pins)

    def parse_expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise InputError(f"{self.path}: cannot read a concatenation")
        if "'" in token:
            size, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = value[0].lower()
            width = int(size) if size else len(digits)
            if base == "b":
                digits = digits.rjust(width, "0")[-width:]
                return [f"1'b{digit.lower()}" for digit in digits]
            number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = unescape(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        bounds = self.widths.get(name)
        if bounds is None:
            return [name]
        step = -1 if bounds[0] >= bounds[1] else 1
        return [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]

    def add_instance(self, name, cell, pins):
        if name in self.instances:
            raise InputError(f"{self.path}: instance {name} twice")
        self.instances[name] = (cell, pins)
        for pin, bits in pins.items():
            for bit in bits:
                if self.is_output(cell, pin):
                    self.drivers.setdefault(bit, []).append((name, pin))
                else:
                    self.loads.setdefault(bit, []).append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        if cell in SRAM_CLOCKS:
            return pin in ("rdata_out", "rd_out")
        return pin in ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "S")


# gates and what they clock

class Gate:
    def __init__(self, name, enable, clock, clock_port):
        self.name = name
        self.enable = enable
        self.clock = clock
        self.clock_port = clock_port
        self.inserted = bool(INSERTED.match(name))
        self.flops = []
        self.srams = []


def register_name(instance):
    name = re.sub(r"\$_[A-Za-z0-9_]*$", "", instance)
    path, _, leaf = name.rpartition(".")
    indices = re.findall(r"\[(\d+)\]", leaf)
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    return (f"{path}.{leaf}" if path else leaf), (indices[0] if len(indices) > 1 else None)


def register_words(netlist_flops):
    words = {}
    for flop in netlist_flops:
        base, word = register_name(flop)
        words.setdefault(base, set()).add(word)
    return words


def register_labels(flops, words):
    # a group that holds one word of a register array is named with that word's index
    members = {}
    for flop in flops:
        base, word = register_name(flop)
        members.setdefault(base, []).append(word)
    labels = {}
    for base, group_words in members.items():
        if len(set(group_words)) == 1 and group_words[0] is not None and len(words[base]) > 1:
            labels[f"{base}[{group_words[0]}]"] = len(group_words)
        else:
            labels[base] = len(group_words)
    return labels


def trace_clock(netlist, gate):
    problems = []
    pending = [gate.clock]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for instance, pin in netlist.loads.get(bit, []):
            cell, pins = netlist.instances[instance]
            if FLOP.match(cell) and pin == "CLK":
                gate.flops.append(instance)
            elif cell in SRAM_CLOCKS and pin in SRAM_CLOCKS[cell]:
                gate.srams.append(f"{instance}.{pin}")
            elif (RELAY.match(cell) and pin == "A") or cell == "assign":
                pending += pins["Y"]
            elif GATE.match(cell) and pin == "CLK":
                problems.append(f"gate {gate.name} clocks gate {instance}, which this table does not follow")
            else:
                problems.append(f"gate {gate.name}: its clock reaches pin {pin} of {instance} ({cell})")
    if not gate.flops and not gate.srams and not problems:
        problems.append(f"gate {gate.name}: GCLK ({gate.clock}) drives no flip-flop and no SRAM clock pin")
    return problems


def find_gates(netlist):
    gates = []
    problems = []
    for name, (cell, pins) in netlist.instances.items():
        if not GATE.match(cell):
            continue
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if len(pins.get(pin, [])) != 1:
                raise InputError(f"gate {name} has no single net on {pin}")
        gate = Gate(name, pins["ENA"][0], pins["GCLK"][0], clock_port(netlist, pins["CLK"][0]))
        problems += trace_clock(netlist, gate)
        gates.append(gate)
    if not gates:
        raise InputError(f"{netlist.path}: no clock gate (ICG cell)")
    if problems:
        raise InputError("; ".join(problems))
    gates.sort(key=lambda gate: (gate.inserted, natural_key(gate.name)))
    return gates


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def all_flops(netlist):
    return [name for name, (cell, pins) in netlist.instances.items() if FLOP.match(cell)]


# RTL names of units and enables

class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = set(re.findall(r"\b(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", text))
        self.assigns = {}
        for target, expression in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", text):
            self.assigns[target] = " ".join(expression.split())
        self.loops = dict((label, variable) for variable, label in
                          re.findall(r"for\s*\(\s*genvar\s+(\w+)[^)]*\)\s*begin\s*:\s*(\w+)", text))
        self.labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", text))
        self.instances = {}
        self.text = text


def read_rtl(directory):
    sources = {}
    for path in sorted(glob.glob(os.path.join(directory, "*.sv"))):
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            sources[match.group(1)] = Module(match.group(1), match.group(2))
    if not sources:
        raise InputError(f"no RTL modules in {directory}")
    names = "|".join(sorted(sources, key=len, reverse=True))
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    pattern = re.compile(rf"\b({names})\s*{parameters}(\w+)\s*\(((?:[^;]|\([^;]*\))*?)\)\s*;", re.S)
    for module in sources.values():
        for kind, instance, body in pattern.findall(module.text):
            connections = {port: " ".join(expression.split())
                           for port, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body)}
            module.instances[instance] = (kind, connections)
    return sources


class Scope:
    def __init__(self, path, module, parent, instance):
        self.path = path
        self.module = module
        self.parent = parent
        self.instance = instance


def resolve_scope(rtl, top, path):
    scope = Scope("", rtl[top], None, None)
    values = {}
    walked = []
    for part in path:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", part)
        if not match:
            return None
        name, index = match.group(1), match.group(2)
        walked.append(part)
        if name in scope.module.loops and index is not None:
            values[scope.module.loops[name]] = index
            continue
        if name in scope.module.labels and index is None:
            continue
        if name not in scope.module.instances:
            return None
        kind, connections = scope.module.instances[name]
        if kind not in rtl:
            return None
        scope = Scope(".".join(walked), rtl[kind], scope, (name, connections, dict(values)))
        values = {}
    return scope


def substitute(expression, values):
    for variable, value in values.items():
        expression = re.sub(rf"\b{variable}\b", value, expression)
    return expression


def rtl_enable(rtl, top, gate_path):
    # from the wrapper's enable pin out through module ports to the signal that the RTL names
    scope = resolve_scope(rtl, top, gate_path.split("."))
    if scope is None or "enable" not in scope.instance[1]:
        return None
    expression = substitute(scope.instance[1]["enable"], scope.instance[2])
    scope = scope.parent
    while re.fullmatch(r"\w+", expression) and expression in scope.module.ports and scope.parent is not None:
        name, connections, values = scope.instance
        if expression not in connections:
            break
        expression = substitute(connections[expression], values)
        scope = scope.parent
    if re.fullmatch(r"\w+", expression) and expression in scope.module.assigns:
        expression = f"{expression} = {scope.module.assigns[expression]}"
    return expression, scope.path or top


def register_scope(rtl, top, register, found={}):
    # the RTL instance that holds a register: its path and module
    if register not in found:
        path = register.split(".")[:-1]
        scope = resolve_scope(rtl, top, path)
        while scope is None and path:
            path = path[:-1]
            scope = resolve_scope(rtl, top, path)
        found[register] = (scope.path, scope.module.name) if scope else ("", top)
    return found[register]


# the monitor and its simulation

MONITOR = """\
`timescale 1ns/1ps
module {top};

  {bench} bench ();

  localparam int GATES = {count};
  localparam int CLOCKS = {clocks};

  realtime window_start = -1.0;
  logic [GATES-1:0] enable;
  logic [GATES-1:0] enable_last;
  logic [GATES-1:0] enable_before;
  realtime changed_at [GATES];
  longint open_edges [GATES];
  longint unknown_edges [GATES];
  longint clock_edges [GATES];
  longint edges [CLOCKS];
  realtime first_edge [CLOCKS];
  realtime last_edge [CLOCKS];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      changed_at[g] = -1.0;
      open_edges[g] = 0;
      unknown_edges[g] = 0;
      clock_edges[g] = 0;
    end
    for (int c = 0; c < CLOCKS; c++) begin
      edges[c] = 0;
      first_edge[c] = -1.0;
      last_edge[c] = -1.0;
    end
  end

  always @(posedge bench.dut.{reset})
    if (window_start < 0.0)
      window_start = $realtime;

  function automatic logic counted();
    return window_start >= 0.0 && $realtime > window_start;
  endfunction

  // an enable that changes in the time step of the edge is taken at its value from before that step
  function automatic void sample(input int g);
    logic value;
    value = (changed_at[g] == $realtime) ? enable_before[g] : enable_last[g];
    if (value === 1'b1)
      open_edges[g]++;
    else if (value !== 1'b0)
      unknown_edges[g]++;
  endfunction

  function automatic void count_edge(input int c);
    edges[c]++;
    if (first_edge[c] < 0.0)
      first_edge[c] = $realtime;
    last_edge[c] = $realtime;
  endfunction

{gates}

{clock_blocks}

  final begin
{clock_lines}
    for (int g = 0; g < GATES; g++)
      $display("GATE %0d open %0d clocked %0d unknown %0d", g, open_edges[g], clock_edges[g], unknown_edges[g]);
    $display("GATE_END %0d", GATES);
  end

endmodule
"""


def clock_port(netlist, bit):
    seen = set()
    while bit not in netlist.ports:
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1 or bit in seen:
            raise InputError(f"the clock net {bit} of a gate does not come from an input port")
        seen.add(bit)
        instance, pin = drivers[0]
        cell, pins = netlist.instances[instance]
        if not (RELAY.match(cell) or cell == "assign"):
            raise InputError(f"the clock net {bit} of a gate is driven by {instance} ({cell})")
        bit = pins["A"][0]
    return bit


def write_monitor(netlist, gates, path, top, bench, reset):
    clocks = sorted({gate.clock_port for gate in gates}, key=lambda name: (name != "clk", name))
    blocks = []
    for index, gate in enumerate(gates):
        instance = f"bench.dut.{escaped(gate.name)}"
        blocks += [
            f"  assign enable[{index}] = {instance}.ENA;",
            f"  always @(enable[{index}]) begin",
            f"    if ($realtime > changed_at[{index}]) begin",
            f"      enable_before[{index}] = enable_last[{index}];",
            f"      changed_at[{index}] = $realtime;",
            "    end",
            f"    enable_last[{index}] = enable[{index}];",
            "  end",
            f"  always @(posedge {instance}.GCLK)",
            "    if (counted())",
            f"      clock_edges[{index}]++;",
            "",
        ]
    clock_blocks = []
    clock_lines = []
    for number, clock in enumerate(clocks):
        members = [str(index) for index, gate in enumerate(gates) if gate.clock_port == clock]
        clock_blocks += [
            f"  always @(posedge bench.dut.{escaped(clock)})",
            "    if (counted()) begin",
            f"      count_edge({number});",
        ]
        clock_blocks += [f"      sample({index});" for index in members]
        clock_blocks += ["    end", ""]
        clock_lines.append(f'    $display("GATE_CLOCK {clock} %0d edges from %0.3f ns to %0.3f ns", '
                           f'edges[{number}], first_edge[{number}], last_edge[{number}]);')
    with open(path, "w") as stream:
        stream.write(MONITOR.format(top=top, bench=bench, count=len(gates), clocks=len(clocks), reset=reset,
                                    gates="\n".join(blocks).rstrip(), clock_blocks="\n".join(clock_blocks).rstrip(),
                                    clock_lines="\n".join(clock_lines)))


def write_files(options, netlist, work):
    class Cells:
        instances = netlist.instances

    models = os.path.join(work, "cells.v")
    missing = write_models(Cells, models, options.cell_models)
    missing -= set(SRAM_CLOCKS) | {"assign"}
    if missing:
        raise InputError(f"no models for {', '.join(sorted(missing))}")
    macros = sorted(glob.glob(os.path.join(options.macro_models, "*.sv")))
    if not macros:
        raise InputError(f"no macro models in {options.macro_models}")
    monitor = os.path.join(work, "monitor.sv")
    files = os.path.join(work, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join([models] + macros + [os.path.abspath(netlist.path), options.bench, monitor]) + "\n")
    return files, monitor


def simulate(options, files, work):
    command = shlex.split(options.simulator.format(files=files, top=options.monitor_top)) + options.plusargs.split()
    log_path = os.path.join(work, "workload.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError(f"the simulation could not run: {error}")
    print(f"simulation: exit {result.returncode} after {time.time() - start:.0f} s, log {log_path}")
    with open(log_path + ".cmd", "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
    if result.returncode != 0:
        raise InputError(f"the simulation ended with exit {result.returncode}, see {log_path}")
    return log_path


def read_log(path, gates):
    clocks = {}
    rows = {}
    end = None
    passed = False
    failed = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            elif line == "BENCH FAIL" or line.startswith("ERROR"):
                failed.append(line)
            match = re.match(r"^GATE_CLOCK (\S+) (\d+) edges from ([-\d.]+) ns to ([-\d.]+) ns$", line)
            if match:
                clocks[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
            match = re.match(r"^GATE (\d+) open (\d+) clocked (\d+) unknown (\d+)$", line)
            if match:
                rows[int(match.group(1))] = tuple(int(match.group(n)) for n in (2, 3, 4))
            match = re.match(r"^GATE_END (\d+)$", line)
            if match:
                end = int(match.group(1))
    problems = []
    if failed:
        problems.append(f"the bench failed: {failed[0]}")
    if not passed:
        problems.append("the bench printed no BENCH PASS")
    for clock in sorted({gate.clock_port for gate in gates}):
        if clocks.get(clock, (0,))[0] == 0:
            problems.append(f"no counted edges of {clock}")
    if end != len(gates) or sorted(rows) != list(range(len(gates))):
        problems.append(f"counts for {len(rows)} of {len(gates)} gates")
    if problems:
        raise InputError(f"{path}: " + "; ".join(problems))
    for index, (opened, clocked, unknown) in rows.items():
        name = gates[index].name
        if unknown:
            problems.append(f"{name}: enable unknown at {unknown} edges")
        if opened != clocked:
            problems.append(f"{name}: enable 1 at {opened} edges but {clocked} gated clock edges")
        if opened > clocks[gates[index].clock_port][0]:
            problems.append(f"{name}: open at more edges than its clock has")
    if problems:
        raise InputError(f"{path}: " + "; ".join(problems))
    return clocks, rows


# the table

def inserted_enable(netlist, rtl, top, net):
    # an enable taken straight from a register, perhaps inverted, is named by the RTL's assign of it
    inverted = False
    bit = net
    for _ in range(16):
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        cell, pins = netlist.instances[instance]
        if FLOP.match(cell):
            inverted ^= pin == "QN"
            register = re.sub(r"\$_[A-Za-z0-9_]*$", "", instance)
            path, _, leaf = register.rpartition(".")
            expression = ("~" if inverted else "") + leaf
            scope = resolve_scope(rtl, top, path.split(".")) if path else None
            if scope is not None:
                for target, assigned in scope.module.assigns.items():
                    if assigned.replace(" ", "") == expression:
                        return f"{target} = {expression}", path
            return expression, path or top
        if cell.startswith(("INV", "CKINV")):
            inverted = not inverted
        elif not (RELAY.match(cell) or cell == "assign"):
            return None
        bit = pins["A"][0]
    return None


def scope_totals(rtl, top, netlist_flops):
    totals = {}
    for flop in netlist_flops:
        scope = register_scope(rtl, top, register_name(flop)[0])[0]
        totals[scope] = totals.get(scope, 0) + 1
    return totals


def clocked_text(registers, totals, rtl, top):
    # an RTL instance whose registers are all behind the gate is named once
    by_scope = {}
    for name, bits in registers.items():
        by_scope.setdefault(register_scope(rtl, top, name)[0], {})[name] = bits
    whole = []
    parts = []
    for scope, members in sorted(by_scope.items(), key=lambda item: natural_key(item[0])):
        count = sum(members.values())
        if scope and len(members) > 1 and totals.get(scope) == count:
            whole.append((f"every register of ``{scope}``", count))
        else:
            parts += [(f"``{name}``", bits) for name, bits in members.items()]
    parts.sort(key=lambda item: -item[1])
    items = whole + parts
    shown = [f"{text} ({bits})" for text, bits in items[:4]]
    if len(items) > 4:
        shown[3:] = [f"{len(items) - 3} more registers ({sum(bits for _, bits in items[3:])})"]
    return ", ".join(shown)


def gate_range(names):
    numbers = sorted(int(name.rsplit("_", 1)[1]) for name in names)
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    text = ", ".join(f"``clockgate$_{low}``" if low == high else
                     f"``clockgate$_{low}`` and ``clockgate$_{high}``" if high == low + 1 else
                     f"``clockgate$_{low}`` to ``clockgate$_{high}``" for low, high in runs)
    return f"{text} ({len(numbers)})" if len(numbers) > 1 else text


def describe(netlist, gates, clocks, rows, rtl):
    top = netlist.top
    netlist_flops = all_flops(netlist)
    totals = scope_totals(rtl, top, netlist_flops)
    words = register_words(netlist_flops)
    groups = []
    inserted = {}
    for index, gate in enumerate(gates):
        opened = rows[index][0]
        edges = clocks[gate.clock_port][0]
        if gate.inserted:
            entry = inserted.setdefault(gate.enable, {"names": [], "flops": [], "open": set(), "srams": [],
                                                      "clock": gate.clock_port, "edges": edges})
            entry["names"].append(gate.name)
            entry["flops"] += gate.flops
            entry["open"].add(opened)
            entry["srams"] += gate.srams
            continue
        registers = register_labels(gate.flops, words)
        units = {register_scope(rtl, top, name)[1] for name in registers}
        units |= {register_scope(rtl, top, pin.rpartition(".")[0])[1] for pin in gate.srams}
        rtl_path = re.sub(r"\.u_icg$", "", gate.name)
        found = rtl_enable(rtl, top, rtl_path)
        if found is None:
            raise InputError(f"gate {gate.name}: no clock gate wrapper of that name in the RTL")
        groups.append({"gate": f"``{rtl_path}``", "units": units, "enable": found, "registers": registers,
                       "srams": gate.srams, "flops": len(gate.flops), "open": opened, "edges": edges,
                       "clock": gate.clock_port, "count": 1})
    for net, entry in sorted(inserted.items(), key=lambda item: min(natural_key(n) for n in item[1]["names"])):
        if len(entry["open"]) != 1:
            raise InputError(f"the gates on enable net {net} differ in their counts")
        registers = register_labels(entry["flops"], words)
        units = {register_scope(rtl, top, name)[1] for name in registers}
        found = inserted_enable(netlist, rtl, top, net)
        if found is None:
            largest = max(registers.items(), key=lambda item: (item[1], item[0]))[0]
            found = (f"load enable of {largest}", None)
        groups.append({"gate": gate_range(entry["names"]), "units": units, "enable": found,
                       "registers": registers, "srams": entry["srams"],
                       "flops": len(entry["flops"]), "open": entry["open"].pop(),
                       "edges": entry["edges"], "clock": entry["clock"], "count": len(entry["names"]), "net": net})
    for group in groups:
        group["text"] = clocked_text(group["registers"], totals, rtl, top)
        group["text"] = ", ".join(filter(None, [group["text"]] + [f"``{pin}``" for pin in group["srams"]]))
    return groups


def enable_text(group, top):
    expression, scope = group["enable"]
    if expression.startswith("load enable of "):
        text = f"load enable of ``{expression[15:]}``"
    else:
        text = f"``{expression}``"
        if scope and scope != top:
            text += f" in ``{scope}``"
    if group.get("net"):
        text += f" (net ``{group['net']}``)"
    return text


def share(opened, edges):
    if opened == 0:
        return "0 (never)"
    if opened == edges:
        return "100 (every edge)"
    return f"{100.0 * opened / edges:.1f}"


def write_table(path, label, digest, groups, gates, flop_total, clocks, plusargs, script, top):
    gated = sum(group["flops"] for group in groups)
    weighted = sum(group["flops"] * group["open"] / group["edges"] for group in groups) / gated if gated else 0.0
    srams = sum(len(group["srams"]) for group in groups)
    inserted = sum(group["count"] for group in groups if group.get("net"))
    order = sorted(clocks.items(), key=lambda item: item[0] != "clk")
    windows = " and ".join(f"{edges} rising edges of ``{clock}`` from {first:.3f} ns to {last:.3f} ns"
                           for clock, (edges, first, last) in order)
    source = (f"The table is generated by ``{script}`` from the synthesized netlist ``{label}`` (sha256 {digest}). "
              "Each row gives a clock gate of the netlist, the flip-flops or SRAM clock pins behind its gated clock, "
              "and the share of the rising edges of its clock at which its enable was 1. The shares come from a "
              f"gate-level simulation of that netlist by the testbench's ``{plusargs}`` run, which printed BENCH "
              f"PASS. The edges were counted after ``rst_n`` was released, {windows}, the last edge before the run "
              "finished.")
    grouping = (f"The {inserted} gates that synthesis inserted (``clockgate$_N``) are grouped by their enable net, "
                "one row a net, and their enable is named by the register that holds the most bits behind it "
                "unless the net comes straight from a register. Their test enable is tied low in this netlist. "
                "The total weights each gate's share by its flip-flops, so the SRAM clock pins do not count in it.")
    lines = [
        f".. generated by {script} (make clock-gate-table); do not edit",
        "",
        textwrap.fill(source, width=115, break_long_words=False, break_on_hyphens=False),
        "",
        textwrap.fill(grouping, width=115, break_long_words=False, break_on_hyphens=False),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Gate",
        "     - Unit",
        "     - Enable",
        "     - Flip-flops or SRAM pin",
        "     - Open (%)",
    ]
    for group in groups:
        clock = "" if group["clock"] == "clk" else f" of ``{group['clock']}``"
        lines += [
            f"   * - {group['gate']}",
            f"     - {', '.join(sorted(group['units']))}",
            f"     - {enable_text(group, top)}",
            f"     - {group['text']}",
            f"     - {share(group['open'], group['edges'])}{clock}",
        ]
    lines += [
        f"   * - Total: {len(gates)} gates",
        "     -",
        "     -",
        f"     - {gated} of {flop_total} flip-flops, and {srams} SRAM clock pins",
        f"     - {100.0 * weighted:.1f}, weighted by flip-flops",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return gated, weighted


# self-test

def self_test(netlist, gates, work):
    failures = []

    broken = os.path.join(work, "self_test_undriven.v")
    victim = gates[0]
    with open(netlist.path) as stream:
        text = stream.read()
    pattern = re.compile(rf"({re.escape(escaped(victim.name))}\s*\([^;]*?\.GCLK\()[^)]*\)", re.S)
    altered, replaced = pattern.subn(r"\1self_test_floating)", text, count=1)
    if not replaced:
        raise InputError(f"self-test: cannot find the GCLK pin of {victim.name}")
    with open(broken, "w") as stream:
        stream.write(altered)
    try:
        find_gates(Netlist(broken))
        failures.append(f"a netlist in which the GCLK of {victim.name} drives nothing was accepted")
    except InputError as error:
        if "drives no flip-flop" in str(error):
            print(f"rejected as expected (GCLK of {victim.name} drives nothing): {error}")
        else:
            failures.append(f"a netlist in which the GCLK of {victim.name} drives nothing was rejected for "
                            f"another reason: {error}")

    header = ["run workload: a made-up log", "BENCH PASS"]
    windows = [f"GATE_CLOCK {clock} 100 edges from 10.000 ns to 126.412 ns"
               for clock in sorted({gate.clock_port for gate in gates})]
    counts = [f"GATE {index} open 50 clocked 50 unknown 0" for index in range(len(gates))]
    closing = [f"GATE_END {len(gates)}"]
    cases = {
        "complete": header + windows + counts + closing,
        "no counts": header + windows,
        "one gate's count missing": header + windows + counts[:1] + counts[2:] + closing,
        "no BENCH PASS": header[:1] + windows + counts + closing,
        "a bench failure": header + ["BENCH FAIL"] + windows + counts + closing,
        "no clock window": header + counts + closing,
        "open edges without gated clock edges": header + windows + ["GATE 0 open 50 clocked 0 unknown 0"]
        + counts[1:] + closing,
        "an unknown enable": header + windows + ["GATE 0 open 50 clocked 50 unknown 3"] + counts[1:] + closing,
    }
    log = os.path.join(work, "self_test.log")
    for label, content in cases.items():
        with open(log, "w") as stream:
            stream.write("\n".join(content) + "\n")
        try:
            read_log(log, gates)
            message = None
        except InputError as error:
            message = str(error)
        if label == "complete" and message:
            failures.append(f"a complete log was rejected: {message}")
        elif label != "complete" and not message:
            failures.append(f"a log with {label} was accepted")
        elif message:
            print(f"rejected as expected ({label}): {message[:160]}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: the table generator rejects each faulty netlist and log")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock gates of a synthesized netlist and their workload activity.")
    parser.add_argument("netlist")
    parser.add_argument("--label", help="how the table names the netlist (default: its path)")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="doc/clock_gates.rst")
    parser.add_argument("--work", default="build/clock_gates")
    parser.add_argument("--simulator", help="simulator command, with {files} for a file list and {top} for the top")
    parser.add_argument("--log", help="read the log of an earlier run instead of simulating")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=1.176")
    parser.add_argument("--bench", default="tb/kodiak_rdoq_tb.sv")
    parser.add_argument("--bench-top", default="kodiak_rdoq_tb")
    parser.add_argument("--monitor-top", default="clock_gate_monitor")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--macro-models", default="tb/models")
    parser.add_argument("--cell-models", default=MODEL_DIR)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()

    try:
        if not os.path.isfile(options.netlist):
            raise InputError(f"{options.netlist}: no such netlist")
        os.makedirs(options.work, exist_ok=True)
        netlist = Netlist(options.netlist)
        gates = find_gates(netlist)
        flops = all_flops(netlist)
        print(f"{options.netlist}: {len(gates)} clock gates, {sum(len(gate.flops) for gate in gates)} of "
              f"{len(flops)} flip-flops and {sum(len(gate.srams) for gate in gates)} SRAM clock pins behind them")
        if options.self_test:
            return self_test(netlist, gates, options.work)

        rtl = read_rtl(options.rtl)
        files, monitor = write_files(options, netlist, options.work)
        write_monitor(netlist, gates, monitor, options.monitor_top, options.bench_top, options.reset)
        with open(os.path.join(options.work, "gates.json"), "w") as stream:
            json.dump([{"index": index, "name": gate.name, "clock": gate.clock_port, "enable": gate.enable,
                        "flops": gate.flops, "srams": gate.srams} for index, gate in enumerate(gates)], stream,
                      indent=1)
        if options.log:
            log_path = options.log
        elif options.simulator:
            log_path = simulate(options, files, options.work)
        else:
            raise InputError("give --simulator or --log")

        clocks, rows = read_log(log_path, gates)
        groups = describe(netlist, gates, clocks, rows, rtl)
        with open(options.netlist, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()[:16]
        script = os.path.relpath(os.path.abspath(__file__), os.getcwd())
        gated, weighted = write_table(options.out, options.label or options.netlist, digest, groups, gates,
                                      len(flops), clocks, options.plusargs.split()[0], script, netlist.top)
        print(f"{options.out}: {len(groups)} rows, {gated} of {len(flops)} flip-flops gated, "
              f"{100.0 * weighted:.1f}% open weighted by flip-flops, from {log_path}")
    except InputError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
