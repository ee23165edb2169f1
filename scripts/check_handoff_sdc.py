#!/usr/bin/env python3
"""Timing of the hand-off set under a hand-off SDC against the same netlist and SPEF under the project's SDC.

The reference times the hand-off netlist and SPEF at one corner with the mode's SDC from constraints/, which
measures the port budgets' reference register on the built clock tree. The hand-off SDC is then read in a session
of its own, with nothing else sourced, and must give the block's worst setup and hold slack and every port's worst
setup and hold slack within the tolerance of the reference, and leave as many register clock pins without a rising
clock edge.
"""

import argparse
import csv
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SIDES = ("setup", "hold")
HELPER = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_tree_built|-reference_pin", re.M)


class CheckError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"unparsed number '{text}' in {where}")
    if value != value or abs(value) > 1e9:
        raise CheckError(f"unparsed number '{text}' in {where}")
    return value


def read_table(path):
    """{'worst': (setup, hold), 'ports': {name: (setup, hold)}, 'unclocked': (count, total)}"""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    table = {"ports": {}}
    with open(path) as text:
        rows = list(csv.reader(text, delimiter="\t"))
    if not rows or rows[0][:2] != ["kind", "name"]:
        raise CheckError(f"{path} is no slack table")
    for index, row in enumerate(rows[1:], start=2):
        where = f"{path} line {index}"
        if len(row) != 4:
            raise CheckError(f"{where} has {len(row)} fields, not 4")
        kind, name, setup, hold = row
        if kind == "worst":
            table["worst"] = (number(setup, where), number(hold, where))
        elif kind == "port":
            table["ports"][name] = tuple(number(value, where) if value else None for value in (setup, hold))
        elif kind == "unclocked":
            table["unclocked"] = (int(number(setup, where)), int(number(hold, where)))
        else:
            raise CheckError(f"{where} has an unknown kind '{kind}'")
    for key in ("worst", "unclocked"):
        if key not in table:
            raise CheckError(f"{path} has no {key} row")
    if not table["ports"]:
        raise CheckError(f"{path} has no port rows")
    return table


def run_timing(args, role, sdc, table, log):
    for path in (args.netlist, args.spef, sdc):
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    environment = {**os.environ, "HANDOFF_ROLE": role, "HANDOFF_CORNER": args.corner,
                   "HANDOFF_NETLIST": args.netlist, "HANDOFF_SPEF": args.spef, "HANDOFF_TABLE": table,
                   "HANDOFF_MODE_SDC" if role == "reference" else "HANDOFF_SDC": sdc}
    if os.path.exists(table):
        os.remove(table)
    with open(log, "w") as out:
        result = subprocess.run(f"{args.sta} {os.path.join(HERE, 'handoff_sdc.tcl')}", shell=True,
                                env=environment, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"timing run failed (exit {result.returncode}), see {log}")
    return read_table(table)


def compare(reference, handoff, tolerance):
    """Rows of the block's worst slacks and the failures, block and ports."""
    rows, failures = [], []
    for index, side in enumerate(SIDES):
        expected, found = reference["worst"][index], handoff["worst"][index]
        passed = abs(found - expected) <= tolerance
        rows.append((f"worst {side} slack", expected, found, "PASS" if passed else "FAIL"))
        if not passed:
            failures.append(f"worst {side} slack {found:.3f} with the hand-off SDC, {expected:.3f} with the "
                            f"project's, {abs(found - expected):.3f} ps apart")

    largest = (0.0, "-", "")
    for name in sorted(set(reference["ports"]) | set(handoff["ports"])):
        for index, side in enumerate(SIDES):
            expected = reference["ports"].get(name, (None, None))[index]
            found = handoff["ports"].get(name, (None, None))[index]
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                which = "the hand-off SDC" if expected is None else "the project's constraints"
                failures.append(f"{name} {side} slack is timed with {which} only")
                continue
            difference = abs(found - expected)
            if difference > largest[0]:
                largest = (difference, name, side)
            if difference > tolerance:
                failures.append(f"{name} {side} slack {found:.3f} with the hand-off SDC, {expected:.3f} with the "
                                f"project's, {difference:.3f} ps apart")
    if reference["unclocked"] != handoff["unclocked"]:
        failures.append(f"{handoff['unclocked'][0]} register clock pins get no rising clock edge with the hand-off "
                        f"SDC, {reference['unclocked'][0]} with the project's")
    return rows, largest, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("reference", "compare"))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=("ss", "ff"))
    parser.add_argument("--work", required=True, help="folder for the tables and logs")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--spef", required=True, help="hand-off SPEF")
    parser.add_argument("--sdc", required=True, help="the mode's SDC (reference) or the hand-off SDC (compare)")
    parser.add_argument("--reference", help="reference table; by default the one in the work folder")
    parser.add_argument("--label", default="", help="name of the hand-off SDC's table in the work folder")
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()

    case = f"{args.mode} {args.corner.upper()}"
    os.makedirs(args.work, exist_ok=True)
    reference_table = args.reference or os.path.join(args.work, f"reference_{args.mode}_{args.corner}.tsv")

    if args.action == "reference":
        # the table takes its name only once complete, since make keeps it
        try:
            run_timing(args, "reference", args.sdc, reference_table + ".part",
                       os.path.join(args.work, f"reference_{args.mode}_{args.corner}.log"))
            os.replace(reference_table + ".part", reference_table)
        except (OSError, CheckError) as error:
            print(f"FAIL {case} reference: {error}")
            return 1
        print(f"reference {case}: {reference_table}")
        return 0

    name = f"{args.label or 'handoff'}_{args.mode}_{args.corner}"
    try:
        reference = read_table(reference_table)
        if not os.path.isfile(args.sdc):
            raise CheckError(f"missing file {args.sdc}")
        with open(args.sdc) as text:
            source = text.read()
        if not source.startswith("# generated by "):
            raise CheckError(f"{args.sdc} does not say that it is generated")
        helper = HELPER.search(source)
        if helper:
            raise CheckError(f"{args.sdc} still uses the sign-off helper ('{helper.group(0).strip()}')")
        handoff = run_timing(args, "handoff", args.sdc, os.path.join(args.work, f"{name}.tsv"),
                             os.path.join(args.work, f"{name}.log"))
    except (OSError, CheckError) as error:
        print(f"FAIL {case}: {error}")
        print(f"hand-off SDC check {case}: FAIL, could not time the hand-off SDC")
        return 1

    rows, largest, failures = compare(reference, handoff, args.tolerance_ps)
    print(f"{args.sdc} at {case} against the project's SDC, in ps: project's, hand-off, difference")
    for label, expected, found, verdict in rows:
        print(f"{case:9} {label:18} {expected:9.3f} {found:9.3f} {found - expected:+7.3f}  {verdict}")
    print(f"{case:9} {len(reference['ports'])} ports, largest difference {largest[0]:.3f} ps "
          f"({largest[1]} {largest[2]} slack)".replace(" )", ")"))
    print(f"{case:9} register clock pins that no rising clock edge reaches: {handoff['unclocked'][0]} of "
          f"{handoff['unclocked'][1]} (project's SDC: {reference['unclocked'][0]})")
    for message in failures:
        print(f"FAIL {case}: {message}")
    print(f"hand-off SDC check {case}: {'FAIL' if failures else 'PASS'}, {len(failures)} failed "
          f"(at most {args.tolerance_ps:.1f} ps apart)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
