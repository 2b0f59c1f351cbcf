#!/usr/bin/env python3
"""Write port-only shells of kit cells and macros, for tools that must not build their models."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\b[^;]*;", re.MULTILINE)


def shell(text, name):
    found = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL)
    if not found:
        return None
    ports = " ".join(found.group(1).split())
    body = re.sub(r"//[^\n]*", "", found.group(2))
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.DOTALL)
    declarations = [" ".join(match.group(0).split()) for match in DECLARATION.finditer(body)]
    return f"module {name} ({ports});\n" + "".join(f"  {line}\n" for line in declarations) + "endmodule\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", action="append", required=True, help="module to write, repeated")
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="Verilog files that define the modules")
    arguments = parser.parse_args()

    text = "".join(open(path).read() for path in arguments.models)
    shells = []
    for name in arguments.module:
        written = shell(text, name)
        if written is None:
            sys.exit(f"module_shells: {name} is in none of the models")
        shells.append(written)
    with open(arguments.output, "w") as output:
        output.write("\n".join(shells))


if __name__ == "__main__":
    main()
