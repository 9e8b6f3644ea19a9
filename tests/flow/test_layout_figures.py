"""Layout figures on a small routed netlist and report, and on broken copies of them."""
import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "layout_figures.py"

sys.path.insert(0, str(REPO / "scripts"))
import floorplan_table  # noqa: E402


def cell(kind, bel, connections=None):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "connections": connections or {}}


def netlist():
    cells = {}
    for index, (side, group) in enumerate(floorplan_table.group_list()):
        column = 10 if side == "side_a" else 100 if side == "side_b" else 60
        cells[f"{group}.state_TRELLIS_FF_Q"] = cell("TRELLIS_FF", f"X{column}/Y{10 + index}/SLICEA.FF0")

    # one side B cell left of the middle and outside its region
    cells["side_b.capture.stray_TRELLIS_FF_Q"] = cell("TRELLIS_FF", "X40/Y80/SLICEA.FF0")
    cells["side_a.equalize.beams[0].buffer.memory"] = cell("DP16KD", "X30/Y46/EBR0")
    cells["side_b.transform.product"] = cell("MULT18X18D", "X50/Y34/MULT18_0")
    cells["ethernet.g_beam[0].frame.memory"] = cell("DP16KD", "X84/Y82/EBR0")
    cells["registers.sets.memory"] = cell("DP16KD", "X31/Y82/EBR0")

    cells["sram_a_data[0]$tr_io"] = cell("TRELLIS_IO", "X24/Y0/PIOA")
    cells["sram_a_data[1]$tr_io"] = cell("TRELLIS_IO", "X63/Y0/PIOB")
    cells["sram_a_address[0]$tr_io"] = cell("TRELLIS_IO", "X0/Y11/PIOA")
    cells["eth_rx_clock$tr_io"] = cell("TRELLIS_IO", "X126/Y44/PIOA")

    cells["core_pll.pll"] = cell("EHXPLLL", "X2/Y94/EHXPLL_LL", {"CLKI": [2], "CLKOP": [3]})
    cells["$gbuf$dsp_clk"] = cell("DCCA", "X3/Y46/LDCC3", {"CLKI": [3], "CLKO": [4]})
    cells["eth_tx_reset_sync.stages_TRELLIS_FF_Q"] = cell("TRELLIS_FF", "X9/Y75/SLICEA.FF0")
    cells["eth_tx_reset_sync.stages_TRELLIS_FF_Q_1"] = cell("TRELLIS_FF", "X55/Y18/SLICEA.FF0")
    netnames = {"ref_clock$TRELLIS_IO_IN": {"bits": [2]}, "dsp_clk": {"bits": [3]}, "$glbnet$dsp_clk": {"bits": [4]}}
    return {"modules": {"cetara_top": {"cells": cells, "netnames": netnames}}}


def report():
    return {
        "detailed_net_timings": [{
            "net": "eth_tx_reset_sync.stages[0]", "driver": "eth_tx_reset_sync.stages_TRELLIS_FF_Q", "port": "Q",
            "endpoints": [{"cell": "eth_tx_reset_sync.stages_TRELLIS_FF_Q_1", "port": "M", "delay": [5.18, 5.25]}]}],
        "critical_paths": [{
            "from": "posedge $glbnet$dsp_clk", "to": "posedge $glbnet$dsp_clk",
            "path": [{"type": "clk-to-q", "delay": 0.5, "from": {"cell": "ethernet.state_TRELLIS_FF_Q"},
                      "to": {"cell": "ethernet.state_TRELLIS_FF_Q"}},
                     {"type": "routing", "delay": 2.0, "from": {"cell": "ethernet.state_TRELLIS_FF_Q"},
                      "to": {"cell": "registers.state_TRELLIS_FF_Q"}}]}],
    }


def run(tmp_path, data=None, timing=None, with_report=True):
    path = tmp_path / "routed.json"
    path.write_text(data if isinstance(data, str) else json.dumps(netlist() if data is None else data))
    command = [sys.executable, str(SCRIPT), str(path)]
    if with_report:
        report_path = tmp_path / "report.json"
        report_path.write_text(json.dumps(report() if timing is None else timing))
        command += ["--report", str(report_path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_good_netlist(tmp_path):
    status, output = run(tmp_path)
    assert status == 0, output
    assert "sram_a_data                  2  top Y0 X24-63" in output
    assert "sram_a_address               1  left X0 Y11-11" in output
    assert "side_b: 1 of 12 logic in the other half (side_b.capture 1)" in output
    assert "side_b: 1 of 1 blocks in the other half (side_b.transform 1)" in output
    assert "side_b: 1 of 12 logic outside its region (side_b.capture 1)" in output
    assert "side_a: 0 of 11 logic in the other half" in output
    assert "equalizer EBR side_a: X30/Y46" in output
    assert "PLL core_pll.pll at X2/Y94/EHXPLL_LL, input ref_clock$TRELLIS_IO_IN, CLKOP dsp_clk" in output
    assert "DCCA dsp_clk at X3/Y46/LDCC3" in output
    assert "stages_TRELLIS_FF_Q to stages_TRELLIS_FF_Q_1: 5.25 ns, 46 columns and 57 rows" in output
    assert "dsp_clk to dsp_clk: 2.50 ns, 2.00 ns routing" in output
    assert output.rstrip().endswith("through X60-60 Y37-45")


def test_netlist_alone(tmp_path):
    status, output = run(tmp_path, with_report=False)
    assert status == 0, output
    assert "Worst path" not in output and "5.25 ns" not in output


def broken_netlist(change):
    data = copy.deepcopy(netlist())
    change(data["modules"]["cetara_top"]["cells"])
    return data


def broken_report(change):
    data = report()
    change(data)
    return data


@pytest.mark.parametrize("data, timing, message", [
    (broken_netlist(lambda cells: cells["side_a.grid.state_TRELLIS_FF_Q"]["attributes"].clear()), None,
     "has no location"),
    (broken_netlist(lambda cells: cells["eth_rx_clock$tr_io"]["attributes"].update(NEXTPNR_BEL="X60/Y40/PIOA")),
     None, "is on no edge"),
    (broken_netlist(lambda cells: cells.pop("core_pll.pll")), None, "no placed PLL or global buffer"),
    (broken_netlist(lambda cells: [cells.pop(name) for name in list(cells) if name.endswith("$tr_io")]), None,
     "no placed pad"),
    (broken_netlist(lambda cells: [cells.pop(name) for name in list(cells) if name.startswith("side_b.")]), None,
     "no placed logic in side_b"),
    (broken_netlist(lambda cells: [cells.pop(name) for name in list(cells) if "reset_sync" in name]), None,
     "no top-level synchronizer"),
    (None, broken_report(lambda data: data.pop("detailed_net_timings")), "no detailed_net_timings"),
    (None, broken_report(lambda data: data["detailed_net_timings"][0]["endpoints"][0].update(delay=[5.2])),
     "unparsed delay"),
    (None, broken_report(lambda data: data.update(critical_paths=[])), "no critical_paths"),
    (None, broken_report(lambda data: data["critical_paths"][0]["path"][1]["to"].update(cell="absent")),
     "is not in the netlist"),
])
def test_broken_input_fails(tmp_path, data, timing, message):
    status, output = run(tmp_path, data, timing)
    assert status == 1, output
    assert message in output


def test_unusable_files_fail(tmp_path):
    status, output = run(tmp_path, "{\"modules\": ")
    assert status == 1 and "not JSON" in output
    status, output = run(tmp_path, {"modules": {}})
    assert status == 1 and "expected one flat module, found 0" in output
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "missing.json")], capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 1 and "layout_figures:" in result.stderr
