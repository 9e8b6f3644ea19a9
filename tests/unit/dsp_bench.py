"""Verilator builds, runs and planted-fault copies for the DSP unit testbenches."""
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
BUILD = REPO / "build" / "unit"
VERILATOR = Path("/usr/local/bin/verilator")
PACKAGE = "rtl/common/cetara_pkg.sv"
BUILD_JOBS = int(os.environ.get("UNIT_BUILD_JOBS", "2"))


def tool(path):
    if not path.exists():
        pytest.fail(f"{path} not found")
    return str(path)


def rtl_sources(root, patterns):
    """Packages first (the common one ahead of the rest), then the unit's files."""
    root = Path(root)
    packages = [root / PACKAGE] + sorted(p for p in root.glob("rtl/*/*_pkg.sv") if p != root / PACKAGE)
    files = []
    for pattern in patterns:
        files += sorted(p for p in root.glob(pattern) if p not in packages and p not in files)
    return [str(p) for p in packages + files]


def build(name, top, bench_files, directory, patterns, root=REPO, parameters=None, timeout=900):
    """Verilator --binary build of a testbench over the RTL under root; returns the binary."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    sources = [str(p) for p in sorted((REPO / "tb" / "sim_models").glob("*.sv"))] + rtl_sources(root, patterns) + [str(REPO / f) for f in bench_files]
    for source in sources:
        if not Path(source).exists():
            pytest.fail(f"{source} not found")
    command = [tool(VERILATOR), "--binary", "--timing", "--timescale", "1ns/1ps", "-O3",
               "--top-module", top, "-Mdir", str(directory), "-o", name,
               "--build-jobs", str(BUILD_JOBS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-I{Path(root) / 'rtl' / 'top'}"]
    command += [f"-G{key}={value}" for key, value in (parameters or {}).items()]
    result = subprocess.run(command + sources, capture_output=True, text=True, timeout=timeout,
                            env=dict(os.environ, TMPDIR="/tmp"))
    binary = directory / name
    if result.returncode != 0 or not binary.exists():
        pytest.fail(f"Verilator build of {top} failed\n" + result.stdout[-3000:] + result.stderr[-3000:])
    return binary


def simulate(binary, plusargs, cwd, timeout=300):
    """Run a bench; returns (exit code, output). A time-out fails the test."""
    command = [str(binary)] + [f"+{key}={value}" for key, value in plusargs.items()]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{binary.name} ran past {timeout} s")
    return result.returncode, result.stdout + result.stderr


def checks_reported(output):
    return set(re.findall(r"^ERROR (\w+)", output, re.M))


def verdict(returncode, output, word="PASS"):
    """True only for a clean finish: exit 0, one PASS (or DONE) line and no error line."""
    lines = output.splitlines()
    return returncode == 0 and lines.count(word) == 1 and not checks_reported(output) \
        and not any(line.startswith(("FAIL", "%Error", "%Fatal")) for line in lines)


def planted_copy(name, unit, edits):
    """A copy of rtl/ under build/unit/<unit>/faults/<name> with text edits applied.

    edits holds (file under rtl/, original, replacement); each original must occur once.
    """
    directory = BUILD / unit / "faults" / name
    if (directory / "rtl").exists():
        shutil.rmtree(directory / "rtl")
    shutil.copytree(REPO / "rtl", directory / "rtl")
    for relative, original, replacement in edits:
        path = directory / "rtl" / relative
        text = path.read_text()
        assert text.count(original) == 1, f"{relative} no longer holds {original!r} exactly once"
        path.write_text(text.replace(original, replacement))
    return directory


def signed_field(value, width):
    return int(value) & ((1 << width) - 1)


class Packer:
    """Builds a packed SystemVerilog struct value, most significant field first."""

    def __init__(self):
        self.value = 0
        self.width = 0

    def add(self, value, width):
        self.value = (self.value << width) | signed_field(value, width)
        self.width += width
        return self

    def hex(self):
        return f"{self.value:0{(self.width + 3) // 4}x}"


def pack_bundle(packer, bundle):
    params = bundle.params
    packer.add(bundle.beam, 2).add(bundle.slot_count, 32).add(bundle.slot_number, 32)
    packer.add(bundle.anchor, 32).add(bundle.flags, 8).add(int(params.enable), 1)
    packer.add(params.offset_step, 16).add(params.drift_step, 16).add(params.offset_bins, 4)
    packer.add(params.threshold, 16).add(params.loop_gain_phase, 4).add(params.loop_gain_frequency, 4)
    packer.add(params.llr_offset, 8)
    return packer


DESCRIPTOR_BITS = 729


def pack_descriptor(descriptor):
    """descriptor_t of cetara_pkg from a cetara.combiner.Descriptor, as hex."""
    packer = Packer()
    packer.add(int(descriptor.end_of_slot), 1).add(descriptor.candidates, 4).add(descriptor.sequence, 3)
    packer.add(descriptor.peak_bin, 7).add(descriptor.offset_bin, 4).add(descriptor.drift_index, 3)
    for p in (2, 1, 0):
        for n in (2, 1, 0):
            packer.add(descriptor.pilot[p][n][0], 18).add(descriptor.pilot[p][n][1], 18)
    for n in (2, 1, 0):
        packer.add(descriptor.combined[n][0], 20).add(descriptor.combined[n][1], 20)
    packer.add(descriptor.metric, 40).add(descriptor.floor, 48)
    pack_bundle(packer, descriptor.bundle)
    assert packer.width == DESCRIPTOR_BITS
    return packer.hex()


DESCRIPTOR_FIELDS = ([("end_of_slot", 1, False), ("candidates", 4, False), ("sequence", 3, False),
                      ("peak_bin", 7, False), ("offset_bin", 4, True), ("drift_index", 3, True)]
                     + [(f"pilot[{p}][{n}].{part}", 18, True) for p in (2, 1, 0) for n in (2, 1, 0)
                        for part in ("re", "im")]
                     + [(f"combined[{n}].{part}", 20, True) for n in (2, 1, 0) for part in ("re", "im")]
                     + [("metric", 40, False), ("floor", 48, False), ("bundle", 175, False)])


def unpack_descriptor(text):
    """Fields of a descriptor_t given as hex, for readable differences."""
    value, position, fields = int(text, 16), DESCRIPTOR_BITS, {}
    for name, width, signed in DESCRIPTOR_FIELDS:
        position -= width
        field = (value >> position) & ((1 << width) - 1)
        if signed and field >> (width - 1):
            field -= 1 << width
        fields[name] = field
    return fields


def descriptor_difference(got, want):
    """Names and values of the fields in which two descriptors (hex) differ."""
    a, b = unpack_descriptor(got), unpack_descriptor(want)
    return ", ".join(f"{name} {a[name]} for {b[name]}" for name in a if a[name] != b[name])
