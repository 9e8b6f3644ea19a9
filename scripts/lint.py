#!/usr/bin/env python3
"""Lint the RTL with Verilator, Icarus and yosys read_slang; any finding fails."""
import argparse
import os
import shutil
import subprocess
import sys

import glob

SIM_MODELS = sorted(glob.glob("tb/sim_models/*.sv"))


def run(name, command):
    result = subprocess.run(command, capture_output=True, text=True)
    output = "\n".join(line for line in (result.stdout + result.stderr).splitlines()
                       if "sorry: constant selects" not in line).strip()
    if result.returncode != 0:
        print(f"{name}: FAIL (exit {result.returncode})")
        print(output[-6000:])
        return False
    print(f"{name}: pass")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", default="build/lint")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for tool in ("verilator", "iverilog", "yosys", "yosys-config"):
        if shutil.which(tool) is None:
            print(f"missing tool: {tool}")
            return 1
    for path in args.files:
        if not os.path.isfile(path):
            print(f"missing file: {path}")
            return 1
    os.makedirs(args.build, exist_ok=True)

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                            text=True, check=True).stdout.strip()
    cells = os.path.join(datdir, "ecp5", "cells_bb.v")

    ok = True
    ok &= run("verilator", ["verilator", "--lint-only", "-Wall", "--timing",
                            "--timescale", "1ns/1ps", "-Irtl/top",
                            "--top-module", args.top, *SIM_MODELS, *args.files])
    ok &= run("iverilog", ["iverilog", "-g2012", "-Irtl/top", "-s", args.top,
                           "-o", os.path.join(args.build, "lint.vvp"),
                           *SIM_MODELS, *args.files])
    ok &= run("read_slang", ["yosys", "-q", "-p",
                             f"read_slang --top {args.top} --empty-blackboxes "
                             f"-Irtl/top -v {cells} -v tb/sim_models/DP16KD.sv {' '.join(args.files)}; "
                             f"hierarchy -check -top {args.top}"])
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
