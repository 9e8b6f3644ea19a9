"""Both PLL wrappers and a few ports of each interface through yosys, nextpnr and ecppack."""
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
BUILD = REPO / "build" / "pins" / "pll_smoke"
LPF = REPO / "constr" / "cetara.lpf"
TOP = REPO / "tests" / "cases" / "pins" / "pll_smoke_top.sv"
SOURCES = [REPO / "rtl" / "top" / "pll_core.sv", REPO / "rtl" / "top" / "pll_eth.sv", TOP]

def yosys_cells():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail("yosys-config not found")
    return Path(result.stdout.strip()) / "ecp5" / "cells_bb.v"


# Smoke top port, and the LPF port whose constraints it takes
PORTS = {
    "ref_clock": "ref_clock",
    "eth_ref_clock": "eth_ref_clock",
    "xcvr_a_clock_p": "xcvr_a_clock_p",
    "xcvr_a_data_p": "xcvr_a_data_p[0]",
    "eth_rx_clock": "eth_rx_clock",
    "eth_rx_control": "eth_rx_control",
    "eth_tx_clock": "eth_tx_clock",
    "eth_tx_control": "eth_tx_control",
    "sram_a_clock": "sram_a_clock",
    "sram_a_address": "sram_a_address[0]",
    "sram_a_data": "sram_a_data[0]",
    **{f"status_led[{bit}]": f"status_led[{bit}]" for bit in range(4)},
}
NETS = {"dsp_clk", "loop_clk", "sram_clk", "eth_tx_clk", "cap_a_clk", "eth_rx_clk"}

# PLL words in the Trellis text configuration (dividers are written minus one)
PLL_WORDS = {
    "PLL0_LL": {"CLKI_DIV": 0, "CLKFB_DIV": 3, "CLKOP_DIV": 4, "CLKOS_DIV": 7, "CLKOS2_DIV": 3,
                "CLKOS3_DIV": 3, "CLKOP_CPHASE": 4, "CLKOS2_CPHASE": 3, "CLKOS3_CPHASE": 6,
                "CLKOS3_FPHASE": 4, "ICP_CURRENT": 12, "LPF_RESISTOR": 8, "MFG_GMCREF_SEL": 2,
                "MFG_ENABLE_FILTEROPAMP": 1},
    "PLL0_UR": {"CLKI_DIV": 0, "CLKFB_DIV": 4, "CLKOP_DIV": 4, "CLKOP_CPHASE": 4, "ICP_CURRENT": 12,
                "LPF_RESISTOR": 8, "MFG_GMCREF_SEL": 2, "MFG_ENABLE_FILTEROPAMP": 1},
}
PLL_BELS = {"core.pll": "X2/Y94/EHXPLL_LL", "eth.pll": "X125/Y4/EHXPLL_UR"}


def reduced_lpf(text):
    """The LPF lines of the smoke top's ports and clock nets, renamed to its ports."""
    by_lpf_name = {lpf: port for port, lpf in PORTS.items()}
    lines = []
    for line in text.splitlines():
        match = re.search(r'(COMP|PORT|NET) "([^"]+)"', line)
        if not match:
            continue
        kind, name = match.groups()
        if kind == "NET" and name in NETS:
            lines.append(line)
        elif kind != "NET" and name in by_lpf_name:
            lines.append(line.replace(f'"{name}"', f'"{by_lpf_name[name]}"'))
    return "\n".join(lines) + "\n"


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=900, env={**os.environ, "TMPDIR": "/tmp"})
    return result.returncode


def build(directory, lpf_text):
    for tool in ("yosys", "nextpnr-ecp5", "ecppack"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} not found")
    cells = yosys_cells()
    if not cells.exists():
        pytest.fail(f"{cells} not found")
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "smoke.lpf").write_text(lpf_text)
    sources = " ".join(str(path) for path in SOURCES)
    script = (f"read_slang --empty-blackboxes -v {cells} {sources} --top pll_smoke_top; "
              "synth_ecp5 -top pll_smoke_top -json smoke.json")
    assert run(["yosys", "-q", "-p", script], directory / "yosys.log", directory) == 0, \
        (directory / "yosys.log").read_text()[-3000:]
    code = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--seed", "1",
                "--json", "smoke.json", "--lpf", "smoke.lpf", "--textcfg", "smoke.config",
                "-l", "nextpnr.log"], directory / "nextpnr.out", directory)
    return code


def problems(directory, lpf_text):
    """Everything in the nextpnr log and configuration that disagrees with the clock plan."""
    found = []
    log_path = directory / "nextpnr.log"
    if not log_path.exists():
        return ["no nextpnr log"]
    log = log_path.read_text()
    for pattern in (r"does not exist in design", r"Overriding derived constraint",
                    r"out of legal range", r"ERROR", r"FAIL at"):
        for line in log.splitlines():
            if re.search(pattern, line):
                found.append(line.strip())
    for kind, name, frequency in re.findall(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz', lpf_text):
        if f"constraining clock net '{name}' to {float(frequency):.2f} MHz" not in log:
            found.append(f"no constraint report for {name}")
    for cell, bel in PLL_BELS.items():
        if f"placed PLL '{cell}' at bel '{bel}'" not in log:
            found.append(f"{cell} not at {bel}")
    if "Max frequency for clock" not in log:
        found.append("no timing summary")

    config_path = directory / "smoke.config"
    if not config_path.exists():
        return found + ["no text configuration"]
    groups = re.split(r"\n(?=\.tile_group )", config_path.read_text())
    for tile, words in PLL_WORDS.items():
        group = next((text for text in groups if f":{tile} " in text.splitlines()[0] + " "), None)
        if group is None:
            found.append(f"no {tile} tile group")
            continue
        for word, value in words.items():
            match = re.search(rf"^word: {word} ([01]+)$", group, re.MULTILINE)
            if match is None or int(match.group(1), 2) != value:
                found.append(f"{tile} {word} is {match.group(1) if match else 'missing'}, expected {value}")
    return found


def test_plls_pack_and_clocks_are_constrained():
    lpf_text = reduced_lpf(LPF.read_text())
    code = build(BUILD, lpf_text)
    assert code == 0, (BUILD / "nextpnr.out").read_text()[-3000:]
    assert problems(BUILD, lpf_text) == []
    assert run(["ecppack", "smoke.config", "smoke.bit"], BUILD / "ecppack.log", BUILD) == 0, \
        (BUILD / "ecppack.log").read_text()


def test_wrong_clock_plan_is_caught():
    lpf_text = reduced_lpf(LPF.read_text())
    lpf_text = lpf_text.replace('"dsp_clk" 122.88 MHz', '"dsp_clk" 125 MHz')
    lpf_text += 'FREQUENCY NET "dsp_clock" 122.88 MHz;\n'
    directory = BUILD.parent / "pll_smoke_wrong"
    build(directory, lpf_text)
    found = problems(directory, lpf_text)
    assert any("Overriding derived constraint" in line and "dsp_clk" in line for line in found), found
    assert any("dsp_clock" in line and "does not exist" in line for line in found), found
