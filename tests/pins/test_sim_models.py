"""Primitive models and PLL wrappers: lint, and the self-checking testbench in both simulators."""
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
BUILD = REPO / "build" / "pins" / "sim"
MODELS = REPO / "tb" / "sim_models" / "ecp5_prims.sv"
WRAPPERS = [REPO / "rtl" / "top" / "pll_core.sv", REPO / "rtl" / "top" / "pll_eth.sv"]
TESTBENCH = REPO / "tests" / "cases" / "pins" / "prims_tb.sv"
VERILATOR = "/usr/local/bin/verilator"
IVERILOG = "/usr/local/bin/iverilog"


def tool(path):
    if not Path(path).exists():
        pytest.fail(f"{path} not found")
    return path


def run(command, timeout=600):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True,
                          timeout=timeout, cwd=BUILD)


@pytest.fixture(scope="module", autouse=True)
def build_directory():
    BUILD.mkdir(parents=True, exist_ok=True)


@pytest.mark.parametrize("top", ["pll_core", "pll_eth", "EHXPLLL", "IDDRX1F", "ODDRX1F", "DELAYF", "BB", "OB", "IB", "DCCA"])
def test_lint_clean(top):
    result = run([tool(VERILATOR), "--lint-only", "-Wall", "--timing", MODELS, *WRAPPERS, "--top-module", top])
    assert result.returncode == 0 and "%Warning" not in result.stderr, result.stderr


@pytest.fixture(scope="module")
def icarus_binary():
    binary = BUILD / "prims_tb.vvp"
    result = run([tool(IVERILOG), "-g2012", "-o", binary, MODELS, *WRAPPERS, TESTBENCH])
    assert result.returncode == 0, result.stdout + result.stderr
    return binary


def simulate_icarus(binary, *plusargs):
    vvp = shutil.which("vvp", path="/usr/local/bin") or pytest.fail("vvp not found")
    return run([vvp, "-n", binary, *plusargs])


def test_icarus(icarus_binary):
    result = simulate_icarus(icarus_binary)
    assert "PASS" in result.stdout and "ERROR" not in result.stdout, result.stdout


def test_icarus_catches_a_wrong_period(icarus_binary):
    result = simulate_icarus(icarus_binary, "+dsp_period_ns=8.0")
    assert "ERROR dsp_clk period" in result.stdout and "FAIL" in result.stdout, result.stdout


def test_verilator():
    objects = BUILD / "verilator"
    result = run([tool(VERILATOR), "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "prims_tb",
                  "-Mdir", objects, MODELS, *WRAPPERS, TESTBENCH])
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    simulation = run([objects / "Vprims_tb"])
    assert "PASS" in simulation.stdout and "ERROR" not in simulation.stdout, simulation.stdout


def test_port_list_compiles(tmp_path):
    top = tmp_path / "ports_top.sv"
    top.write_text("module ports_top (\n`include \"cetara_top_ports.svh\"\n);\nendmodule\n")
    include = REPO / "rtl" / "top"
    lint = run([tool(VERILATOR), "--lint-only", f"-I{include}", top])
    assert lint.returncode == 0, lint.stderr
    icarus = run([tool(IVERILOG), "-g2012", f"-I{include}", "-o", tmp_path / "ports.vvp", top])
    assert icarus.returncode == 0, icarus.stdout + icarus.stderr


@pytest.mark.parametrize("mode_a, mode_b, refused", [("OUTREG", "NOREG", True), ("NOREG", "NOREG", False),
                                                     ("OUTREG", "OUTREG", False)])
def test_block_ram_model_refuses_mixed_output_modes(tmp_path, mode_a, mode_b, refused):
    top = tmp_path / "ram_top.sv"
    top.write_text("module ram_top;\n"
                   f"  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A(\"{mode_a}\"), "
                   f".REGMODE_B(\"{mode_b}\")) ram ();\n"
                   "  initial #1 $display(\"RAM PASS\");\nendmodule\n")
    binary = tmp_path / "ram.vvp"
    result = run([tool(IVERILOG), "-g2012", "-o", binary, REPO / "tb" / "sim_models" / "DP16KD.sv", top])
    assert result.returncode == 0, result.stdout + result.stderr
    vvp = shutil.which("vvp", path="/usr/local/bin") or pytest.fail("vvp not found")
    simulation = run([vvp, "-n", binary])
    if refused:
        assert "must equal REGMODE_B" in simulation.stdout + simulation.stderr
        assert "RAM PASS" not in simulation.stdout
    else:
        assert "RAM PASS" in simulation.stdout, simulation.stdout + simulation.stderr
