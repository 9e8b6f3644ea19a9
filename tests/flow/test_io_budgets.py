"""Budget arithmetic on a routed I/O listing and on broken copies of it."""
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
LISTING = REPO / "tests" / "cases" / "flow" / "io_paths_listing.txt"
SCRIPT = REPO / "scripts" / "io_budgets.py"


def run(tmp_path, text=None):
    path = tmp_path / "io_paths.txt"
    path.write_text(LISTING.read_text() if text is None else text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def line(output, start):
    for text in output.splitlines():
        if text.strip().startswith(start):
            return text
    raise AssertionError(f"no line starting {start!r} in\n{output}")


def test_good_listing(tmp_path):
    status, output = run(tmp_path)
    assert status == 0, output
    assert line(output, "SRAM data bus enable").endswith("3.24 to 6.15")
    assert line(output, "Fabric to the RGMII transmit ODDRX1F resets").endswith("4.77 to 4.96")
    assert line(output, "34 taps") == "  34 taps (0.850 ns slow): -0.34, 0.85, 0.06, 0.65"
    assert line(output, "80 taps").endswith("0.22, 1.28, 0.46, 1.04")
    assert "farthest enable on sram_a_data" in output
    assert line(output, "write to read, one idle cycle").endswith("(2.70 ns): 4.36 slow")
    assert line(output, "PHY receive delay off").endswith("-0.24")
    assert line(output, "read to write").endswith("1 idle 7.84, 6.50 | 2 idle 14.35, 13.01")
    assert line(output, "write to read").endswith("1 idle -1.02, 1.77 | 2 idle 5.49, 8.28")
    assert "stable 34.4 ns before the next rising edge, 33.4 ns at the master" in output
    assert "eye 7.24 ns at the pins, 6.74 ns after setup and hold" in output


def without(predicate):
    return "\n".join(text for text in LISTING.read_text().splitlines() if not predicate(text)) + "\n"


@pytest.mark.parametrize("text, message", [
    (without(lambda text: "enable LUT to pad" in text), "no enable LUT to pad row"),
    (without(lambda text: text.startswith("payload_spi_sclk")), "payload_spi_sclk"),
    (LISTING.read_text().replace("3.244   6.147", "3.244   6.1x7"), "unparsed path line"),
    (LISTING.read_text().split("\n\n")[0] + "\n", "no I/O logic table"),
    (LISTING.read_text().replace("IDDRX1_ODDRX1   80", "IDDRX1_ODDRX1   80,40"), "no single DELAYF setting"),
    (LISTING.read_text().replace("IDDRX1_ODDRX1   34        0\nsram_b", "IDDRX1_ODDRX1   30        0\nsram_b"),
     "different DELAYF settings"),
    ("Timing report\n", "does not start with the io_paths.py path table"),
])
def test_broken_listing_fails(tmp_path, text, message):
    status, output = run(tmp_path, text)
    assert status == 1, output
    assert message in output


def test_missing_listing_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.txt")], capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 1
    assert "io_budgets:" in result.stderr
