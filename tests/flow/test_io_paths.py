"""Routed I/O-path figures on good and broken reports."""
import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases" / "flow"
SCRIPT = REPO / "scripts" / "io_paths.py"


def case(name):
    return json.loads((CASES / name).read_text())


def run(tmp_path, report=None, routed=None, with_routed=True):
    report_path = tmp_path / "report.json"
    report_path.write_text(json.dumps(case("io_report.json") if report is None else report))
    command = [sys.executable, str(SCRIPT), "--report", str(report_path)]
    if with_routed:
        routed_path = tmp_path / "routed.json"
        routed_path.write_text(json.dumps(case("io_routed.json") if routed is None else routed))
        command += ["--routed", str(routed_path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, pin, path):
    for line in output.splitlines():
        if line.startswith(f"{pin} ") and f"  {path}  " in line:
            return line.split()
    raise AssertionError(f"no row for {pin}, {path}")


def test_good_report(tmp_path):
    status, output = run(tmp_path)
    assert status == 0, output
    enable = row(output, "sram_data", "enable LUT to pad")
    assert enable[-6:-3] == ["2", "0.900", "1.200"]
    assert row(output, "spi_sclk", "pad to fabric")[-4] == "1.300"
    assert row(output, "eth_rx_data", "IOLOGIC to fabric")[-4] == "2.900"
    assert "4.28   0.57   3.70  grid.release_bus_TRELLIS_FF_Q / sram_data[0]$tr_io" in output
    placement = [line.split() for line in output.splitlines() if "SIOLOGIC" in line]
    assert placement == [["sram_data", "SIOLOGIC", "2", "IDDRX1_ODDRX1", "34", "1"]]
    assert row(output, "sram_data", "IOLOGIC via LUT")[-6:-3] == ["1", "2.300", "4.800"]
    assert "a_TRELLIS_FF_Q" not in output


def test_report_alone(tmp_path):
    status, output = run(tmp_path, with_routed=False)
    assert status == 0, output
    assert "SIOLOGIC" not in output
    assert "via LUT" not in output


def broken(edit):
    report = copy.deepcopy(case("io_report.json"))
    edit(report)
    return report


@pytest.mark.parametrize("edit, message", [
    (lambda r: r.pop("detailed_net_timings"), "no 'detailed_net_timings'"),
    (lambda r: r.update(detailed_net_timings=[]), "detailed_net_timings is empty"),
    (lambda r: r.pop("critical_paths"), "no 'critical_paths'"),
    (lambda r: r.update(critical_paths=r["critical_paths"][:0]), "no <async> entry"),
    (lambda r: r["detailed_net_timings"][0]["endpoints"][0].update(delay=[1.2]), "unparsed delay"),
    (lambda r: r["detailed_net_timings"][0]["endpoints"][0].update(delay=[1.3, 1.2]), "unparsed delay"),
    (lambda r: r["detailed_net_timings"][5]["endpoints"][0].pop("delay"), "unparsed delay"),
    (lambda r: r["detailed_net_timings"][3]["endpoints"][0].update(port="CE"), "unparsed endpoint"),
    (lambda r: r["detailed_net_timings"][3]["endpoints"][0].update(cell="sram_data[0]$tr_io$invert_T", port="A"),
     "unparsed endpoint"),
    (lambda r: r["detailed_net_timings"][4].update(port="Q"), "unparsed driver"),
    (lambda r: r["detailed_net_timings"][6]["endpoints"][0].update(cell="spi_miso$tr_io$OREG"),
     "unparsed I/O cell name"),
    (lambda r: r["detailed_net_timings"][6].pop("driver"), "has no 'driver'"),
    (lambda r: r["critical_paths"][0]["path"][1].update(delay="2.5"), "unparsed segment delay"),
    (lambda r: r["critical_paths"][0].update(path=[]), "has no segments"),
    (lambda r: r.update(detailed_net_timings=r["detailed_net_timings"][7:]), "no net starts or ends"),
])
def test_broken_report_fails(tmp_path, edit, message):
    status, output = run(tmp_path, report=broken(edit))
    assert status == 1
    assert message in output


def test_unplaced_io_logic_fails(tmp_path):
    routed = case("io_routed.json")
    routed["modules"]["cetara_top"]["cells"]["sram_data[0]$tr_io$IOL"]["attributes"] = {}
    status, output = run(tmp_path, routed=routed)
    assert status == 1
    assert "is not placed" in output


def test_lut_without_listed_sink_fails(tmp_path):
    report = case("io_report.json")
    report["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                      if net["driver"] != "grid.push.word_LUT4_Z"]
    status, output = run(tmp_path, report=report)
    assert status == 1
    assert "reaches no listed endpoint" in output


def test_missing_files_fail(tmp_path):
    command = [sys.executable, str(SCRIPT), "--report", str(tmp_path / "absent.json")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    (tmp_path / "cut.json").write_text(json.dumps(case("io_report.json"))[:500])
    command[-1] = str(tmp_path / "cut.json")
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
