#!/usr/bin/env python3
"""Plant two faults in a func hand-off SDC of kodiak_rdoq for the hand-off SDC check to find.

res_tlast gets a setup input delay 20 ps above that of the rest of the residual stream, and cost_ready loses both
of its input delays.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as text:
        lines = text.read().split("\n")

    out = []
    moved = dropped = 0
    for line in lines:
        if line.startswith("set_input_delay ") and line.endswith("[get_ports cost_ready]"):
            dropped += 1
            continue
        out.append(line)
        match = re.match(r"set_input_delay -clock (\S+) -max (-?[0-9.]+) \[get_ports \{[^}]*\bres_tlast\b", line)
        if match:
            delay = float(match.group(2)) + 20.0
            out.append(f"set_input_delay -clock {match.group(1)} -max {delay:.3f} [get_ports res_tlast]")
            moved += 1

    if moved != 1 or dropped != 2:
        print(f"break_handoff_sdc: found {moved} setup delays of res_tlast and {dropped} delays of cost_ready")
        return 1
    with open(target, "w") as text:
        text.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
