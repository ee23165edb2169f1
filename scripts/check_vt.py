#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

SLVT_LIMIT = 0.35
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}


class InputError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def kit_cells(lef_dir):
    lefs = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not lefs:
        raise InputError(f"no LEF files in {lef_dir}")
    classes = {}
    for lef in lefs:
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    classes[macro] = "CORE"
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[2] if words[1] == "CORE" and len(words) > 3 else words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return classes


# structural verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{}.,;:#=+\-*/~&|^!<>?@])
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor",
                "assign", "parameter", "localparam", "defparam", "specparam", "genvar", "integer", "timeunit",
                "timeprecision"}


def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return text


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        line += value.count("\n")
        position = match.end()
        if kind != "space":
            yield value, line


def statements(path):
    with open_text(path) as stream:
        text = strip_verilog(stream.read())
    current = []
    start = None
    for value, line in tokens(text, path):
        if start is None:
            start = line
        current.append(value)
        if value == ";" or (value in ("endmodule",) and len(current) == 1):
            yield current, start
            current = []
            start = None
    if current:
        raise InputError(f"{path}:{start}: statement without ';'")


def instance_body(rest):
    if len(rest) < 4 or not re.match(r"^[A-Za-z_\\]", rest[0]):
        return False
    index = 1
    if rest[index] == "[":
        if "]" not in rest:
            return False
        index = rest.index("]") + 1
    body = rest[index:-1]
    if not body or body[0] != "(" or body[-1] != ")" or rest[-1] != ";":
        return False
    depth = 0
    for position, value in enumerate(body):
        depth += value == "("
        depth -= value == ")"
        if depth < 0 or (depth == 0 and position < len(body) - 1):
            return False
        if value == "." and (position + 2 >= len(body) or body[position + 2] != "("):
            return False
    return depth == 0


