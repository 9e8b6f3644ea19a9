#!/usr/bin/env python3
"""Four-state run of the whole receiver under Icarus, and the same run with a planted unknown."""
import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "scripts"))

import run_top  # noqa: E402

IVERILOG = "/usr/local/bin/iverilog"
VVP = "/usr/local/bin/vvp"
BUILD = REPO / "build" / "four_state"
HARNESS = REPO / "tb" / "four_state" / "tb_four_state.sv"
SIM_MODELS = sorted((REPO / "tb" / "sim_models").glob("*.sv"))

# The planted unknown: the transceiver SPI master leaves CS_N out of its reset,
# so the pin is unknown from power-up until the first word
PLANT_FILE = Path("regs") / "regs_xcvr_spi.sv"
PLANT_LINE = re.compile(r"^      spi_cs_n <= 1'b1;\n", re.M)


def planted_tree():
    """A copy of the RTL with the planted unknown, or an exception when the line is gone."""
    tree = BUILD / "planted" / "rtl"
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(REPO / "rtl", tree)
    path = tree / PLANT_FILE
    text = path.read_text()
    text, count = PLANT_LINE.subn("", text)
    if count != 1:
        raise RuntimeError(f"{PLANT_FILE}: the reset line to plant is not where it was")
    path.write_text(text)
    return tree


def run(name, rtl, limit_seconds, plusargs=()):
    """Compile and run one case; returns (passed, summary lines)."""
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    run_top.RTL = rtl
    sources = [str(p) for p in run_top.rtl_sources()] + [str(p) for p in SIM_MODELS] + [str(HARNESS)]
    command = [IVERILOG, "-g2012", f"-I{rtl / 'top'}", f"-I{rtl / 'common'}", f"-I{REPO / 'tb' / 'top'}",
               "-s", "tb_four_state", "-o", str(folder / "tb.vvp"), *sources]
    done = subprocess.run(command, capture_output=True, text=True, cwd=REPO)
    messages = [line for line in (done.stdout + done.stderr).splitlines() if "sorry: constant selects" not in line]
    (folder / "compile.log").write_text("\n".join(messages) + "\n")
    if done.returncode != 0:
        return False, [f"{name}: iverilog failed, see {folder / 'compile.log'}"] + messages[-10:]

    started = time.time()
    try:
        with open(folder / "simulation.log", "w") as log:
            done = subprocess.run([VVP, "-n", str(folder / "tb.vvp"), *plusargs], stdout=log,
                                  stderr=subprocess.STDOUT, cwd=folder, timeout=limit_seconds)
    except subprocess.TimeoutExpired:
        return False, [f"{name}: vvp ran past {limit_seconds} s"]
    text = (folder / "simulation.log").read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.startswith(("four_state", "ERROR", "FOUR-STATE"))]
    lines.append(f"{name}: {time.time() - started:.0f} s of wall time")
    verdicts = re.findall(r"^FOUR-STATE (PASS|FAIL)", text, re.M)
    if done.returncode != 0 or len(verdicts) != 1:
        return False, lines + [f"{name}: vvp exited with {done.returncode} and {len(verdicts)} verdicts"]
    return verdicts[0] == "PASS", lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit-seconds", type=int, default=7200)
    args = parser.parse_args()
    for tool in (IVERILOG, VVP):
        if not Path(tool).exists():
            print(f"FAIL: {tool} not found")
            return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    try:
        planted = planted_tree()
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1

    with ProcessPoolExecutor(max_workers=2) as pool:
        clean = pool.submit(run, "clean", REPO / "rtl", args.limit_seconds)
        fault = pool.submit(run, "planted", planted, args.limit_seconds, ["+stop_at_unknown"])
        clean_passed, clean_lines = clean.result()
        fault_passed, fault_lines = fault.result()

    print("\n".join(clean_lines))
    print()
    print("\n".join(fault_lines))
    print()
    caught = not fault_passed and any("xcvr_a_spi_cs_n is x" in line for line in fault_lines)
    print(f"clean run: {'pass' if clean_passed else 'FAIL'}")
    print(f"planted unknown on xcvr_a_spi_cs_n: {'caught' if caught else 'NOT CAUGHT'}")
    return 0 if clean_passed and caught else 1


if __name__ == "__main__":
    sys.exit(main())
