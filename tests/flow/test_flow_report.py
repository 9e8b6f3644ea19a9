"""Flow report and placement picture on good and broken inputs."""
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases" / "flow"
REPORT = REPO / "scripts" / "flow_report.py"
PICTURE = REPO / "scripts" / "placement_png.py"

# Final Fmax of each clock in the case log, as nextpnr names the nets
FMAX = {
    "$glbnet$dsp_clk": (131.01, 122.88),
    "$glbnet$loop_clk": (90.12, 76.80),
    "$glbnet$sram_clk": (171.35, 153.61),
    "$glbnet$eth_tx_clk": (160.02, 125.0),
    "$glbnet$eth_rx_clock$TRELLIS_IO_IN": (180.51, 125.0),
    "$glbnet$xcvr_a_clock_p$TRELLIS_IO_IN": (95.33, 61.44),
    "$glbnet$xcvr_b_clock_p$TRELLIS_IO_IN": (97.80, 61.44),
}


def segment(kind, delay, source, sink):
    return {"type": kind, "delay": delay, "from": {"cell": source, "port": "Q", "loc": [10, 10]},
            "to": {"cell": sink, "port": "M", "loc": [12, 10]}}


def report_json(fmax):
    path = [segment("clk-to-q", 0.52, "a_TRELLIS_FF_Q", "a_TRELLIS_FF_Q"),
            segment("routing", 6.10, "a_TRELLIS_FF_Q", "b_TRELLIS_FF_Q"),
            segment("setup", 0.0, "b_TRELLIS_FF_Q", "b_TRELLIS_FF_Q")]
    return {"fmax": {net: {"achieved": achieved, "constraint": constraint}
                     for net, (achieved, constraint) in fmax.items()},
            "utilization": {"TRELLIS_COMB": {"available": 83640, "used": 48}},
            "critical_paths": [{"from": "posedge $glbnet$dsp_clk", "to": "posedge $glbnet$dsp_clk", "path": path}]}


