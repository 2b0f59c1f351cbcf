#!/usr/bin/env python3
"""Run the testbench's TAP and BIST run on layout netlists with the kit's cell and SRAM models.

At the top the engine's netlist follows the top's, so every engine instance
runs the engine's layout netlist with its five macros.

--corrupt MODEL:WORD runs it on a copy of one SRAM model whose writes to that
word come back with bit 0 inverted, which BIST must report as a failure.
"""

import argparse
import pathlib
import re
import subprocess
import sys

STATUS = re.compile(r"^\d+ ns: BIST .*\bstatus [01]+ after \d+ reads$")
WRITE = re.compile(r"((\w+)\[(\w+)\]\s*<=\s*)(\(\2\[\3\][^;]*);")


def fail(message):
    print(f"bist-gates: {message}", file=sys.stderr)
    sys.exit(1)


def corrupted_copy(model, word, out):
    text = pathlib.Path(model).read_text()
    text, count = WRITE.subn(lambda match: f"{match.group(1)}({match.group(4)}) ^ {{{match.group(3)} == {word}}};", text)
    if count == 0:
        fail(f"no memory write found in {model}, so no word can be corrupted")
    copy = out / pathlib.Path(model).name
    copy.write_text(text)
    print(f"bist-gates: word {word} corrupted in {count} writes of a copy of {model}")
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then the engine's at the top")
    parser.add_argument("--out", required=True, help="folder for the log")
    parser.add_argument("--library-flag", required=True, help="simulator option that marks a model library")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--corrupt", metavar="MODEL:WORD")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, bench and run options, after --")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail("no simulator command given after --")
    for path in arguments.netlist + arguments.models:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    models = list(arguments.models)
    if arguments.corrupt:
        model, _, word = arguments.corrupt.rpartition(":")
        if model not in models or not word.isdigit():
            fail(f"--corrupt {arguments.corrupt} does not name one of the models and a word")
        models[models.index(model)] = corrupted_copy(model, int(word), out)

    libraries = [word for model in models for word in (arguments.library_flag, model)]
    print(f"bist-gates: {' and '.join(arguments.netlist)}")
    log = out / "bist_gates.log"
    with open(log, "w") as output:
        status = subprocess.run(command + libraries + arguments.netlist,
                                stdout=output, stderr=subprocess.STDOUT).returncode

    lines = log.read_text().splitlines()
    for line in lines:
        if "BIST" in line:
            print(line)
    # the testbench prints one line for each BIST run that it reads out:
    # "<time> ns: BIST <when>: status <bits> after <n> reads"
    runs = [line for line in lines if STATUS.search(line)]
    if runs:
        print(f"bist-gates: {len(runs)} BIST runs read out")
    if status != 0 or not runs or not lines or lines[-1].strip() != "BENCH PASS":
        print("\n".join(line for line in lines[-4:] if "BIST" not in line))
        fail(f"failed (exit {status}), log in {log}")
    print("bist-gates: pass")


if __name__ == "__main__":
    main()
