#!/usr/bin/env python3
"""Shift patterns through every scan chain of a stitched netlist in the simulator.

The bench reads every register's Q by its name in the chain file, so a chain
whose order differs from the file fails, although it still shifts. At the top,
the engine's chains run through each engine instance: chain k of engine n is
the top's chain 3n + k, and the top's own chains follow.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

CLOCKS = {"clk": 0, "ring_clk": 1}
ENGINE_INSTANCE = "g_engine[{}].u_engine"


def fail(message):
    print(f"scan-check: {message}", file=sys.stderr)
    sys.exit(1)


def port_index(name, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)
    if not match:
        fail(f"{name} is not a bit of {port}")
    return int(match.group(1))


def read_chains(chains_file):
    try:
        chains = json.load(open(chains_file))["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chains from {chains_file}: {error}")
    if not chains:
        fail(f"{chains_file} lists no chain")
    return chains


def chain_table(chains, first=0):
    """Chains in port order from the index first on, each register as its path below the design under test."""
    table = []
    for position, chain in enumerate(chains, first):
        index = port_index(chain["scan_in"], "scan_in")
        if port_index(chain["scan_out"], "scan_out") != index or chain["index"] != index or index != position:
            fail(f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["clock"] not in CLOCKS:
            fail(f"chain {index} is on {chain['clock']}, which the bench does not drive")
        if chain["length"] != len(chain["registers"]) or not chain["registers"]:
            fail(f"chain {index} has length {chain['length']} and {len(chain['registers'])} registers")
        table.append(dict(chain, paths=[[name] for name in chain["registers"]]))
    return table


def engine_table(chains, engines):
    """The engine's chains in each of its instances, as the top's chains 0 to 3 * engines - 1."""
    own = chain_table(chains)
    table = []
    for engine in range(engines):
        instance = ENGINE_INSTANCE.format(engine)
        for chain in own:
            index = len(own) * engine + chain["index"]
            table.append(dict(chain, index=index, scan_in=f"scan_in[{index}]", scan_out=f"scan_out[{index}]",
                              paths=[[instance] + path for path in chain["paths"]]))
    return table


def write_include(table, path, top):
    longest = max(chain["length"] for chain in table)
    lines = [
        f"`define SCAN_DUT_{top.upper()}",
        f"localparam int CHAINS = {len(table)};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in table) + "};",
        "localparam bit ON_RING [CHAINS] = '{" + ", ".join(str(CLOCKS[chain["clock"]]) for chain in table) + "};",
        "wire [LONGEST-1:0] chain_q [CHAINS];",
    ]
    for chain in table:
        for position, names in enumerate(chain["paths"]):
            reference = "".join(f"\\{name} ." for name in names)
            lines.append(f"assign chain_q[{chain['index']}][{position}] = dut.{reference}Q;")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the netlist under test, the top or the engine")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the level's layout")
    parser.add_argument("--engine-chains", help="scan_chains.json of the engine's layout, at the top")
    parser.add_argument("--engines", type=int, default=0, help="engine instances at the top")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then the engine's at the top")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="folder for the generated include and the log")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail("no simulator command given after --")
    for path in arguments.netlist + [arguments.bench]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    if bool(arguments.engines) != bool(arguments.engine_chains) or len(arguments.netlist) != 1 + bool(arguments.engines):
        fail("the top needs --engines, --engine-chains and both netlists; the engine takes its own netlist alone")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = []
    if arguments.engines:
        table = engine_table(read_chains(arguments.engine_chains), arguments.engines)
    table += chain_table(read_chains(arguments.chains), len(table))

    # every flop with a connected scan input must stand on a chain
    counts = [len(re.findall(r"\.SCD\(\s*[^)\s]", pathlib.Path(path).read_text())) for path in arguments.netlist]
    stitched = counts[0] + arguments.engines * sum(counts[1:])
    listed = sum(chain["length"] for chain in table)
    if stitched != listed:
        fail(f"{stitched} flops in {' and '.join(arguments.netlist)} have a scan input, the chains list {listed}")
    write_include(table, out / "scan_chains.svh", arguments.top)
    print(f"scan-check: {len(table)} chains, {listed} registers, {' and '.join(arguments.netlist)}")

    log = out / "scan_check.log"
    with open(log, "w") as output:
        status = subprocess.run(command + [f"-I{out}", arguments.bench] + arguments.netlist,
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