def run_report(tmp_path, log=None, report=None, stat=None, stage="pnr", extra=()):
    log_path = tmp_path / "pnr.log"
    log_path.write_text((CASES / "pnr.log").read_text() if log is None else log)
    report_path = tmp_path / "report.json"
    report_path.write_text(json.dumps(report_json(FMAX) if report is None else report))
    stat_path = tmp_path / "cetara.stat"
    stat_path.write_text((CASES / "cetara.stat").read_text() if stat is None else stat)
    command = [sys.executable, str(REPORT), "--stage", stage, "--stat", str(stat_path), "--log", str(log_path),
               "--report", str(report_path), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def case_log():
    return (CASES / "pnr.log").read_text()


def test_good_inputs_pass(tmp_path):
    status, output = run_report(tmp_path)
    assert status == 0, output
    assert "All checks passed." in output
    assert "cap_b_clk" in output and "eth_rx_clk" in output


def test_pack_stage_passes_without_timing(tmp_path):
    status, output = run_report(tmp_path, stage="pack")
    assert status == 0, output


def test_clock_below_target_fails(tmp_path):
    log = case_log().replace("'$glbnet$dsp_clk': 131.01 MHz (PASS", "'$glbnet$dsp_clk': 120.50 MHz (FAIL")
    fmax = dict(FMAX, **{"$glbnet$dsp_clk": (120.50, 122.88)})
    status, output = run_report(tmp_path, log=log, report=report_json(fmax))
    assert status != 0
    assert "dsp_clk reaches 120.50 MHz" in output


def test_missing_clock_fails(tmp_path):
    log = "\n".join(line for line in case_log().splitlines() if "xcvr_b_clock_p" not in line) + "\n"
    fmax = {net: value for net, value in FMAX.items() if "xcvr_b" not in net}
    status, output = run_report(tmp_path, log=log, report=report_json(fmax))
    assert status != 0
    assert "cap_b_clk (61.44 MHz) has no Fmax" in output


def test_eased_constraint_fails(tmp_path):
    log = case_log().replace("'$glbnet$loop_clk': 90.12 MHz (PASS at 76.80", "'$glbnet$loop_clk': 90.12 MHz (PASS at 70.00")
    fmax = dict(FMAX, **{"$glbnet$loop_clk": (90.12, 70.0)})
    status, output = run_report(tmp_path, log=log, report=report_json(fmax))
    assert status != 0
    assert "loop_clk is constrained to 70.00 MHz" in output


def test_unplanned_clock_fails(tmp_path):
    log = case_log().replace("Info: Max delay", "Info: Max frequency for clock 'spi_clock': 300.00 MHz (PASS at 12.00 MHz)\n"
                             "Info: Max delay")
    fmax = dict(FMAX, spi_clock=(300.0, 12.0))
    status, output = run_report(tmp_path, log=log, report=report_json(fmax))
    assert status != 0
    assert "spi_clock is not in the clock plan" in output


def test_truncated_log_fails(tmp_path):
    text = case_log()
    status, output = run_report(tmp_path, log=text[:text.index("Info: Routing complete.")])
    assert status != 0
    assert "did not finish" in output


def test_log_cut_inside_utilisation_fails(tmp_path):
    text = case_log()
    cut = text.index("Info: \t          TRELLIS_FF:")
    status, output = run_report(tmp_path, log=text[:cut] + "Info: \t          TRELLIS_FF:   2")
    assert status != 0


def test_unparsed_utilisation_line_fails(tmp_path):
    log = case_log().replace("Info: \t             EHXPLLL:       2/      4    50%", "Info: \t             EHXPLLL: two of four")
    status, output = run_report(tmp_path, log=log)
    assert status != 0
    assert "unparsed utilisation line" in output


def test_buffer_without_a_primary_line_fails(tmp_path):
    log = case_log().replace("Info:     routing clock net $glbnet$loop_clk using global 1\n", "")
    status, output = run_report(tmp_path, log=log)
    assert status != 0
    assert "7 DCCA buffers but 6 routed on a primary line" in output


def test_hold_violations_fail(tmp_path):
    log = case_log().replace("Info: Slack histogram:", "Info: 3 Hold/min time violations (showing 10 worst paths):\n\n"
                             "Info: Slack histogram:")
    status, output = run_report(tmp_path, log=log)
    assert status != 0
    assert "3 hold violations" in output


def test_report_from_another_run_fails(tmp_path):
    fmax = dict(FMAX, **{"$glbnet$sram_clk": (165.0, 153.61)})
    status, output = run_report(tmp_path, report=report_json(fmax))
    assert status != 0
    assert "different runs" in output


def test_report_without_section_fails(tmp_path):
    report = report_json(FMAX)
    del report["critical_paths"]
    status, output = run_report(tmp_path, report=report)
    assert status != 0
    assert "no 'critical_paths' section" in output


def test_stat_without_top_fails(tmp_path):
    stat = (CASES / "cetara.stat").read_text().replace("=== cetara_top ===", "=== receiver_side ===")
    status, output = run_report(tmp_path, stat=stat)
    assert status != 0
    assert "no statistics section" in output


def test_stat_with_wrong_total_fails(tmp_path):
    stat = (CASES / "cetara.stat").read_text().replace("       71 cells", "       72 cells")
    status, output = run_report(tmp_path, stat=stat)
    assert status != 0
    assert "add up to 71, not 72" in output


def reset_copy_lists(tmp_path, kept=None):
    asked_path = tmp_path / "reset_copies.txt"
    asked_path.write_text((CASES / "reset_copies.txt").read_text())
    kept_path = tmp_path / "reset_copies_kept.txt"
    kept_path.write_text((CASES / "reset_copies_kept.txt").read_text() if kept is None else kept)
    return ("--reset-copies", str(asked_path), str(kept_path))


def test_reset_copies_all_kept_pass(tmp_path):
    status, output = run_report(tmp_path, stage="pack", extra=reset_copy_lists(tmp_path))
    assert status == 0, output
    assert "Reset copies: 3 in the RTL, 3 kept" in output


def test_merged_reset_copy_fails(tmp_path):
    kept = "".join(line + "\n" for line in (CASES / "reset_copies_kept.txt").read_text().splitlines()
                   if "side_a" not in line)
    status, output = run_report(tmp_path, stage="pack", extra=reset_copy_lists(tmp_path, kept))
    assert status != 0
    assert "2 reset copies kept of the 3 in the RTL, first missing side_a.reset_fanout.reset_copy[0].held" in output


def test_empty_reset_copy_listing_fails(tmp_path):
    extra = reset_copy_lists(tmp_path)
    Path(extra[1]).write_text("")
    status, output = run_report(tmp_path, stage="pack", extra=extra)
    assert status != 0
    assert "no reset copies" in output


def test_missing_reset_copy_listing_fails(tmp_path):
    extra = reset_copy_lists(tmp_path)
    Path(extra[2]).unlink()
    status, output = run_report(tmp_path, stage="pack", extra=extra)
    assert status != 0
    assert "reset_copies_kept.txt: missing" in output


def test_failing_endpoints_from_histogram(tmp_path):
    log = case_log().replace("Info:  legend: * represents 1 endpoint(s)\nInfo: [   400,   1400) |**",
                             "Info:  legend: * represents 4 endpoint(s)\nInfo:          + represents [1,4) endpoint(s)\n"
                             "Info: [  -900,   -100) |**+\nInfo: [  -100,    700) |*\nInfo: [   700,   1500) |***")
    status, output = run_report(tmp_path, log=log)
    assert status == 0, output
    assert "negative setup slack: 9 to 15" in output


def test_log_without_histogram_fails(tmp_path):
    log = case_log().replace("Info: Slack histogram:", "Info: Slack table:")
    status, output = run_report(tmp_path, log=log)
    assert status != 0
    assert "no slack histogram" in output


def test_hold_paths_are_listed_per_clock(tmp_path):
    log = case_log().replace("Info: Slack histogram:", "Info: 2 Hold/min time violations (showing 10 worst paths):\n\n"
                             "ERROR: Hold/min time violation for clock 'posedge $glbnet$sram_clk':\n\n"
                             "ERROR: Hold/min time violation for path 'posedge $glbnet$dsp_clk' -> "
                             "'posedge $glbnet$loop_clk':\n\nInfo: Slack histogram:")
    status, output = run_report(tmp_path, log=log)
    assert status != 0
    assert "2 hold violations" in output
    assert re.search(r"^sram_clk\s+sram_clk\s+1$", output, re.M), output
    assert re.search(r"^dsp_clk\s+loop_clk\s+1$", output, re.M), output


def test_every_clock_pair_is_listed(tmp_path):
    report = report_json(FMAX)
    report["critical_paths"].append(dict(report["critical_paths"][0], to="posedge $glbnet$loop_clk"))
    report["detailed_net_timings"] = [{"driver": "a", "port": "Q", "event": "posedge $glbnet$dsp_clk", "net": "a",
                                       "endpoints": [{"cell": "b", "port": "M", "event": "posedge $glbnet$loop_clk",
                                                      "delay": [1.2, 1.52]}]}]
    status, output = run_report(tmp_path, report=report)
    assert status == 0, output
    assert re.search(r"^dsp_clk\s+dsp_clk\s+6\.62\s+1\.52\s", output, re.M), output
    assert re.search(r"^dsp_clk\s+loop_clk\s+6\.62\s+-\s", output, re.M), output
    assert re.search(r"^dsp_clk\s+loop_clk\s+1\.52\s+1$", output, re.M), output


def test_seed_table_fails_on_a_missing_seed(tmp_path):
    for seed, fmax in ((1, 125.3), (2, 119.8)):
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        (folder / "summary.json").write_text(json.dumps({
            "unit": "cetara_top", "clocks": [{"name": "dsp_clk", "fmax": fmax, "target": 122.88}],
            "failures": [] if fmax > 122.88 else ["clock dsp_clk"], "hold": 0, "failing_endpoints": [0, 3]}))
    command = [sys.executable, str(REPORT), "--stage", "pnr", "--build", str(tmp_path), "--collect-seeds", "1", "2"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout
    assert re.search(r"^dsp_clk\s+122\.88\s+125\.30\s+119\.80$", result.stdout, re.M), result.stdout
    assert re.search(r"^result\s+pass\s+FAIL$", result.stdout, re.M), result.stdout
    result = subprocess.run(command + ["3"], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "seed 3: no summary" in result.stdout


def test_missing_log_fails(tmp_path):
    command = [sys.executable, str(REPORT), "--stage", "pack", "--stat", str(CASES / "cetara.stat"),
               "--log", str(tmp_path / "absent.log")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "missing" in result.stdout


def test_out_of_context_collection_fails_on_a_missing_unit(tmp_path):
    unit = tmp_path / "fft1024"
    unit.mkdir()
    (unit / "summary.json").write_text(json.dumps({
        "unit": "fft1024", "clocks": [{"name": "clk", "fmax": 179.2, "target": 163.84}], "failures": [],
        "lut4": 2546, "ccu2c": 935, "comb": 4976, "ff": 4874, "ebr": 5, "mult": 16}))
    command = [sys.executable, str(REPORT), "--stage", "ooc", "--build", str(tmp_path), "--collect", "fft1024"]
    assert subprocess.run(command, capture_output=True, text=True, timeout=60).returncode == 0
    command[-1:] = ["fft1024", "combiner"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "combiner: no summary" in result.stdout


def netlist(cells):
    return {"modules": {"top": {"cells": cells}}}


def test_placement_picture(tmp_path):
    cells = {}
    for index in range(40):
        cells[f"side_a.demodulator.cell{index}"] = {"type": "TRELLIS_COMB",
                                                     "attributes": {"NEXTPNR_BEL": f"X{10 + index % 4}/Y20/SLICEA.K0"}}
        cells[f"ethernet.cell{index}"] = {"type": "TRELLIS_FF",
                                          "attributes": {"NEXTPNR_BEL": f"X100/Y{5 + index % 3}/SLICEB.Q0"}}
    cells["side_a.transform.multiplier"] = {"type": "MULT18X18D", "attributes": {"NEXTPNR_BEL": "X13/Y34/MULT18_0"}}
    source = tmp_path / "routed.json"
    source.write_text(json.dumps(netlist(cells)))
    picture = tmp_path / "placement.png"
    result = subprocess.run([sys.executable, str(PICTURE), str(source), str(picture)], capture_output=True, text=True,
                            timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    data = picture.read_bytes()
    assert data.startswith(b"\x89PNG\r\n\x1a\n") and len(data) < 200_000


@pytest.mark.parametrize("bel", [None, "nowhere", "X300/Y20/SLICEA.K0"])
def test_placement_picture_refuses_unplaced_or_foreign_cells(tmp_path, bel):
    attributes = {} if bel is None else {"NEXTPNR_BEL": bel}
    source = tmp_path / "routed.json"
    source.write_text(json.dumps(netlist({"side_a.cell": {"type": "TRELLIS_COMB", "attributes": attributes}})))
    result = subprocess.run([sys.executable, str(PICTURE), str(source), str(tmp_path / "placement.png")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert not (tmp_path / "placement.png").exists()


def test_placement_picture_needs_the_netlist(tmp_path):
    result = subprocess.run([sys.executable, str(PICTURE), str(tmp_path / "routed.json"), str(tmp_path / "p.png")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "missing" in result.stdout