def read_netlist(path):
    modules = {}
    module = None
    for words, line in statements(path):
        head = words[0]
        if head == "module":
            module = words[1]
            modules[module] = []
            continue
        if head == "endmodule":
            if module is None:
                raise InputError(f"{path}:{line}: endmodule outside a module")
            module = None
            if len(words) > 1:
                raise InputError(f"{path}:{line}: text after endmodule")
            continue
        if module is None:
            raise InputError(f"{path}:{line}: {' '.join(words[:4])} outside a module")
        if head in DECLARATIONS:
            continue
        if not (re.match(r"^[A-Za-z_\\]", head) and len(words) >= 4):
            raise InputError(f"{path}:{line}: cannot read {' '.join(words[:6])}")
        rest = words[1:]
        if rest[0] == "#":
            depth = 0
            for index, value in enumerate(rest[1:], 1):
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if not instance_body(rest):
            raise InputError(f"{path}:{line}: cannot read instance {' '.join(words[:6])}")
        modules[module].append((head, rest[0]))
    if module is not None:
        raise InputError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def netlist_counts(path, top):
    modules = read_netlist(path)
    if top is None:
        used = {cell for instances in modules.values() for cell, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise InputError(f"{path}: top module is not unique ({', '.join(tops) or 'none'}), give --top")
        top = tops[0]
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    counts = {}

    def walk(name, multiplicity, stack):
        if name in stack:
            raise InputError(f"{path}: module {name} instantiates itself")
        for cell, _ in modules[name]:
            if cell in modules:
                walk(cell, multiplicity, stack + [name])
            else:
                counts[cell] = counts.get(cell, 0) + multiplicity

    walk(top, 1, [])
    return top, counts


# def components

def def_counts(path):
    counts = {}
    declared = None
    found = 0
    design = None
    section = False
    pending = ""
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                    declared = int(words[1])
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if pending:
                    raise InputError(f"{path}:{number}: component without ';' before END COMPONENTS")
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry = pending.split()
            pending = ""
            if len(entry) < 4 or entry[0] != "-" or entry[-1] != ";":
                raise InputError(f"{path}:{number}: cannot read component {' '.join(entry[:5])}")
            counts[entry[2]] = counts.get(entry[2], 0) + 1
            found += 1
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if found != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {found} read")
    return design, counts


def measure(path, top, lef_dir):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    classes = kit_cells(lef_dir)
    if re.search(r"\.def(\.gz)?$", path):
        design, counts = def_counts(path)
        kind = "DEF"
    else:
        design, counts = netlist_counts(path, top)
        kind = "netlist"
    if not counts:
        raise InputError(f"{path}: no cells")

    tally = {name: 0 for name in FLAVOURS.values()}
    macros = {}
    physical = 0
    unknown = []
    for cell, count in sorted(counts.items()):
        if cell not in classes:
            unknown.append(cell)
            continue
        if classes[cell] == "BLOCK":
            macros[cell] = count
            continue
        match = CELL_NAME.match(cell)
        if not match:
            unknown.append(cell)
            continue
        if classes[cell] in PHYSICAL_CLASSES:
            physical += count
            continue
        tally[FLAVOURS[match.group(1)]] += count
    if unknown:
        raise InputError(f"{path}: unknown cells: {', '.join(unknown[:10])}")
    return kind, design, tally, macros, physical


def report(path, top, lef_dir):
    kind, design, tally, macros, physical = measure(path, top, lef_dir)
    logic = sum(tally.values())
    print(f"check_vt: {kind} {path} (design {design})")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name, count in tally.items():
        share = count / logic if logic else 0.0
        print(f"{name:8} {count:8d} {100 * share:6.2f}%")
    print(f"{'logic':8} {logic:8d}")
    print(f"physical-only cells (fill, tap, decap), not counted: {physical}")
    for cell, count in sorted(macros.items()):
        print(f"macro {cell}: {count}")
    if logic == 0:
        print("FAIL: no logic cells")
        return 1
    slvt = tally["SLVT"] / logic
    if slvt > SLVT_LIMIT:
        print(f"FAIL: SLVT is {100 * slvt:.2f}% of cells, above the specification's limit of {100 * SLVT_LIMIT:.0f}%")
        return 1
    print(f"PASS: SLVT is {100 * slvt:.2f}% of cells, limit {100 * SLVT_LIMIT:.0f}%")
    return 0


# self-test

def write_netlist(path, cells):
    lines = ["module tiny (a, y);", "  input a;", "  output y;"]
    for index, cell in enumerate(cells):
        lines.append(f"  {cell} \\u_cell[{index}] (.A(a), .Y(y));")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_def(path, cells, cut=False):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
    for index, cell in enumerate(cells):
        lines.append(f"    - u_cell_{index} {cell} + PLACED ( {index * 540} 0 ) N ;")
    if cut:
        lines[-1] = lines[-1].replace(" ;", "")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def self_test(folder, lef_dir):
    os.makedirs(folder, exist_ok=True)
    good = ["NAND2xp33_ASAP7_75t_SL"] * 3 + ["NAND2xp33_ASAP7_75t_L"] * 5 + ["INVx1_ASAP7_75t_R"] * 2
    cases = [
        ("good.v", lambda p: write_netlist(p, good), 0),
        ("good.def", lambda p: write_def(p, good + ["FILLERxp5_ASAP7_75t_R"] * 20), 0),
        ("slvt_over.v", lambda p: write_netlist(p, good + ["NAND2xp33_ASAP7_75t_SL"] * 2), 1),
        ("slvt_over.def", lambda p: write_def(p, good + ["BUFx2_ASAP7_75t_SL"] * 2), 1),
        ("unknown_cell.v", lambda p: write_netlist(p, good + ["NAND2xp33_ASAP7_75t_XL"]), 2),
        ("unknown_cell.def", lambda p: write_def(p, good + ["NAND9x1_ASAP7_75t_R"]), 2),
        ("cut_line.def", lambda p: write_def(p, good, cut=True), 2),
        ("bad_syntax.v", lambda p: open(p, "w").write("module tiny (a);\n  input a;\n  NAND2xp33_ASAP7_75t_R u1 .A(a);\nendmodule\n"), 2),
        ("missing.v", lambda p: None, 2),
    ]
    failed = 0
    for name, make, expected in cases:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)
        make(path)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), path, "--lef-dir", lef_dir],
                                capture_output=True, text=True)
        last = (result.stdout + result.stderr).strip().splitlines()[-1:] or [""]
        verdict = "as expected" if result.returncode == expected else "WRONG"
        failed += result.returncode != expected
        print(f"{name:18} exit {result.returncode} (expected {expected}) {verdict}: {last[0]}")
    print("self-test " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix of a netlist or DEF.")
    parser.add_argument("design", nargs="?", help="gate netlist (.v) or DEF (.def, .def.gz)")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--self-test", metavar="DIR", help="write bad inputs to DIR and show that each fails")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.self_test, args.lef_dir)
        if not args.design:
            parser.error("give a netlist or DEF")
        return report(args.design, args.top, args.lef_dir)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"check_vt: ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
