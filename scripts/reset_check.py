#!/usr/bin/env python3
"""Run the reset bench on the RTL in four states and judge its last line."""

import argparse
import pathlib
import subprocess
import sys


def fail(message):
    print(f"reset-check: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="folder for the log")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command and sources, after --")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail("no simulator command given after --")
    sources = [word for word in command if word.endswith((".sv", ".v"))] + [arguments.bench]
    for path in sources:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "reset_check.log"
    with open(log, "w") as output:
        status = subprocess.run(command + [arguments.bench], stdout=output, stderr=subprocess.STDOUT).returncode

    lines = log.read_text().splitlines()
    for line in lines:
        if " is unknown" in line or line.startswith("control outputs"):
            print(line)
    if status != 0 or not lines or lines[-1].strip() != "RESET PASS":
        print("\n".join(line for line in lines[-4:] if " is unknown" not in line))
        fail(f"failed (exit {status}), log in {log}")
    print("reset-check: pass")


if __name__ == "__main__":
    main()
