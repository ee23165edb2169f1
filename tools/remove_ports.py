#!/usr/bin/env python3
"""Copies a gate netlist with some output ports turned into plain wires, for the equivalence checker."""

import re
import sys


def main(source, target, ports):
    with open(source) as text:
        netlist = text.read()
    for port in ports:
        netlist, declared = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;",
                                    lambda m: f"wire {m.group(1) or ''}{port};", netlist, count=1)
        if not declared:
            sys.exit(f"remove_ports: no output {port} in {source}")
        header_end = netlist.index(";")
        header = re.sub(rf",\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,", "", netlist[:header_end], count=1)
        netlist = header + netlist[header_end:]
    with open(target, "w") as text:
        text.write(netlist)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
