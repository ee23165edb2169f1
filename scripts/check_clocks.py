#!/usr/bin/env python3
"""Clock skew and insertion delay of the routed layout, per clock and corner.

Reads the table that flow/clock_arrivals.tcl writes from the routed database with extracted parasitics:
the rising-edge arrival, early and late, at every register, clock gate and SRAM clock pin. A pin's latency
is taken midway between its early and late arrival, as sign-off takes it for port budgets.

Bounds, in ps at every corner:
  register skew     the spread of the registers' latencies of one clock; 5% of the clk period (58.8),
                    the figure that sign-off allows port registers on this kit around their mean
  SRAM offset       each SRAM clock pin against the mean of its clock's registers; the same 58.8, so that
                    paths into and out of the SRAMs see no more skew than register paths
  tree offset       the mean register latency of each further clock against that of clk; the same 58.8,
                    since paths between the domains are timed as single-cycle clk paths
  insertion delay   the latest register latency; a quarter of the clk period (294), which keeps the
                    tree within what the port budgets and the parent's balancing were planned with
"""

import argparse
import csv
import statistics
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="clock arrival table (tab-separated)")
    parser.add_argument("--period-ps", type=float, default=1176.0, help="clk period")
    parser.add_argument("--skew-share", type=float, default=0.05)
    parser.add_argument("--insertion-share", type=float, default=0.25)
    parser.add_argument("--clocks", default="clk,lite_clk", help="clocks that must be present")
    args = parser.parse_args()

    skew_bound = args.skew_share * args.period_ps
    insertion_bound = args.insertion_share * args.period_ps
    latencies = defaultdict(list)
    failures = []
    passes = 0

    try:
        with open(args.table) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2
                latencies[(row["clock"], row["corner"], row["kind"])].append((middle, row["pin"]))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL table: {error}")
        print("clock check: could not read the table")
        return 1

    corners = sorted({corner for _, corner, _ in latencies})
    if not corners:
        failures.append("the table holds no clock arrivals")
    for clock in args.clocks.split(","):
        for corner in corners:
            registers = latencies.get((clock, corner, "register"), [])
            if not registers:
                failures.append(f"{clock} at {corner}: no register arrivals")
                continue
            values = [latency for latency, _ in registers]
            mean = statistics.mean(values)
            earliest = min(registers)
            latest = max(registers)
            skew = latest[0] - earliest[0]
            print(f"{clock} {corner}: {len(registers)} registers, latency {earliest[0]:.1f} to {latest[0]:.1f} ps, "
                  f"mean {mean:.1f}, skew {skew:.1f} ({earliest[1]} to {latest[1]})")

            if skew <= skew_bound:
                passes += 1
            else:
                failures.append(f"{clock} at {corner}: register skew {skew:.1f} ps over {skew_bound:.1f}")
            if latest[0] <= insertion_bound:
                passes += 1
            else:
                failures.append(f"{clock} at {corner}: insertion delay {latest[0]:.1f} ps over {insertion_bound:.1f} "
                                f"at {latest[1]}")

            for latency, pin in sorted(latencies.get((clock, corner, "macro"), []), key=lambda item: item[1]):
                offset = latency - mean
                print(f"  SRAM {pin}: latency {latency:.1f} ps, {offset:+.1f} from the register mean")
                if abs(offset) <= skew_bound:
                    passes += 1
                else:
                    failures.append(f"{clock} at {corner}: SRAM {pin} is {offset:+.1f} ps from the register mean, "
                                    f"over {skew_bound:.1f}")
            for latency, pin in sorted(latencies.get((clock, corner, "gate"), []), key=lambda item: item[1]):
                print(f"  clock gate {pin}: latency {latency:.1f} ps")

    # the clocks' trees meet, since paths between their domains are timed as single-cycle clk paths
    main_clock = args.clocks.split(",")[0]
    for clock in args.clocks.split(",")[1:]:
        for corner in corners:
            own = latencies.get((clock, corner, "register"))
            main = latencies.get((main_clock, corner, "register"))
            if not own or not main:
                continue
            offset = statistics.mean(v for v, _ in own) - statistics.mean(v for v, _ in main)
            print(f"{clock} {corner}: register mean {offset:+.1f} ps from that of {main_clock}")
            if abs(offset) <= skew_bound:
                passes += 1
            else:
                failures.append(f"{clock} at {corner}: register mean {offset:+.1f} ps from that of {main_clock}, "
                                f"over {skew_bound:.1f}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock check: {passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
