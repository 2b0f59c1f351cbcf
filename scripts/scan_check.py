#!/usr/bin/env python3
"""Shift patterns through every scan chain of a stitched netlist in the simulator.

The bench reads every register's Q by its name in the chain file, so a chain
whose order differs from the file fails, although it still shifts.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

CLOCKS = {"clk": 0, "ring_clk": 1}


def fail(message):
    print(f"scan-check: {message}", file=sys.stderr)
    sys.exit(1)


def port_index(name, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)
    if not match:
        fail(f"{name} is not a bit of {port}")
    return int(match.group(1))


def chain_table(chains_file):
    try:
        chains = json.load(open(chains_file))["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chains from {chains_file}: {error}")
    if not chains:
        fail(f"{chains_file} lists no chain")

    table = []
    for position, chain in enumerate(chains):
        index = port_index(chain["scan_in"], "scan_in")
        if port_index(chain["scan_out"], "scan_out") != index or chain["index"] != index or index != position:
            fail(f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["clock"] not in CLOCKS:
            fail(f"chain {index} is on {chain['clock']}, which the bench does not drive")
        if chain["length"] != len(chain["registers"]) or not chain["registers"]:
            fail(f"chain {index} has length {chain['length']} and {len(chain['registers'])} registers")
        table.append(chain)
    return table


def write_include(table, path):
    longest = max(chain["length"] for chain in table)
    lines = [
        f"localparam int CHAINS = {len(table)};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in table) + "};",
        "localparam bit ON_RING [CHAINS] = '{" + ", ".join(str(CLOCKS[chain["clock"]]) for chain in table) + "};",
        "wire [LONGEST-1:0] chain_q [CHAINS];",
    ]
    for chain in table:
        for position, name in enumerate(chain["registers"]):
            lines.append(f"assign chain_q[{chain['index']}][{position}] = dut.\\{name} .Q;")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="folder for the generated include and the log")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail("no simulator command given after --")
    for path in (arguments.netlist, arguments.bench):
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = chain_table(arguments.chains)

    # every flop with a connected scan input must stand on a chain
    stitched = len(re.findall(r"\.SCD\(\s*[^)\s]", pathlib.Path(arguments.netlist).read_text()))
    listed = sum(chain["length"] for chain in table)
    if stitched != listed:
        fail(f"{stitched} flops in {arguments.netlist} have a scan input, the chains list {listed}")
    write_include(table, out / "scan_chains.svh")
    print(f"scan-check: {len(table)} chains, {sum(chain['length'] for chain in table)} registers, "
          f"{arguments.netlist}")

    log = out / "scan_check.log"
    with open(log, "w") as output:
        status = subprocess.run(command + [f"-I{out}", arguments.bench, arguments.netlist],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(line)
    if status != 0 or not lines or lines[-1].strip() != "SCAN PASS":
        print("\n".join(lines[-15:]))
        fail(f"failed (exit {status}), log in {log}")
    print("scan-check: pass")


if __name__ == "__main__":
    main()
