"""Floorplan table on a small routed netlist and on broken copies of it."""
import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "floorplan_table.py"

sys.path.insert(0, str(REPO / "scripts"))
import floorplan_table  # noqa: E402


def cell(kind, bel, connections=None):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "connections": connections or {}}


def netlist():
    cells = {}
    for index, (side, group) in enumerate(floorplan_table.group_list()):
        column = 10 if side == "side_a" else 100 if side == "side_b" else 60
        cells[f"{group}.state_TRELLIS_FF_Q"] = cell("TRELLIS_FF", f"X{column}/Y{10 + index}/SLICEA.FF0")
        cells[f"{group}.next_LUT4_Z"] = cell("TRELLIS_COMB", f"X{column + 2}/Y{12 + index}/SLICEB.K0")

    # a carry chain whose head nextpnr renamed, tied to side B's demodulator by its carry
    cells["side_b.demodulator.count_CCU2C_S0$CCU2_COMB1"] = cell(
        "TRELLIS_COMB", "X110/Y40/SLICEA.K1", {"FCI": [7]})
    cells["$nextpnr_CCU2C_0$CCU2_COMB0"] = cell("TRELLIS_COMB", "X110/Y41/SLICEA.K0", {"FCO": [7], "A": [8]})
    cells["side_a.demodulator.memory"] = cell("DP16KD", "X20/Y46/EBR0")
    cells["side_b.transform.product"] = cell("MULT18X18D", "X30/Y34/MULT18_0")
    cells["xcvr_a_data_p[0]$tr_io"] = cell("TRELLIS_IO", "X0/Y53/PIOA")
    return {"modules": {"cetara_top": {"cells": cells, "netnames": {}}}}


def run(tmp_path, data, extra=()):
    path = tmp_path / "routed.json"
    path.write_text(data if isinstance(data, str) else json.dumps(data))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *extra], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, side, group):
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == [side, group] or fields[:3] == [side, *group.split()]:
            return fields
    raise AssertionError(f"no row {side} {group} in\n{output}")


def test_good_netlist(tmp_path):
    status, output = run(tmp_path, netlist())
    assert status == 0, output
    assert row(output, "A", "capture")[5:7] == ["X10-12", "Y10-12"]
    demodulator = row(output, "B", "demodulator")
    assert demodulator[2] == "4", "the renamed carry cell joins its chain's group"
    assert demodulator[-1] == "0%"
    assert row(output, "A", "demodulator")[3] == "1"
    assert "side_b: 1 of 1 EBR and multipliers in the other half" in output
    assert "1 of them pads and I/O registers" in output


def test_rst_table(tmp_path):
    status, output = run(tmp_path, netlist(), ["--rst", "--source", "the test netlist"])
    assert status == 0, output
    assert output.startswith(".. This table is generated from the test netlist")
    assert "   * - Side\n     - Group\n" in output


def broken(change):
    data = copy.deepcopy(netlist())
    change(data["modules"]["cetara_top"]["cells"])
    return data


BROKEN = {
    "no location": (broken(lambda cells: cells["side_a.grid.state_TRELLIS_FF_Q"]["attributes"].clear()),
                    "has no location"),
    "unreadable location": (broken(lambda cells: cells["side_a.grid.next_LUT4_Z"]["attributes"].update(
        NEXTPNR_BEL="SLICEA.K0")), "cannot read the location"),
    "outside the grid": (broken(lambda cells: cells["ethernet.rgmii.next_LUT4_Z"]["attributes"].update(
        NEXTPNR_BEL="X130/Y12/SLICEA.K0")), "outside the LFE5U-85F grid"),
    "group without logic": (broken(lambda cells: [cells.pop(name) for name in list(cells)
                                                   if name.startswith("side_b.grid.")]),
                            "no placed logic in side_b.grid"),
}


@pytest.mark.parametrize("fault", sorted(BROKEN))
def test_broken_netlist_fails(tmp_path, fault):
    data, message = BROKEN[fault]
    status, output = run(tmp_path, data)
    assert status == 1, output
    assert message in output


def test_unusable_files_fail(tmp_path):
    status, output = run(tmp_path, "{\"modules\": ")
    assert status == 1 and "not JSON" in output
    two = netlist()
    two["modules"]["other"] = two["modules"]["cetara_top"]
    status, output = run(tmp_path, two)
    assert status == 1 and "expected one flat module, found 2" in output
    status, output = run(tmp_path, {"modules": {"cetara_top": {"cells": {}}}})
    assert status == 1 and "no cells" in output
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "missing.json")], capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 1 and "missing" in result.stdout
