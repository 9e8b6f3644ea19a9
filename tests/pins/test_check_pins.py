"""Pin checker: the committed constraints pass, and every rule catches its fault."""
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "check_pins.py"
LPF = REPO / "constr" / "cetara.lpf"
CASES = REPO / "tests" / "cases" / "pins"


def run_check(*arguments):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), *map(str, arguments)],
        capture_output=True, text=True, timeout=120,
    )
    return result.returncode, result.stdout + result.stderr


def test_committed_constraints_pass():
    code, output = run_check()
    assert code == 0, output
    assert "check_pins: PASS, 188 ports on 216 pins (28 LVDS pairs)" in output


def test_pin_table_is_current():
    code, output = run_check("--check-table", REPO / "doc" / "pin_table.rst")
    assert code == 0, output


def test_stale_pin_table_fails(tmp_path):
    stale = tmp_path / "pin_table.rst"
    stale.write_text((REPO / "doc" / "pin_table.rst").read_text().replace("AD1", "AE1", 1))
    code, output = run_check("--check-table", stale)
    assert code == 1
    assert "does not match the LPF" in output


def test_broken_copy_fails():
    code, output = run_check("--lpf", CASES / "broken_cetara.lpf")
    assert code == 1
    for message in (
        "xcvr_a_data_p[3]: P1 is the complement leg",
        "eth_rx_clock: K30 (plain I/O) is not a PCLK input",
        "payload_irq_n: LVCMOS25 needs VCCIO 2.5 V, bank 4 is 3.3 V",
        "B26: used by sram_b_ce_n, sram_b_we_n",
        "eth_mdc: unplaced",
        "ref_clock: AE1 (LLC_GPLL0C_IN) is not LLC_GPLL0T_IN",
        "xcvr_b_data_p[0]: INPUT_LVDS not available on AG28",
        "xcvr_b_frame_p: I/O type LVDS25 is not in the Trellis database",
    ):
        assert message in output, output


# One fault at a time on a copy of the committed LPF
MUTATIONS = {
    "lvds_on_c_leg_is_legal": (r'"xcvr_a_data_p\[0\]" SITE "R4"', '"xcvr_a_data_p[0]" SITE "T4"', None),
    "interface_bank": (r'"sram_a_data\[0\]" SITE "C9"', '"sram_a_data[0]" SITE "AH30"',
                       "sram_a_data[0]: AH30 is in bank 4"),
    "lvds_in_top_bank": (r'"xcvr_a_data_p\[0\]" SITE "R4"', '"xcvr_a_data_p[0]" SITE "C9"',
                         "xcvr_a_data_p[0]: INPUT_LVDS not available on C9"),
    "clock_off_pclk": (r'"xcvr_b_clock_p" SITE "P28"', '"xcvr_b_clock_p" SITE "U29"',
                       "xcvr_b_clock_p: U29 (plain I/O) is not a PCLK input"),
    "feedback_off_pclk": (r'"sram_a_clock_feedback" SITE "C17"', '"sram_a_clock_feedback" SITE "J4"',
                          "sram_a_clock_feedback: J4 (plain I/O) is not a PCLK input"),
    "eth_pll_input": (r'"eth_ref_clock" SITE "C28"', '"eth_ref_clock" SITE "J4"',
                      "eth_ref_clock: J4 (plain I/O) is not URC_GPLL0T_IN"),
    "bank_voltage": (r"BANK 4 VCCIO 3.3 V", "BANK 4 VCCIO 2.5 V",
                     "payload_spi_sclk: LVCMOS33 needs VCCIO 3.3 V, bank 4 is 2.5 V"),
    "bank_without_supply": (r"BANK 7 VCCIO 2.5 V;", "", "sram_a_address[0]: bank 7 has no VCCIO"),
    "drive_at_2v5": (r'IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW',
                     'IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=SLOW',
                     "eth_mdc: DRIVE on a 2.5 V pin"),
    "missing_termination": (r'IOBUF PORT "xcvr_a_frame_p" IO_TYPE=LVDS DIFFRESISTOR=100',
                            'IOBUF PORT "xcvr_a_frame_p" IO_TYPE=LVDS',
                            "xcvr_a_frame_p: LVDS input without DIFFRESISTOR"),
    "configuration_bank": (r'"status_led\[3\]" SITE "AJ31"', '"status_led[3]" SITE "AK2"',
                           "status_led[3]: AK2 is in configuration bank 8"),
    "unknown_port": (r"# Payload computer, bank 4",
                     '# Payload computer, bank 4\nLOCATE COMP "spare" SITE "AG28";\nIOBUF PORT "spare" IO_TYPE=LVCMOS33;',
                     "spare: constrained but not a top-level port"),
    "wrong_frequency": (r'FREQUENCY NET "loop_clk" 76.8 MHz', 'FREQUENCY NET "loop_clk" 76.0 MHz',
                        "loop_clk: FREQUENCY 76.0 MHz, expected 76.8 MHz"),
    "missing_frequency": (r'FREQUENCY NET "eth_tx_clk" 125 MHz;', "", "eth_tx_clk: no FREQUENCY constraint"),
    "unparsed_command": (r"BANK 0 VCCIO 2.5 V;", "BANK 0 VCCIO 2.5 V;\nUSE PRIMARY NET dsp_clk;",
                         "unparsed command 'USE PRIMARY NET dsp_clk'"),
}


@pytest.mark.parametrize("name", sorted(MUTATIONS))
def test_single_fault(name, tmp_path):
    pattern, replacement, message = MUTATIONS[name]
    text = LPF.read_text()
    mutated, count = re.subn(pattern, lambda _: replacement, text)
    assert count == 1, f"mutation {name} did not apply"
    path = tmp_path / "mutated.lpf"
    path.write_text(mutated)
    code, output = run_check("--lpf", path)
    if message is None:
        assert code == 0, output
    else:
        assert code == 1, output
        assert message in output, output


def test_missing_database_fails(tmp_path):
    code, output = run_check("--database", tmp_path / "nowhere")
    assert code == 1
    assert "database file missing" in output


def test_unparsed_port_list_fails(tmp_path):
    ports = tmp_path / "ports.svh"
    ports.write_text((REPO / "rtl" / "top" / "cetara_top_ports.svh").read_text() + "  output logic [3:0 broken\n")
    code, output = run_check("--ports", ports)
    assert code == 1
    assert "cannot parse port declaration" in output
