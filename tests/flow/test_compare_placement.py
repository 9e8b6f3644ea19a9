"""Placement comparison on small netlists."""
import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "compare_placement.py"


def netlist(path, cells):
    body = {name: {"type": "TRELLIS_FF", "attributes": ({"NEXTPNR_BEL": bel} if bel else {})}
            for name, bel in cells.items()}
    path.write_text(json.dumps({"modules": {"cetara_top": {"cells": body}}}))
    return path


def run(first, second):
    result = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


PLACED = {"a": "X2/Y2/SLICEA.FF0", "b": "X3/Y2/SLICEB.FF1"}


def test_same(tmp_path):
    status, output = run(netlist(tmp_path / "1.json", PLACED), netlist(tmp_path / "2.json", PLACED))
    assert status == 0, output
    assert "same placement" in output


def test_moved_cell(tmp_path):
    moved = dict(PLACED, b="X4/Y2/SLICEB.FF1")
    status, output = run(netlist(tmp_path / "1.json", PLACED), netlist(tmp_path / "2.json", moved))
    assert status == 1
    assert "on another bel: 1" in output


def test_missing_cell(tmp_path):
    status, output = run(netlist(tmp_path / "1.json", PLACED), netlist(tmp_path / "2.json", {"a": PLACED["a"]}))
    assert status == 1
    assert "only in the first: 1" in output


def test_unplaced_cell(tmp_path):
    status, output = run(netlist(tmp_path / "1.json", PLACED), netlist(tmp_path / "2.json", dict(PLACED, b=None)))
    assert status != 0
    assert "without a bel" in output


def test_empty_netlist(tmp_path):
    status, output = run(netlist(tmp_path / "1.json", PLACED), netlist(tmp_path / "2.json", {}))
    assert status != 0
    assert "no cells" in output
