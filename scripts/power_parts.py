#!/usr/bin/env python3
"""Power by part from a sign-off run folder: power/instances.tsv and report.json."""
import argparse
import csv
import json
import pathlib
import sys

# the spare cells (specification, section "Spare cells"): their own internal, switching and leakage power; the
# clock tree's buffers that drive the spare flip-flops are counted with the clock network
SPARE_PREFIX = "spare_"
SRAM_PARTS = {"fakeregfile_64x64": "residual banks", "fakeram7_64x256": "level banks"}


def read_parts(run, analysis_mw):
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    banks = {name: [0.0, 0] for name in SRAM_PARTS}
    with open(run / "power" / "instances.tsv", newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"no instances in {run}/power/instances.tsv")
    spares = 0.0
    for row in rows:
        if row["instance"].startswith(SPARE_PREFIX):
            spares += float(row["total_w"]) * 1e3
        if row["cell"] in banks:
            banks[row["cell"]][0] += float(row["total_w"]) * 1e3
            banks[row["cell"]][1] += 1
    liberty_total = sum(power for power, _ in banks.values())
    added = sum(analysis_mw[name] * count for name, (_, count) in banks.items())
    if abs(liberty_total + added - figures["macro_power_mw"]) > 0.01:
        sys.exit(f"SRAM instances give {liberty_total:.3f} mW and the analysis power {added:.3f} mW, "
                 f"the report {figures['macro_power_mw']:.3f} mW")
    parts = {
        "standard cells": figures["power_mw"] - figures["macro_power_mw"],
        "of these, clock network": figures["clock_power_mw"],
        "of these, sequential": figures["sequential_power_mw"],
        "of these, combinational": figures["combinational_power_mw"],
        "of the standard cells, the spare cells themselves": spares,
    }
    for name, (power, count) in banks.items():
        parts[f"{SRAM_PARTS[name]} ({count} x {name}), Liberty"] = power
    parts["specification's SRAM analysis power"] = added
    parts["total"] = figures["power_mw"]
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run")
    parser.add_argument("--macro-mw", nargs=2, action="append", metavar=("MACRO", "MW"), required=True)
    args = parser.parse_args()
    analysis_mw = {name: float(value) for name, value in args.macro_mw}
    columns = []
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        columns.append((label, read_parts(pathlib.Path(folder), analysis_mw)))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Part (mW)")
    for label, _ in columns:
        print(f"     - {label}")
    for part in columns[0][1]:
        print(f"   * - {part}")
        for _, parts in columns:
            print(f"     - {parts[part]:.2f}")


if __name__ == "__main__":
    main()
