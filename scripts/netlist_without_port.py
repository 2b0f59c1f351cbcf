#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires.

Scan outputs exist only after stitching, so the equivalence check compares
the netlist with these ports taken off, as the reference has them taken off.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to take off, repeated")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"netlist_without_port: no module {arguments.top} in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    for name in arguments.port:
        if name not in ports:
            sys.exit(f"netlist_without_port: {arguments.top} has no port {name}")
        ports.remove(name)
        body, count = re.subn(r"(^\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", r"\1wire\2",
                              body, count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"netlist_without_port: {name} is not declared as an output of {arguments.top}")

    module = f"module {arguments.top}({', '.join(ports)});"
    with open(arguments.output, "w") as output:
        output.write(text[:header.start()] + module + body + text[end:])


if __name__ == "__main__":
    main()
